-DFUNCTIONAL
rtl/cvl_pkg.sv
rtl/cvl_schedule_pkg.sv
rtl/cvl_icg.sv
rtl/cvl_sram_512x64.sv
rtl/cvl_sram_256x32.sv
rtl/cvl_bist_collar.sv
rtl/cvl_operand.sv
rtl/cvl_lane.sv
tests/unit/lane/tb_lane.sv
