{
  "top": "ossipee",
  "files": [
    "build/compact/src/rtl/ossipee_clock_gate.sv",
    "build/compact/src/rtl/ossipee_line_ram.sv",
    "build/compact/src/rtl/ossipee_input.sv",
    "build/compact/src/rtl/ossipee_config.sv",
    "build/compact/src/rtl/ossipee_line_buffer.sv",
    "build/compact/src/rtl/ossipee_window.sv",
    "build/compact/src/rtl/ossipee_direction.sv",
    "build/compact/src/rtl/ossipee_luma_filter.sv",
    "build/compact/src/rtl/ossipee_chroma.sv",
    "build/compact/src/rtl/ossipee_output.sv",
    "build/compact/src/rtl/ossipee.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ossipee_tb",
    "files": [
      "build/eco1/src/tb/ossipee_model.sv",
      "build/eco1/src/tb/ossipee_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_stream",
      "+test=phases +seed=1",
      "+test=sizes",
      "+test=backpressure +seed=2",
      "+test=config",
      "+test=line_rules",
      "+test=frames",
      "+test=reset +seed=3 +seeds=2",
      "+test=random +seed=5",
      "+test=chroma_order +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/ossipee_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ossipee_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
