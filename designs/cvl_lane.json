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
    "top": "tb_turkana_cvl",
    "files": [
      "rtl/cvl_clk_mux.sv",
      "rtl/cvl_sync.sv",
      "rtl/cvl_reset_mux.sv",
      "rtl/cvl_reset_sync.sv",
      "rtl/cvl_sram_256x32.sv",
      "rtl/cvl_clk_rst.sv",
      "rtl/cvl_fe_rx.sv",
      "rtl/cvl_sample.sv",
      "rtl/cvl_operand.sv",
      "rtl/cvl_tracker.sv",
      "rtl/cvl_fit_convert.sv",
      "rtl/cvl_fit_engine.sv",
      "rtl/cvl_fit_arbiter.sv",
      "rtl/cvl_fitter.sv",
      "rtl/cvl_host_rx.sv",
      "rtl/cvl_regs.sv",
      "rtl/cvl_host_tx.sv",
      "rtl/cvl_mbist.sv",
      "rtl/turkana_cvl.sv",
      "tb/tb_pkg.sv",
      "tb/tb_turkana_cvl.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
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
      "tests/cases"
    ]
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
