// Four-state check that no aligner output is unknown after reset
`timescale 1ns / 1ps

module reset_xcheck_tb;
  localparam int CHECK_CYCLES = 400;
  localparam int ACK_LIMIT = 64;
  localparam int REPORT_LIMIT = 10;
  localparam time WATCHDOG = 20us;
  localparam logic [9:0] CODE_WORD = 10'h100;
  localparam logic [31:0] CODE_CHIPS = 32'h0000_a5c3;

  `include "aligner_harness.svh"

  // Reference stream
  logic [31:0] reference_lfsr = 32'h6a09_e667;

  always @(negedge clk_core) begin
    w_ref_valid = 1'b1;
    w_ref_data = reference_lfsr;
    reference_lfsr = {reference_lfsr[30:0], reference_lfsr[31] ^ reference_lfsr[21] ^ reference_lfsr[1] ^ reference_lfsr[0]};
  end

  // Checks
  int unknowns = 0;
  int core_edges = 0;
  int reg_edges = 0;
  bit channel_seen = 1'b0;
  bit estimate_seen = 1'b0;

  function automatic void report(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("RESET X FAIL %s is %s at %0t", name, value, $realtime);
    end
  endfunction

  always @(posedge clk_core or negedge clk_core) begin
    if (core_released) begin
      core_edges++;
      if ($isunknown(e_ch_valid)) begin
        report("e_ch_valid", $sformatf("%b", e_ch_valid));
      end
      if ($isunknown(e_ch_data)) begin
        report("e_ch_data", $sformatf("%h", e_ch_data));
      end
      if ($isunknown(e_ch_tag)) begin
        report("e_ch_tag", $sformatf("%b", e_ch_tag));
      end
      if ($isunknown(e_est_valid)) begin
        report("e_est_valid", $sformatf("%b", e_est_valid));
      end
      if ($isunknown(e_est_data)) begin
        report("e_est_data", $sformatf("%h", e_est_data));
      end
      channel_seen |= e_ch_valid === 1'b1;
      estimate_seen |= e_est_valid === 1'b1;
    end
  end

  always @(posedge clk_reg or negedge clk_reg) begin
    if (reg_released) begin
      reg_edges++;
      if ($isunknown(n_reg_ack)) begin
        report("n_reg_ack", $sformatf("%b", n_reg_ack));
      end
      if ($isunknown(n_reg_rdata)) begin
        report("n_reg_rdata", $sformatf("%h", n_reg_rdata));
      end
    end
  end

  // Register access, four-phase handshake
  task automatic register_access(input logic write, input logic [9:0] address,
                                 input logic [31:0] write_data, output logic [31:0] read_data);
    int waited;

    @(negedge clk_reg);
    n_reg_write = write;
    n_reg_addr = address;
    n_reg_wdata = write_data;
    n_reg_req = 1'b1;
    waited = 0;
    while (n_reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT) begin
        $display("RESET X FAIL no acknowledge for address %h", address);
        $finish;
      end
    end
    read_data = n_reg_rdata;

    n_reg_req = 1'b0;
    waited = 0;
    while (n_reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT) begin
        $display("RESET X FAIL acknowledge for address %h never fell", address);
        $finish;
      end
    end
  endtask

  // Sequence
  // The code word is written before the pulse start, so the correlator works on known chips.
  logic [31:0] read_back;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    wait (reg_released);
    repeat (3) @(posedge clk_reg);
    register_access(1'b1, CODE_WORD, CODE_CHIPS, read_back);
    register_access(1'b0, CODE_WORD, 32'd0, read_back);
    if (read_back !== {16'd0, CODE_CHIPS[15:0]}) begin
      $display("RESET X FAIL code word read back as %h", read_back);
      $finish;
    end

    @(negedge clk_core);
    n_pulse_start = 1'b1;
    @(negedge clk_core);
    n_pulse_start = 1'b0;
  end

  initial begin
    wait (core_released);
    repeat (CHECK_CYCLES) @(posedge clk_core);
    #1;
    if (unknowns > 0) begin
      $display("RESET X FAIL %0d unknown output values", unknowns);
    end else if (!channel_seen) begin
      $display("RESET X FAIL e_ch_valid never rose, the channel path was not exercised");
    end else if (!estimate_seen) begin
      $display("RESET X FAIL e_est_valid never rose, the estimate path was not exercised");
    end else begin
      $display("RESET X PASS %0d clk_core and %0d clk_reg edges checked", core_edges, reg_edges);
    end
    $finish;
  end

  initial begin
    #WATCHDOG;
    $display("RESET X FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
