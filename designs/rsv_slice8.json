{
  "top": "rsv_slice8",
  "files": [
    "rtl/rsv_pkg.sv",
    "rtl/rsv_clock_gate.sv",
    "rtl/rsv_sram_256x128.sv",
    "rtl/rsv_sram_256x32.sv",
    "rtl/rsv_clock_divider.sv",
    "rtl/rsv_reset_tree.sv",
    "rtl/rsv_intake.sv",
    "rtl/rsv_replay_buffer.sv",
    "rtl/rsv_line_crossbar.sv",
    "rtl/rsv_dispatch.sv",
    "rtl/rsv_verdict_collector.sv",
    "rtl/rsv_walk_gated_register.sv",
    "rtl/rsv_walk_engine.sv",
    "rtl/rsv_axil_regs.sv",
    "rtl/rsv_table_access.sv",
    "rtl/rsv_slice.sv",
    "rtl/rsv_slice8.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066666,
      "target_ns": 1.066666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rsv_slice_tb",
    "files": [
      "model/rsv_model.sv",
      "tb/rsv_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_mix",
      "+test=short_hits",
      "+test=latency",
      "+test=full_buffer",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=reset_lengths",
      "+test=tables",
      "+test=errors",
      "+test=pause",
      "+test=release"
    ],
    "defines": [
      "RSV_SLICE8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsv_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsv_slice8/setup.tcl",
    "sdc": [
      "constraints/rsv_slice8.func.sdc"
    ]
  },
  "goal": {
    "figure": "hits_per_kcycle_per_engine",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
