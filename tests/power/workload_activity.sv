// Top-level bench with the netlist's activity written as SAIF
`timescale 1ns / 1ps

module workload_activity;

  aligner_tb bench ();

  initial begin
    string file;
    if (!$value$plusargs("saif=%s", file)) file = "activity.saif";
    $dumpfile(file);
    $dumpvars(1, bench.dut);
  end

  // Pulse starts and an early end
  // A run cut short at stop_ns gives the activity up to that time, and the
  // difference of two such runs gives the activity of a window.
  always @(posedge bench.clk_core) if (bench.n_pulse_start) $display("PULSE START %0.3f", $realtime);

  initial begin
    real stop_ns;
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("ACTIVITY STOP %0.3f", $realtime);
      $finish;
    end
  end

endmodule

// Clock edges of a memory macro by the levels of its enables, indexed by
// {A_MEN, A_WEN, A_REN} as the macro's Liberty conditions its clock energy
module memory_accesses #(
  parameter string CELL = ""
) (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN
);

  longint edges [8];

  initial foreach (edges[index]) edges[index] = 0;

  always @(posedge A_CLK) edges[{A_MEN, A_WEN, A_REN}]++;

  final $display("MEMORY ACCESSES %s %m %0d %0d %0d %0d %0d %0d %0d %0d", CELL,
                 edges[0], edges[1], edges[2], edges[3], edges[4], edges[5], edges[6], edges[7]);

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist memory_accesses #(.CELL("RM_IHPSG13_1P_512x32_c2_bm_bist")) accesses (.*);
bind RM_IHPSG13_1P_256x16_c2_bm_bist memory_accesses #(.CELL("RM_IHPSG13_1P_256x16_c2_bm_bist")) accesses (.*);
