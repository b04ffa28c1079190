# FULL-LOAD POWER GRID
# Static drop and electromigration of VDD and VSS at the memory test's
# activity, fast corner. The lane runs first, so that the chip can draw each
# lane's power at its pins and add the lane's own drop to its own.
.PHONY: power-grid
LAYOUT_CHECKS += power-grid

POWER := build/power/$(CHIP_RUN)
POWER_VOLTS := 1.32

# Narrowest metal of each supply pad cell between its ring rails and its core
# pin, at the kit's current densities, since the kit rates no pad.
POWER_PAD_LIMIT_MA := sg13g2_IOPadVdd 880 sg13g2_IOPadVss 110

# Costliest access of each SRAM at the fast corner, a read and a write in one
# cycle, from their Liberty.
POWER_SRAM_PJ := $(SRAM_LONG) 108.3 $(SRAM_SHORT) 46.5

POWER_ENV = LEF_TECH=$(LEF_TECH) SUPPLY_VOLTS=$(POWER_VOLTS) WINDOW=$(POWER)/window.txt \
  VCD=$(POWER)/bist.vcd PAD_LIMIT_MA="$(POWER_PAD_LIMIT_MA)" SRAM_ACCESS_PJ="$(POWER_SRAM_PJ)" CLOCK=clk

power-grid: $(POWER)/top/report.txt

$(POWER)/lane/report.txt: $(LANE)/final.odb $(LANE)/final.spef $(POWER)/bist.vcd $(POWER)/window.txt \
  scripts/power_grid.tcl constraints/cvl_lane_mbist.sdc signoff/cvl_lane.limits.toml
	mkdir -p $(@D)
	$(POWER_ENV) LIBS="$(wordlist 1,2,$(LIBS_fast))" IN_DB=$(LANE)/final.odb IN_SPEF=$(LANE)/final.spef \
	SDC=constraints/cvl_lane_mbist.sdc LIMITS=signoff/cvl_lane.limits.toml OUT_DIR=$(@D) \
	VCD_SCOPES="$(foreach n,0 1 2 3,tb_turkana_cvl/dut/u_lane$(n))" \
	$(LAYOUT) scripts/power_grid.tcl > $(@D)/run.log 2>&1 || { tail -30 $(@D)/run.log; exit 1; }

$(POWER)/top/report.txt: $(CHIP_LAYOUT)/final.odb $(CHIP_LAYOUT)/final.spef $(LANE)/cvl_lane_fast.lib $(POWER)/lane/report.txt \
  $(POWER)/bist.vcd $(POWER)/window.txt scripts/power_grid.tcl constraints/turkana_cvl_mbist.sdc \
  signoff/turkana_cvl.limits.toml signoff/cvl_lane.limits.toml
	mkdir -p $(@D)
	$(POWER_ENV) LIBS="$(LIBS_fast) $(CURDIR)/$(LANE)/cvl_lane_fast.lib" IN_DB=$(CHIP_LAYOUT)/final.odb \
	IN_SPEF=$(CHIP_LAYOUT)/final.spef SDC=constraints/turkana_cvl_mbist.sdc LIMITS=signoff/turkana_cvl.limits.toml \
	LANE_LIMITS=signoff/cvl_lane.limits.toml LANE_FIGURES=$(POWER)/lane/figures.txt OUT_DIR=$(@D) \
	VCD_SCOPES=tb_turkana_cvl/dut \
	$(LAYOUT) scripts/power_grid.tcl > $(@D)/run.log 2>&1 || { tail -30 $(@D)/run.log; exit 1; }
