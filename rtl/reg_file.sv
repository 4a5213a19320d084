// Register file and code memory access, clk_core side of the register port.
// The request level arrives through a synchronizer, and in idle a high level
// starts one access: the held address, data and sequence bit are copied, the
// access is performed, and done is raised with the sequence bit beside it. Done
// falls only after the request has fallen, and a code memory access waits while
// the correlator owns the memory. A read also waits for 16 cycles after a core
// reset, while the register side may still hold a done from before the reset.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        access_sequence,
  input  logic        held_write,
  input  logic [9:0]  held_address,
  input  logic [31:0] held_write_data,
  output logic        done,
  output logic        done_sequence,
  output logic [31:0] read_data,

  input  logic        stream_locked,
  input  logic        mismatch_pulse,
  input  logic        missing_pulse,
  input  logic [8:0]  applied_delay,
  input  logic [15:0] applied_mu,
  input  logic        update_pending,

  input  logic        accept,
  input  logic        ignored,
  input  logic        busy,
  input  logic        code_owned,
  input  logic        code_read_valid,
  input  logic [15:0] code_read_data,
  output logic        code_request,
  output logic        code_write,
  output logic [7:0]  code_address,
  output logic [15:0] code_write_data,

  input  logic [31:0] loop_delay,
  input  logic [31:0] loop_delay_rate,
  input  logic [31:0] loop_phase,
  input  logic [31:0] loop_phase_rate,
  input  logic        delay_clamped,

  output logic [1:0]  control,
  output logic [13:0] window_start,
  output logic [11:0] code_length,
  output logic [31:0] loop_gains,
  output logic [31:0] peak_threshold,
  output logic [31:0] nominal_delay,
  output logic [15:0] freq_scale,
  output logic [24:0] manual_delay,
  output logic [31:0] manual_phase,
  output logic [31:0] manual_freq,
  output logic        update_trigger
);

  localparam logic [9:0] ADDR_ID              = 10'h000;
  localparam logic [9:0] ADDR_CONTROL         = 10'h001;
  localparam logic [9:0] ADDR_WINDOW_START    = 10'h002;
  localparam logic [9:0] ADDR_CODE_LENGTH     = 10'h003;
  localparam logic [9:0] ADDR_LOOP_GAINS      = 10'h004;
  localparam logic [9:0] ADDR_PEAK_THRESHOLD  = 10'h005;
  localparam logic [9:0] ADDR_NOMINAL_DELAY   = 10'h006;
  localparam logic [9:0] ADDR_FREQ_SCALE      = 10'h007;
  localparam logic [9:0] ADDR_MANUAL_DELAY    = 10'h008;
  localparam logic [9:0] ADDR_MANUAL_PHASE    = 10'h009;
  localparam logic [9:0] ADDR_MANUAL_FREQ     = 10'h00A;
  localparam logic [9:0] ADDR_STATUS          = 10'h010;
  localparam logic [9:0] ADDR_MISMATCH_COUNT  = 10'h011;
  localparam logic [9:0] ADDR_MISSING_COUNT   = 10'h012;
  localparam logic [9:0] ADDR_IGNORED_PULSES  = 10'h013;
  localparam logic [9:0] ADDR_PULSE_COUNT     = 10'h014;
  localparam logic [9:0] ADDR_LOOP_DELAY      = 10'h015;
  localparam logic [9:0] ADDR_LOOP_DELAY_RATE = 10'h016;
  localparam logic [9:0] ADDR_LOOP_PHASE      = 10'h017;
  localparam logic [9:0] ADDR_LOOP_PHASE_RATE = 10'h018;
  localparam logic [9:0] ADDR_APPLIED_DELAY   = 10'h019;

  localparam logic [31:0] BLOCK_ID = 32'h414C_4E01;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_ACCESS,
    ST_CODE,
    ST_DONE
  } state_t;

  state_t state;
  logic request_sync;
  logic [3:0] settle_count;
  logic read_wait;
  logic write_q;
  logic [9:0] address_q;
  logic [31:0] write_data_q;
  logic is_code;
  logic write_strobe;
  logic read_strobe;
  logic code_read_strobe;
  logic cancel;
  logic [31:0] read_mux;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Reads after a core reset
  // The register side's done synchronizer can hold a done from before a core
  // reset for two clk_reg cycles (80 ns) after the reset begins, and an
  // acknowledge raised from it loads the read data. A read that the core
  // performs again must not change that data so soon, so no read is performed
  // in the first 16 cycles (136 ns) after the reset ends. A read that waits is
  // cancelled when the request falls, so that the core is idle in the gap
  // before the next request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
    end else if (settle_count != 4'd15) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // Access sequencing
  assign is_code = (address_q[9:8] == 2'b01);
  assign read_wait = !write_q && (settle_count != 4'd15);
  assign write_strobe = (state == ST_ACCESS) && write_q && !is_code;
  assign read_strobe = (state == ST_ACCESS) && !write_q && !is_code && !read_wait;
  assign code_request = (state == ST_ACCESS) && is_code && !code_owned && !read_wait;
  assign cancel = (state == ST_ACCESS) && !request_sync && ((is_code && code_owned) || read_wait);
  assign code_read_strobe = (state == ST_CODE) && code_read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      done <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (request_sync) begin
            state <= ST_ACCESS;
          end
        end
        ST_ACCESS: begin
          if (cancel) begin
            state <= ST_IDLE;
          end else if (read_wait) begin
            state <= ST_ACCESS;
          end else if (code_request && !write_q) begin
            state <= ST_CODE;
          end else if (!is_code || code_request) begin
            state <= ST_DONE;
            done <= 1'b1;
          end
        end
        ST_CODE: begin
          if (code_read_valid) begin
            state <= ST_DONE;
            done <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= ST_IDLE;
            done <= 1'b0;
          end
        end
      endcase
    end
  end

  // Access copy on a gated clock
  // Every clock gate also opens while the reset is asserted, so that the gated
  // flops are reset even in a simulation that starts with the reset low.
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    ((state == ST_IDLE && request_sync) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      address_q <= 10'h000;
      write_data_q <= 32'h0000_0000;
    end else if (state == ST_IDLE && request_sync) begin
      write_q <= held_write;
      address_q <= held_address;
      write_data_q <= held_write_data;
    end
  end

  // The sequence bit has no reset, so that a core reset cannot change it while
  // the register clock may be sampling it beside a done from before the reset
  always_ff @(posedge copy_clk) begin
    if (state == ST_IDLE && request_sync) begin
      done_sequence <= access_sequence;
    end
  end

  assign code_write = write_q;
  assign code_address = address_q[7:0];
  assign code_write_data = write_data_q[15:0];

  // Configuration registers
  logic config_clk;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (write_strobe || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  logic [4:0] gain_a;
  logic [4:0] gain_b;
  logic [4:0] gain_p;
  logic [4:0] gain_w;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 2'b00;
      window_start <= 14'd8;
      code_length <= 12'd0;
      gain_a <= 5'd2;
      gain_b <= 5'd6;
      gain_p <= 5'd2;
      gain_w <= 5'd6;
      peak_threshold <= 32'h0000_0000;
      nominal_delay <= 32'h0050_0000;
      freq_scale <= 16'h0000;
      manual_delay <= 25'h00A_0000;
      manual_phase <= 32'h0000_0000;
      manual_freq <= 32'h0000_0000;
    end else begin
      case (address_q)
        ADDR_CONTROL: control <= write_data_q[1:0];
        ADDR_WINDOW_START: window_start <= write_data_q[13:0];
        ADDR_CODE_LENGTH: code_length <= write_data_q[11:0];
        ADDR_LOOP_GAINS: begin
          gain_a <= write_data_q[4:0];
          gain_b <= write_data_q[12:8];
          gain_p <= write_data_q[20:16];
          gain_w <= write_data_q[28:24];
        end
        ADDR_PEAK_THRESHOLD: peak_threshold <= write_data_q;
        ADDR_NOMINAL_DELAY: nominal_delay <= write_data_q;
        ADDR_FREQ_SCALE: freq_scale <= write_data_q[15:0];
        ADDR_MANUAL_DELAY: manual_delay <= write_data_q[24:0];
        ADDR_MANUAL_PHASE: manual_phase <= write_data_q;
        ADDR_MANUAL_FREQ: manual_freq <= write_data_q;
        default: ;
      endcase
    end
  end

  assign loop_gains = {3'b000, gain_w, 3'b000, gain_p, 3'b000, gain_b, 3'b000, gain_a};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_trigger <= 1'b0;
    end else begin
      update_trigger <= write_strobe
                        && (address_q == ADDR_CONTROL
                            || address_q == ADDR_NOMINAL_DELAY
                            || address_q == ADDR_FREQ_SCALE
                            || address_q == ADDR_MANUAL_DELAY
                            || address_q == ADDR_MANUAL_PHASE
                            || address_q == ADDR_MANUAL_FREQ);
    end
  end

  // Status counters, a clearing write wins over an event in the same cycle
  logic count_clk;
  logic [15:0] mismatch_count;
  logic [15:0] missing_count;
  logic [15:0] ignored_count;
  logic [15:0] pulse_count;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (mismatch_pulse || missing_pulse || ignored || accept || write_strobe || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_count <= 16'h0000;
      missing_count <= 16'h0000;
      ignored_count <= 16'h0000;
      pulse_count <= 16'h0000;
    end else begin
      if (write_strobe && address_q == ADDR_MISMATCH_COUNT) begin
        mismatch_count <= 16'h0000;
      end else if (mismatch_pulse && mismatch_count != 16'hFFFF) begin
        mismatch_count <= mismatch_count + 16'd1;
      end

      if (write_strobe && address_q == ADDR_MISSING_COUNT) begin
        missing_count <= 16'h0000;
      end else if (missing_pulse && missing_count != 16'hFFFF) begin
        missing_count <= missing_count + 16'd1;
      end

      if (write_strobe && address_q == ADDR_IGNORED_PULSES) begin
        ignored_count <= 16'h0000;
      end else if (ignored && ignored_count != 16'hFFFF) begin
        ignored_count <= ignored_count + 16'd1;
      end

      if (write_strobe && address_q == ADDR_PULSE_COUNT) begin
        pulse_count <= 16'h0000;
      end else if (accept) begin
        pulse_count <= pulse_count + 16'd1;
      end
    end
  end

  // Read data
  always_comb begin
    case (address_q)
      ADDR_ID: read_mux = BLOCK_ID;
      ADDR_CONTROL: read_mux = {30'd0, control};
      ADDR_WINDOW_START: read_mux = {18'd0, window_start};
      ADDR_CODE_LENGTH: read_mux = {20'd0, code_length};
      ADDR_LOOP_GAINS: read_mux = loop_gains;
      ADDR_PEAK_THRESHOLD: read_mux = peak_threshold;
      ADDR_NOMINAL_DELAY: read_mux = nominal_delay;
      ADDR_FREQ_SCALE: read_mux = {16'd0, freq_scale};
      ADDR_MANUAL_DELAY: read_mux = {7'd0, manual_delay};
      ADDR_MANUAL_PHASE: read_mux = manual_phase;
      ADDR_MANUAL_FREQ: read_mux = manual_freq;
      ADDR_STATUS: read_mux = {28'd0, update_pending, delay_clamped, busy, stream_locked};
      ADDR_MISMATCH_COUNT: read_mux = {16'd0, mismatch_count};
      ADDR_MISSING_COUNT: read_mux = {16'd0, missing_count};
      ADDR_IGNORED_PULSES: read_mux = {16'd0, ignored_count};
      ADDR_PULSE_COUNT: read_mux = {16'd0, pulse_count};
      ADDR_LOOP_DELAY: read_mux = loop_delay;
      ADDR_LOOP_DELAY_RATE: read_mux = loop_delay_rate;
      ADDR_LOOP_PHASE: read_mux = loop_phase;
      ADDR_LOOP_PHASE_RATE: read_mux = loop_phase_rate;
      ADDR_APPLIED_DELAY: read_mux = {7'd0, applied_delay, applied_mu};
      default: read_mux = 32'h0000_0000;
    endcase
  end

  // The read data flops have no reset, so a core reset cannot disturb a value
  // that the register clock may be sampling for an acknowledge
  logic read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_strobe || code_read_strobe),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (is_code) begin
      read_data <= {16'h0000, code_read_data};
    end else begin
      read_data <= read_mux;
    end
  end

endmodule
