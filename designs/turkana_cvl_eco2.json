{
  "top": "turkana_cvl",
  "files": [
    "build/eco2/src/rtl/cvl_pkg.sv",
    "build/eco2/src/rtl/cvl_schedule_pkg.sv",
    "build/eco2/src/rtl/cvl_clk_mux.sv",
    "build/eco2/src/rtl/cvl_sync.sv",
    "build/eco2/src/rtl/cvl_reset_mux.sv",
    "build/eco2/src/rtl/cvl_reset_sync.sv",
    "build/eco2/src/rtl/cvl_icg.sv",
    "build/eco2/src/rtl/cvl_sram_512x64.sv",
    "build/eco2/src/rtl/cvl_sram_256x32.sv",
    "build/eco2/src/rtl/cvl_bist_collar.sv",
    "build/eco2/src/rtl/cvl_clk_rst.sv",
    "build/eco2/src/rtl/cvl_fe_rx.sv",
    "build/eco2/src/rtl/cvl_sample.sv",
    "build/eco2/src/rtl/cvl_operand.sv",
    "build/eco2/src/rtl/cvl_lane.sv",
    "build/eco2/src/rtl/cvl_tracker.sv",
    "build/eco2/src/rtl/cvl_fit_convert.sv",
    "build/eco2/src/rtl/cvl_fit_engine.sv",
    "build/eco2/src/rtl/cvl_fit_arbiter.sv",
    "build/eco2/src/rtl/cvl_fitter.sv",
    "build/eco2/src/rtl/cvl_host_rx.sv",
    "build/eco2/src/rtl/cvl_regs.sv",
    "build/eco2/src/rtl/cvl_host_tx.sv",
    "build/eco2/src/rtl/cvl_mbist.sv",
    "build/eco2/src/rtl/turkana_cvl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "fea_clk",
      "period_ns": 208.33,
      "target_ns": 208.33
    },
    {
      "port": "feb_clk",
      "period_ns": 208.33,
      "target_ns": 208.33
    },
    {
      "port": "hin_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_turkana_cvl",
    "files": [
      "build/eco2/src/tb/tb_pkg.sv",
      "build/eco2/src/tb/tb_turkana_cvl.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=bins",
      "+test=bist",
      "+test=resets",
      "+test=tracker",
      "+test=descent",
      "+test=sync",
      "+test=host"
    ],
    "data": [
      "build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "cvl_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/turkana_cvl_flow.sdc"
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
