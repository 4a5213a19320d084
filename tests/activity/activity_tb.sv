// The sign-off bench with a value dump of the design, for scripts/register_activity
module activity_tb;

  aligner_tb bench ();

  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) dump_file = "activity.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, activity_tb.bench.dut);
  end

endmodule
