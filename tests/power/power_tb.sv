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

  // The workload run is dumped from the last result of superblock 0 to that
  // of the last superblock, the span of the bench's throughput figure. The
  // idle run is dumped from the second time the bench sets its traffic start,
  // which is when the configuration is written and the pause cleared, to the
  // end of the run.
  //
  // The quarter run is dumped over whole periods of its pace, from the start
  // of superblock 1 to that of the last superblock, so that the window holds
  // the samples and candidates of the superblocks between at exactly the
  // paced rate. A window between last results would not, because the last
  // candidate of each superblock is released at a different point of its
  // period. A candidate released late in a period can finish in the next, so
  // each end of the window may cut such a tail.
  string test_name;
  string dump_file;
  int    window_superblocks;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("vcd=%s", dump_file)) begin
      $display("POWER no +vcd=FILE given");
      $finish;
    end

    // Window start
    if (test_name == "idle") begin
      @(bench.traffic_start_cycle);
      @(bench.traffic_start_cycle);
    end else if (test_name == "quarter") begin
      @(bench.traffic_start_cycle);
      @(bench.traffic_start_cycle);
      wait (bench.core_cycle - bench.traffic_start_cycle >= bench.superblock_pace);
    end else begin
      wait (bench.superblock_end_cycle[0] != 0);
    end
    $display("POWER window start %0.3f ns", $realtime);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);

    // Window end
    if (test_name == "quarter") begin
      window_superblocks = bench.superblock_limit - 2;
      wait (bench.core_cycle - bench.traffic_start_cycle >= (bench.superblock_limit - 1) * bench.superblock_pace);
    end else if (test_name != "idle") begin
      window_superblocks = bench.superblock_limit - 1;
      wait (bench.superblock_limit > 1 && bench.superblock_end_cycle[bench.superblock_limit - 1] != 0);
    end
    if (test_name != "idle") begin
      $display("POWER window end %0.3f ns", $realtime);
      $display("POWER window superblocks %0d", window_superblocks);
    end
  end

  final begin
    if (test_name == "idle")
      $display("POWER window end %0.3f ns", $realtime);
  end

endmodule
