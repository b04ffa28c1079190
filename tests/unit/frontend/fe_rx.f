rtl/cvl_clk_mux.sv
rtl/cvl_sync.sv
rtl/cvl_reset_mux.sv
rtl/cvl_reset_sync.sv
rtl/cvl_clk_rst.sv
rtl/cvl_fe_rx.sv
tests/unit/frontend/tb_fe_rx.sv
