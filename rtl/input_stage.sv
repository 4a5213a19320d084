// West input registers, frame counter and update staging of the channel path.
// The frame counter is advanced at the edge that samples the west ports, so the slot, frame
// number and written flag of a sample sit in registers beside it during cycle 0. Updates from
// the tracking loop wait here until channel 0's first tap read of their frame, which
// update_take signals to the delay buffer and the NCO. mu and the NCO settings are staged at
// that point and become the frame settings at the next frame number increment.
module input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] w_ch_data,
  input  logic [2:0]  w_ch_tag,
  input  logic        w_ch_valid,
  input  logic [31:0] w_ref_data,
  input  logic        w_ref_valid,
  input  logic        update_valid,
  input  logic [8:0]  update_delay,
  input  logic [15:0] update_mu,
  input  logic [31:0] update_phase,
  input  logic [31:0] update_freq,
  output logic [31:0] ref_data,
  output logic        ref_valid,
  output logic [31:0] sample_data,
  output logic [2:0]  sample_slot,
  output logic [8:0]  sample_frame,
  output logic        sample_written,
  output logic        frame_wrap,
  output logic        update_take,
  output logic [8:0]  delay_new,
  output logic [31:0] pending_phase,
  output logic [15:0] frame_mu,
  output logic        stage_valid,
  output logic [31:0] stage_phase,
  output logic [31:0] stage_freq,
  output logic        stream_locked,
  output logic        mismatch_pulse,
  output logic        missing_pulse,
  output logic        update_pending,
  output logic [15:0] applied_mu
);

  // West input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
      ref_data <= '0;
      ref_valid <= 1'b0;
    end else begin
      sample_data <= w_ch_data;
      ref_data <= w_ref_data;
      ref_valid <= w_ref_valid;
    end
  end

  // Frame counter
  logic [2:0] slot_next;
  logic       lock_now;
  logic       tag_match;
  logic       written_now;
  logic       mismatch_now;
  logic       wrap_now;
  logic [2:0] mismatch_run;

  assign slot_next = sample_slot + 3'd1;
  assign lock_now = !stream_locked && w_ch_valid;
  assign tag_match = w_ch_tag == slot_next;
  assign written_now = stream_locked && w_ch_valid && tag_match;
  assign mismatch_now = stream_locked && w_ch_valid && !tag_match;
  assign wrap_now = !lock_now && sample_slot == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_slot <= 3'd7;
      sample_frame <= '0;
      sample_written <= 1'b0;
      frame_wrap <= 1'b0;
      stream_locked <= 1'b0;
      mismatch_run <= '0;
      mismatch_pulse <= 1'b0;
      missing_pulse <= 1'b0;
    end else begin
      sample_slot <= lock_now ? w_ch_tag : slot_next;
      sample_frame <= sample_frame + {8'd0, wrap_now};
      sample_written <= written_now;
      frame_wrap <= wrap_now;
      mismatch_pulse <= mismatch_now;
      missing_pulse <= stream_locked && !w_ch_valid;

      if (lock_now) begin
        stream_locked <= 1'b1;
      end else if (mismatch_now && mismatch_run == 3'd7) begin
        stream_locked <= 1'b0;
      end

      if (mismatch_now) begin
        mismatch_run <= mismatch_run + 3'd1;
      end else if (written_now) begin
        mismatch_run <= '0;
      end
    end
  end

  // Pending update
  logic [15:0] pending_mu;
  logic [31:0] pending_freq;
  logic [3:0]  pending_wait;

  // The pending set is taken for the frame whose channel 0 taps are read two edges after a
  // slot 3 cycle. A set sampled in that same cycle replaces it instead, because it arrived
  // before channel 0's first tap read.
  assign update_take = update_pending && pending_wait == 4'd0 && sample_slot == 3'd3 && !update_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      pending_wait <= '0;
    end else begin
      if (update_valid) begin
        update_pending <= 1'b1;
        pending_wait <= 4'd10;
      end else begin
        if (update_take) begin
          update_pending <= 1'b0;
        end
        if (pending_wait != 4'd0) begin
          pending_wait <= pending_wait - 4'd1;
        end
      end
    end
  end

  // Pending set on a gated clock
  // Every clock gate also opens while the reset is asserted, so that the gated
  // flops are reset even in a simulation that starts with the reset low.
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (update_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_new <= '0;
      pending_mu <= '0;
      pending_phase <= '0;
      pending_freq <= '0;
    end else if (update_valid) begin
      delay_new <= update_delay;
      pending_mu <= update_mu;
      pending_phase <= update_phase;
      pending_freq <= update_freq;
    end
  end

  // Staged and current frame settings
  // The staged set and the frame mu share one gated clock, which runs in the cycles where either loads.
  logic [15:0] stage_mu;
  logic        stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (update_take) begin
      stage_valid <= 1'b1;
    end else if (frame_wrap) begin
      stage_valid <= 1'b0;
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (update_take || (frame_wrap && stage_valid) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_mu <= '0;
      stage_phase <= '0;
      stage_freq <= '0;
      frame_mu <= '0;
    end else begin
      if (update_take) begin
        stage_mu <= pending_mu;
        stage_phase <= pending_phase;
        stage_freq <= pending_freq;
      end

      if (frame_wrap && stage_valid) begin
        frame_mu <= stage_mu;
      end
    end
  end

  assign applied_mu = stage_valid ? stage_mu : frame_mu;

endmodule
