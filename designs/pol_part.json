{
  "top": "pol_part",
  "files": [
    "rtl/pol_pkg.sv",
    "rtl/pol_bist_pkg.sv",
    "rtl/pol_part.sv",
    "rtl/pol_part_access.sv",
    "rtl/pol_part_decide.sv",
    "rtl/pol_part_ewma.sv",
    "rtl/pol_part_front.sv",
    "rtl/pol_part_intake.sv",
    "rtl/pol_part_mem.sv",
    "rtl/pol_part_output.sv",
    "rtl/pol_part_sweep.sv",
    "rtl/pol_part_window.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_pattern.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pol_part_tb",
    "files": [
      "tb/pol_ref_pkg.sv",
      "tb/pol_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=random",
      "+test=same_entry",
      "+test=flow_write",
      "+test=tick_floor",
      "+test=expiry",
      "+test=uncharged",
      "+test=backpressure",
      "+test=reset",
      "+test=bist",
      "+test=cases",
      "+test=sweep_aging",
      "+test=sweep_writes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pol_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pol_part/config.mk",
    "sdc": [
      "constraints/pol_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
