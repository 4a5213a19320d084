// Aligner instance, clocks, resets and channel stream shared by the RTL check benches

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic [31:0] w_ch_data = '0;
  logic [2:0]  w_ch_tag = '0;
  logic        w_ch_valid = 1'b0;
  logic [31:0] w_ref_data = '0;
  logic        w_ref_valid = 1'b0;
  logic [31:0] e_ch_data;
  logic [2:0]  e_ch_tag;
  logic        e_ch_valid;
  logic [79:0] e_est_data;
  logic        e_est_valid;
  logic        n_pulse_start = 1'b0;
  logic        n_reg_req = 1'b0;
  logic        n_reg_write = 1'b0;
  logic [9:0]  n_reg_addr = '0;
  logic [31:0] n_reg_wdata = '0;
  logic        n_reg_ack;
  logic [31:0] n_reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  aligner dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .w_ch_data     (w_ch_data),
    .w_ch_tag      (w_ch_tag),
    .w_ch_valid    (w_ch_valid),
    .w_ref_data    (w_ref_data),
    .w_ref_valid   (w_ref_valid),
    .e_ch_data     (e_ch_data),
    .e_ch_tag      (e_ch_tag),
    .e_ch_valid    (e_ch_valid),
    .e_est_data    (e_est_data),
    .e_est_valid   (e_est_valid),
    .n_pulse_start (n_pulse_start),
    .n_reg_req     (n_reg_req),
    .n_reg_write   (n_reg_write),
    .n_reg_addr    (n_reg_addr),
    .n_reg_wdata   (n_reg_wdata),
    .n_reg_ack     (n_reg_ack),
    .n_reg_rdata   (n_reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  // clk_reg starts 13.3 ns late so that its edges never coincide with those of clk_core.
  always #4.25 clk_core = ~clk_core;

  initial begin
    #13.3;
    forever #20 clk_reg = ~clk_reg;
  end

  // Resets
  // Both are asserted from time 0 and released away from either clock edge.
  logic core_released = 1'b0;
  logic reg_released = 1'b0;

  initial begin
    #150.3;
    rst_core_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #173.1;
    rst_reg_n = 1'b1;
    reg_released = 1'b1;
  end

  // Channel stream
  // The stream runs in tag order from time 0, so the first valid sample after the
  // reset locks the frame counter.
  logic [31:0] channel_lfsr = 32'h1d87_2b41;

  always @(negedge clk_core) begin
    w_ch_valid = 1'b1;
    w_ch_tag = w_ch_tag + 3'd1;
    w_ch_data = channel_lfsr;
    channel_lfsr = {channel_lfsr[30:0], channel_lfsr[31] ^ channel_lfsr[21] ^ channel_lfsr[1] ^ channel_lfsr[0]};
  end
