{
  "top": "cvl_lane",
  "files": [
    "rtl/cvl_pkg.sv",
    "rtl/cvl_schedule_pkg.sv",
    "rtl/cvl_icg.sv",
    "rtl/cvl_sram_512x64.sv",
    "rtl/cvl_bist_collar.sv",
    "rtl/cvl_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_cvl_lane",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_cvl_lane.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=lane"
    ],
    "data": []
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cvl_lane_flow.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
