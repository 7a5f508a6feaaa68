{
  "top": "madoc_pal",
  "files": [
    "rtl/madoc_clock_gate.sv",
    "rtl/madoc_sync.sv",
    "rtl/madoc_reset_sync.sv",
    "rtl/madoc_sram_256x128.sv",
    "rtl/madoc_sram_256x64.sv",
    "rtl/madoc_source_banks.sv",
    "rtl/madoc_map_banks.sv",
    "rtl/madoc_stream_loader.sv",
    "rtl/madoc_ahb_regs.sv",
    "rtl/madoc_sequencer.sv",
    "rtl/madoc_distance_lane.sv",
    "rtl/madoc_distance_array.sv",
    "rtl/madoc_divider.sv",
    "rtl/madoc_centroid_update.sv",
    "rtl/madoc_palette_sort.sv",
    "rtl/madoc_cache_coder.sv",
    "rtl/madoc_rank_cost_table.sv",
    "rtl/madoc_index_lane.sv",
    "rtl/madoc_index_control.sv",
    "rtl/madoc_result_formatter.sv",
    "rtl/madoc_pal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "madoc_pal_tb",
    "files": [
      "tb/madoc_pal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=all8",
      "+test=all64",
      "+test=big_then_small",
      "+test=backpressure +seed=1",
      "+test=config",
      "+test=resets +trials=60 +seed=2",
      "+test=ahb_first +period_ns=2.0 +hclk_ns=2.5 +trials=200 +seed=3",
      "+test=core_first +period_ns=2.5 +hclk_ns=1.111 +trials=120 +pulse_trials=100 +seed=4",
      "+test=quarter +superblocks=4 +superblock_pace=20000",
      "+test=degenerate",
      "+test=wake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/madoc_pal_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/madoc_pal_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_superblock_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
