// ----------------------------------------------------------------------------
// power_tb.sv
// Bench wrapper that dumps the netlist's switching activity
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module power_tb;

  madoc_pal_tb bench ();

  // --------------------------------------------------------------------------
  // Activity window
  // --------------------------------------------------------------------------

  // Traffic runs are dumped from the last result of superblock 0 to that of
  // the last superblock, the span of the bench's throughput figure. The idle
  // run is dumped from the second time the bench sets its traffic start,
  // which is when the configuration is written and the pause cleared, to the
  // end of the run.
  string test_name;
  string dump_file;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("vcd=%s", dump_file)) begin
      $display("POWER no +vcd=FILE given");
      $finish;
    end

    if (test_name == "idle") begin
      @(bench.traffic_start_cycle);
      @(bench.traffic_start_cycle);
    end else begin
      wait (bench.superblock_end_cycle[0] != 0);
    end
    $display("POWER window start %0.3f ns", $realtime);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);

    if (test_name != "idle") begin
      wait (bench.superblock_limit > 1 && bench.superblock_end_cycle[bench.superblock_limit - 1] != 0);
      $display("POWER window end %0.3f ns", $realtime);
    end
  end

  final begin
    if (test_name == "idle")
      $display("POWER window end %0.3f ns", $realtime);
  end

endmodule
