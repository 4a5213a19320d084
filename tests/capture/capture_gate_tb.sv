// Capture gate check of the delay buffer, one gate per channel
`timescale 1ns / 1ps

module capture_gate_tb;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 4;
  localparam time WATCHDOG = 20us;

  `include "aligner_harness.svh"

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
