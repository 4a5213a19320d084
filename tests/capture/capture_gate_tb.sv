// Capture gate check of the delay buffer, one gate per channel
`timescale 1ns / 1ps

module capture_gate_tb;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 4;
  localparam time WATCHDOG = 20us;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic [31:0] w_ch_data = '0;
  logic [2:0]  w_ch_tag = '0;
  logic        w_ch_valid = 1'b0;
  logic [31:0] e_ch_data;
  logic [2:0]  e_ch_tag;
  logic        e_ch_valid;
  logic [79:0] e_est_data;
  logic        e_est_valid;
  logic        n_reg_ack;
  logic [31:0] n_reg_rdata;
  logic [7:0]  scan_out;

  aligner dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .w_ch_data     (w_ch_data),
    .w_ch_tag      (w_ch_tag),
    .w_ch_valid    (w_ch_valid),
    .w_ref_data    (32'd0),
    .w_ref_valid   (1'b0),
    .e_ch_data     (e_ch_data),
    .e_ch_tag      (e_ch_tag),
    .e_ch_valid    (e_ch_valid),
    .e_est_data    (e_est_data),
    .e_est_valid   (e_est_valid),
    .n_pulse_start (1'b0),
    .n_reg_req     (1'b0),
    .n_reg_write   (1'b0),
    .n_reg_addr    (10'd0),
    .n_reg_wdata   (32'd0),
    .n_reg_ack     (n_reg_ack),
    .n_reg_rdata   (n_reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  always #4.25 clk_core = ~clk_core;

  initial begin
    #13.3;
    forever #20 clk_reg = ~clk_reg;
  end

  // Resets
  logic core_released = 1'b0;

  initial begin
    #150.3;
    rst_core_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #173.1;
    rst_reg_n = 1'b1;
  end

  // Channel stream in tag order
  logic [31:0] channel_lfsr = 32'h1d87_2b41;

  always @(negedge clk_core) begin
    w_ch_valid = 1'b1;
    w_ch_tag = w_ch_tag + 3'd1;
    w_ch_data = channel_lfsr;
    channel_lfsr = {channel_lfsr[30:0], channel_lfsr[31] ^ channel_lfsr[21] ^ channel_lfsr[1] ^ channel_lfsr[0]};
  end

  // Gate and tap checks
  // Extra tap shifts never reach a port, so we watch the gate enables and taps inside the
  // block. Sampling is on the falling edge, ahead of the rising edge that uses the enable.
  int mismatches = 0;
  int checked_cycles = 0;
  int channel_reads [8];
  int channel_reports [8];

  function automatic void report(input int channel, input string message);
    mismatches++;
    channel_reports[channel]++;
    if (channel_reports[channel] <= REPORT_LIMIT) begin
      $display("CAPTURE GATE FAIL channel %0d %s at %0t", channel, message, $realtime);
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_released) begin
      checked_cycles++;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_check
    logic         read_before = 1'b0;
    logic         enable_before = 1'b0;
    logic [31:0]  data_before = '0;
    logic [127:0] taps_before = '0;
    logic [127:0] taps_expected;

    always @(negedge clk_core) begin
      if (core_released) begin
        if (dut.u_buffer.g_channel[c].u_capture_gate.enable !== read_before) begin
          report(c, $sformatf("enable %b after a cycle with macro read %b",
                              dut.u_buffer.g_channel[c].u_capture_gate.enable, read_before));
        end

        taps_expected = enable_before ? {taps_before[95:0], data_before} : taps_before;
        if (dut.u_buffer.channel_taps[c] !== taps_expected) begin
          report(c, $sformatf("taps %h, expected %h with enable %b",
                              dut.u_buffer.channel_taps[c], taps_expected, enable_before));
        end

        channel_reads[c] += dut.u_buffer.g_channel[c].ram_read === 1'b1;
        read_before = dut.u_buffer.g_channel[c].ram_read;
        enable_before = dut.u_buffer.g_channel[c].u_capture_gate.enable;
        data_before = dut.u_buffer.g_channel[c].ram_data;
        taps_before = dut.u_buffer.channel_taps[c];
      end
    end
  end

  // Verdict
  int idle_channels;
  int total_reads;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    wait (core_released);
    repeat (CHECK_CYCLES) @(posedge clk_core);
    #1;
    idle_channels = 0;
    total_reads = 0;
    for (int channel = 0; channel < 8; channel++) begin
      total_reads += channel_reads[channel];
      if (channel_reads[channel] == 0) begin
        $display("CAPTURE GATE FAIL channel %0d never read its macro", channel);
        idle_channels++;
      end
    end
    if (mismatches > 0) begin
      $display("CAPTURE GATE FAIL %0d mismatches", mismatches);
    end else if (idle_channels == 0) begin
      $display("CAPTURE GATE PASS %0d cycles checked on 8 channels, %0d macro reads",
               checked_cycles, total_reads);
    end
    $finish;
  end

  initial begin
    #WATCHDOG;
    $display("CAPTURE GATE FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
