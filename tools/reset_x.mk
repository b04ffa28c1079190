# FOUR-STATE RESET SIMULATION
# The simulator runs four-state with the kit's own cell and pad models, so an
# unreset flop on a control output shows as X and the run exits 1.
.PHONY: reset-x

RESET_X_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_X_RTL ?= rtl/cvl_pkg.sv rtl/cvl_schedule_pkg.sv $(filter-out rtl/cvl_pkg.sv rtl/cvl_schedule_pkg.sv,$(sort $(wildcard rtl/*.sv)))

reset-x:
	mkdir -p build/reset_x
	poppy sim $(RESET_X_RTL) -f tests/reset_x/files.f \
	  -v $(RESET_X_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	  -v $(RESET_X_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  -v $(RESET_X_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  --top tb_reset_x --cache build/reset_x/cache 2>&1 | tee build/reset_x/reset_x.log
	grep -q "RESET_X PASS" build/reset_x/reset_x.log
