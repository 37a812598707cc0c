{
  "top": "ossipee",
  "files": [
    "rtl/ossipee_clock_gate.sv",
    "rtl/ossipee_line_ram.sv",
    "rtl/ossipee_input.sv",
    "rtl/ossipee_config.sv",
    "rtl/ossipee_line_buffer.sv",
    "rtl/ossipee_window.sv",
    "rtl/ossipee_direction.sv",
    "rtl/ossipee_luma_filter.sv",
    "rtl/ossipee_chroma.sv",
    "rtl/ossipee_output.sv",
    "rtl/ossipee.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 8.70, "target_ns": 8.70}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ossipee_tb",
    "files": ["tb/ossipee_model.sv", "tb/ossipee_tb.sv"],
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
      "+test=reset +seed=3",
      "+test=reset +seed=4",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ossipee_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/ossipee_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
