rtl/cvl_clk_mux.sv
rtl/cvl_reset_mux.sv
rtl/cvl_reset_sync.sv
rtl/cvl_clk_rst.sv
tests/unit/frontend/tb_test_mode.sv
