{
  "top": "p2l_engine",
  "files": [
    "rtl/p2l_pkg.sv",
    "rtl/p2l_sync.sv",
    "rtl/p2l_reset_sync.sv",
    "rtl/p2l_clock_gate.sv",
    "rtl/p2l_macro_clock_gate.sv",
    "rtl/p2l_sram_256x64.sv",
    "rtl/p2l_sram_128x64_2p.sv",
    "rtl/p2l_sram_64x64_2p.sv",
    "rtl/p2l_apb.sv",
    "rtl/p2l_apb_counters.sv",
    "rtl/p2l_apb_registers.sv",
    "rtl/p2l_append.sv",
    "rtl/p2l_hazard.sv",
    "rtl/p2l_merge.sv",
    "rtl/p2l_merge_fifo.sv",
    "rtl/p2l_merge_node.sv",
    "rtl/p2l_output.sv",
    "rtl/p2l_sort_network.sv",
    "rtl/p2l_sorter.sv",
    "rtl/p2l_staging.sv",
    "rtl/p2l_staging_output.sv",
    "rtl/p2l_validity.sv",
    "rtl/p2l_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "p2l_tb",
    "files": [
      "tb/p2l_ref_pkg.sv",
      "tb/p2l_tb_stream_check.sv",
      "tb/p2l_tb.sv",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeregfile_64x64.v"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1_short",
      "+test=dr2_order",
      "+test=dr3_append",
      "+test=dr4_refused",
      "+test=dr5_core_reset",
      "+test=dr7_crossing",
      "+test=dr9_slow",
      "+test=resets",
      "+test=errors",
      "+test=backpressure",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/p2l_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/p2l_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gc_cycles_per_segment",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
