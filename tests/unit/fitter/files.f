rtl/cvl_pkg.sv
rtl/cvl_schedule_pkg.sv
rtl/cvl_icg.sv
rtl/cvl_sram_256x32.sv
rtl/cvl_bist_collar.sv
rtl/cvl_fit_arbiter.sv
rtl/cvl_fit_convert.sv
rtl/cvl_fit_engine.sv
rtl/cvl_fitter.sv
tests/unit/fitter/tb_fitter.sv
