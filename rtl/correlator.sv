// Direct-path correlator. An accepted pulse start opens a window of
// L + LAGS - 1 reference samples W cycles later, and each lag accumulator adds
// the reference times the code chip at its lag. Chips come from the code
// memory one 16-chip word ahead and run through a shift register. The
// reference passes along a chain of registers, one for every four lags, and
// each group of lags takes its chips that many stages further down.
module correlator #(
  parameter int LAGS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pulse_start,
  input  logic [31:0] ref_data,
  input  logic        ref_valid,

  input  logic [13:0] window_start,
  input  logic [11:0] code_length,
  input  logic        estimate_loaded,

  output logic        accept,
  output logic        ignored,
  output logic        busy,

  output logic [13:0] window_start_used,
  output logic        window_done,
  input  logic [4:0]  read_lag,
  output logic [28:0] read_i,
  output logic [28:0] read_q,

  input  logic        code_request,
  input  logic        code_write,
  input  logic [7:0]  code_address,
  input  logic [15:0] code_write_data,
  output logic        code_owned,
  output logic        code_read_valid,
  output logic [15:0] code_read_data
);

  localparam int GROUPS = (LAGS + 3) / 4;
  localparam int CHIPS = LAGS + GROUPS - 1;

  // Pulse start acceptance
  logic pulse_q;
  logic busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_q <= 1'b0;
    end else begin
      pulse_q <= pulse_start;
    end
  end

  assign accept = pulse_q && !busy_q;
  assign ignored = pulse_q && busy_q;
  assign busy = busy_q;

  // Busy ends one edge after the estimate word, so that a pulse start sampled
  // at the edge that loads the word is still ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (accept) begin
      busy_q <= 1'b1;
    end else if (estimate_loaded) begin
      busy_q <= 1'b0;
    end
  end

  // Window schedule. Position counts every cycle from the accepted pulse
  // start and equals the window sample index plus four, so word w is read at
  // position 16 w and chip i enters the chip register at position i + 4. The
  // last group of lags adds its last sample GROUPS + 1 cycles after the window
  // close.
  logic active;
  logic owned_q;
  logic done_q;
  logic signed [15:0] position;
  logic [13:0] window_effective;
  logic [12:0] chip_last;
  logic [12:0] owned_last;
  logic [12:0] done_last;
  logic [7:0] word_last;
  logic read_command;
  logic word_load;
  logic chip_in_range;

  assign window_effective = (window_start < 14'd8) ? 14'd8 : window_start;

  // Every clock gate also opens while the reset is asserted, so that the gated
  // flops are reset even in a simulation that starts with the reset low.
  logic window_clk;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (accept || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start_used <= 14'd8;
      chip_last <= 13'd0;
      owned_last <= 13'd0;
      done_last <= 13'd0;
      word_last <= 8'd0;
    end else if (accept) begin
      window_start_used <= window_effective;
      chip_last <= {1'b0, code_length} + 13'd4;
      owned_last <= {1'b0, code_length} + 13'(LAGS + 2);
      done_last <= {1'b0, code_length} + 13'(LAGS + GROUPS + 3);
      word_last <= code_length[11:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      owned_q <= 1'b0;
      done_q <= 1'b0;
      position <= 16'sd0;
    end else begin
      done_q <= active && (position == $signed({3'b000, done_last}));
      if (accept) begin
        active <= 1'b1;
        owned_q <= 1'b1;
        position <= 16'sd5 - $signed({2'b00, window_effective});
      end else if (active) begin
        position <= position + 16'sd1;
        if (position == $signed({3'b000, owned_last})) begin
          owned_q <= 1'b0;
        end
        if (position == $signed({3'b000, done_last})) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign window_done = done_q;
  assign code_owned = owned_q || accept;

  assign read_command = active
                        && (position[3:0] == 4'd0)
                        && !position[15]
                        && (position[14:4] <= {3'b000, word_last});
  assign word_load = (position[3:0] == 4'd3);
  assign chip_in_range = active
                         && (position >= 16'sd4)
                         && (position <= $signed({3'b000, chip_last}));

  // Code memory port, shared with the register port outside the window
  logic ram_enable_q;
  logic ram_write_q;
  logic ram_port_q;
  logic [7:0] ram_address_q;
  logic [15:0] ram_write_data_q;
  logic [15:0] ram_read_data;
  logic read_return_q;
  logic return_port_q;
  logic code_read_valid_q;
  logic [15:0] code_word_q;
  logic code_clk;

  // The pins and the capture register share one gated clock, which runs in
  // the cycles where any of them loads.
  clock_gate u_code_gate (
    .clk       (clk),
    .enable    (read_command || code_request || read_return_q || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable_q <= 1'b0;
    end else begin
      ram_enable_q <= read_command || code_request;
    end
  end

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_port_q <= 1'b0;
    end else if (read_command) begin
      ram_port_q <= 1'b0;
    end else if (code_request) begin
      ram_port_q <= 1'b1;
    end
  end

  // Pins qualified by the enable, without reset
  // A core reset that arrives through another leaf of the reset tree than
  // ram_enable_q's could otherwise clear the address or write data while the
  // macro still sees a write enabled, and write another row.
  always_ff @(posedge code_clk) begin
    if (read_command) begin
      ram_write_q <= 1'b0;
      ram_address_q <= position[11:4];
    end else if (code_request) begin
      ram_write_q <= code_write;
      ram_address_q <= code_address;
      ram_write_data_q <= code_write_data;
    end
  end

  sram_256x16 u_code_ram (
    .clk          (clk),
    .enable       (ram_enable_q),
    .write_enable (ram_write_q),
    .address      (ram_address_q),
    .write_data   (ram_write_data_q),
    .read_data    (ram_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_return_q <= 1'b0;
      return_port_q <= 1'b0;
      code_read_valid_q <= 1'b0;
    end else begin
      read_return_q <= ram_enable_q && !ram_write_q;
      return_port_q <= ram_port_q;
      code_read_valid_q <= read_return_q && return_port_q;
    end
  end

  // The macro output goes straight into the capture register
  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_word_q <= 16'h0000;
    end else if (read_return_q) begin
      code_word_q <= ram_read_data;
    end
  end

  assign code_read_valid = code_read_valid_q;
  assign code_read_data = code_word_q;

  // Chip sequencer and chip shift register
  // The chip word, the chip signs and the reference chain run only while the
  // window schedule is active. A lag adds only with its chip valid bit set,
  // which follows the window, and the last group adds its last sample before
  // active falls, so a sign or reference sample is never used stale.
  logic [15:0] chip_word;
  logic [CHIPS-1:0] chip_valid;
  logic [CHIPS-1:0] chip_sign;
  logic chain_clk;

  clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (active || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_word <= 16'h0000;
    end else if (active) begin
      if (word_load) begin
        chip_word <= code_word_q;
      end else begin
        chip_word <= {1'b0, chip_word[15:1]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= '0;
    end else begin
      chip_valid <= {chip_valid[CHIPS-2:0], chip_in_range};
    end
  end

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_sign <= '0;
    end else begin
      chip_sign <= {chip_sign[CHIPS-2:0], chip_word[0]};
    end
  end

  // Reference chain, one stage for every four lags to bound the fan-out
  logic [GROUPS-1:0] stage_clear;
  logic [GROUPS-1:0] stage_valid;
  logic signed [15:0] stage_pos_i [GROUPS];
  logic signed [15:0] stage_pos_q [GROUPS];
  logic signed [16:0] stage_neg_i [GROUPS];
  logic signed [16:0] stage_neg_q [GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_clear[0] <= 1'b0;
      stage_valid[0] <= 1'b0;
    end else begin
      stage_clear[0] <= accept;
      stage_valid[0] <= ref_valid;
    end
  end

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_pos_i[0] <= 16'sd0;
      stage_pos_q[0] <= 16'sd0;
      stage_neg_i[0] <= 17'sd0;
      stage_neg_q[0] <= 17'sd0;
    end else begin
      stage_pos_i[0] <= ref_data[31:16];
      stage_pos_q[0] <= ref_data[15:0];
      stage_neg_i[0] <= -$signed({ref_data[31], ref_data[31:16]});
      stage_neg_q[0] <= -$signed({ref_data[15], ref_data[15:0]});
    end
  end

  for (genvar g = 1; g < GROUPS; g++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_clear[g] <= 1'b0;
        stage_valid[g] <= 1'b0;
      end else begin
        stage_clear[g] <= stage_clear[g - 1];
        stage_valid[g] <= stage_valid[g - 1];
      end
    end

    always_ff @(posedge chain_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_pos_i[g] <= 16'sd0;
        stage_pos_q[g] <= 16'sd0;
        stage_neg_i[g] <= 17'sd0;
        stage_neg_q[g] <= 17'sd0;
      end else begin
        stage_pos_i[g] <= stage_pos_i[g - 1];
        stage_pos_q[g] <= stage_pos_q[g - 1];
        stage_neg_i[g] <= stage_neg_i[g - 1];
        stage_neg_q[g] <= stage_neg_q[g - 1];
      end
    end
  end

  // Lag accumulators, each on its own gated clock. The add is split into a
  // low half of 15 bits and a high half of 14 bits, and the low carry enters
  // the high half one add later, so the loop holds only a 15-bit carry chain.
  // A carry still pending after the last add is resolved on read-out.
  // Every clock gate also opens while the reset is asserted, so that the gated
  // flops are reset even in a simulation that starts with the reset low.
  logic [LAGS*15-1:0] low_i_all;
  logic [LAGS*15-1:0] low_q_all;
  logic [LAGS*14-1:0] high_i_all;
  logic [LAGS*14-1:0] high_q_all;
  logic [LAGS-1:0] carry_i_all;
  logic [LAGS-1:0] carry_q_all;

  for (genvar k = 0; k < LAGS; k++) begin : g_lag
    localparam int G = k / 4;

    logic lag_clk;
    logic signed [16:0] term_i;
    logic signed [16:0] term_q;
    logic [15:0] low_sum_i;
    logic [15:0] low_sum_q;
    logic [14:0] low_i;
    logic [14:0] low_q;
    logic [13:0] high_i;
    logic [13:0] high_q;
    logic carry_i;
    logic carry_q;

    clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (stage_clear[G] || (stage_valid[G] && chip_valid[k + G]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (lag_clk)
    );

    assign term_i = chip_sign[k + G] ? stage_neg_i[G] : {stage_pos_i[G][15], stage_pos_i[G]};
    assign term_q = chip_sign[k + G] ? stage_neg_q[G] : {stage_pos_q[G][15], stage_pos_q[G]};
    assign low_sum_i = {1'b0, low_i} + {1'b0, term_i[14:0]};
    assign low_sum_q = {1'b0, low_q} + {1'b0, term_q[14:0]};

    always_ff @(posedge lag_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_i <= 15'd0;
        low_q <= 15'd0;
        high_i <= 14'd0;
        high_q <= 14'd0;
        carry_i <= 1'b0;
        carry_q <= 1'b0;
      end else if (stage_clear[G]) begin
        low_i <= 15'd0;
        low_q <= 15'd0;
        high_i <= 14'd0;
        high_q <= 14'd0;
        carry_i <= 1'b0;
        carry_q <= 1'b0;
      end else begin
        low_i <= low_sum_i[14:0];
        low_q <= low_sum_q[14:0];
        carry_i <= low_sum_i[15];
        carry_q <= low_sum_q[15];
        high_i <= high_i + {{12{term_i[16]}}, term_i[16:15]} + {13'd0, carry_i};
        high_q <= high_q + {{12{term_q[16]}}, term_q[16:15]} + {13'd0, carry_q};
      end
    end

    assign low_i_all[k * 15 +: 15] = low_i;
    assign low_q_all[k * 15 +: 15] = low_q;
    assign high_i_all[k * 14 +: 14] = high_i;
    assign high_q_all[k * 14 +: 14] = high_q;
    assign carry_i_all[k] = carry_i;
    assign carry_q_all[k] = carry_q;
  end

  // Accumulator read-out for the peak estimator. The selected lag is
  // registered, and the pending carry is added after the register, so
  // read_i and read_q show the lag that read_lag selected one cycle earlier.
  // The read-out register runs only while busy. The accumulators and
  // read_lag change only while busy or at the accepted pulse start, and busy
  // still holds in the cycle after the last such change, so the register
  // always holds the lag that read_lag selects.
  logic [14:0] select_low_i;
  logic [14:0] select_low_q;
  logic [13:0] select_high_i;
  logic [13:0] select_high_q;
  logic select_carry_i;
  logic select_carry_q;
  logic [14:0] read_low_i;
  logic [14:0] read_low_q;
  logic [13:0] read_high_i;
  logic [13:0] read_high_q;
  logic read_carry_i;
  logic read_carry_q;
  logic read_clk;

  always_comb begin
    select_low_i = 15'd0;
    select_low_q = 15'd0;
    select_high_i = 14'd0;
    select_high_q = 14'd0;
    select_carry_i = 1'b0;
    select_carry_q = 1'b0;
    for (int k = 0; k < LAGS; k++) begin
      if (read_lag == 5'(k)) begin
        select_low_i = low_i_all[k * 15 +: 15];
        select_low_q = low_q_all[k * 15 +: 15];
        select_high_i = high_i_all[k * 14 +: 14];
        select_high_q = high_q_all[k * 14 +: 14];
        select_carry_i = carry_i_all[k];
        select_carry_q = carry_q_all[k];
      end
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (busy_q || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_low_i <= 15'd0;
      read_low_q <= 15'd0;
      read_high_i <= 14'd0;
      read_high_q <= 14'd0;
      read_carry_i <= 1'b0;
      read_carry_q <= 1'b0;
    end else begin
      read_low_i <= select_low_i;
      read_low_q <= select_low_q;
      read_high_i <= select_high_i;
      read_high_q <= select_high_q;
      read_carry_i <= select_carry_i;
      read_carry_q <= select_carry_q;
    end
  end

  assign read_i = {read_high_i + {13'd0, read_carry_i}, read_low_i};
  assign read_q = {read_high_q + {13'd0, read_carry_q}, read_low_q};

endmodule
