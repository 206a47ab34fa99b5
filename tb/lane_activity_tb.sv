// Top-level testbench with a value dump of one partition instance, for power activity.
module lane_activity_tb;

  sova_top_tb bench ();

  string dump_file;

  initial begin
    if (!$value$plusargs("vcd=%s", dump_file))
      dump_file = "lane0.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut.u_lane0);
  end

endmodule
