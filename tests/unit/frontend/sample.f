rtl/cvl_pkg.sv
rtl/cvl_sync.sv
rtl/cvl_icg.sv
rtl/cvl_sram_512x64.sv
rtl/cvl_bist_collar.sv
rtl/cvl_fe_rx.sv
rtl/cvl_sample.sv
tests/unit/frontend/tb_sample.sv
