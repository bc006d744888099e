{
  "top": "rsv_slice8",
  "files": [
    "build/flow8b1/src/rtl/rsv_pkg.sv",
    "build/flow8b1/src/rtl/rsv_clock_gate.sv",
    "build/flow8b1/src/rtl/rsv_sram_256x128.sv",
    "build/flow8b1/src/rtl/rsv_sram_256x32.sv",
    "build/flow8b1/src/rtl/rsv_clock_divider.sv",
    "build/flow8b1/src/rtl/rsv_reset_tree.sv",
    "build/flow8b1/src/rtl/rsv_intake.sv",
    "build/flow8b1/src/rtl/rsv_replay_buffer.sv",
    "build/flow8b1/src/rtl/rsv_line_crossbar.sv",
    "build/flow8b1/src/rtl/rsv_dispatch.sv",
    "build/flow8b1/src/rtl/rsv_verdict_collector.sv",
    "build/flow8b1/src/rtl/rsv_walk_gated_register.sv",
    "build/flow8b1/src/rtl/rsv_walk_engine.sv",
    "build/flow8b1/src/rtl/rsv_axil_regs.sv",
    "build/flow8b1/src/rtl/rsv_table_access.sv",
    "build/flow8b1/src/rtl/rsv_slice.sv",
    "build/flow8b1/src/rtl/rsv_slice8.sv"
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
      "build/flow8b1/src/model/rsv_model.sv",
      "build/flow8b1/src/tb/rsv_slice_tb.sv"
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
  "model": "build/flow8b1/src/model/rsv_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsv_slice8_b1/setup.tcl",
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
