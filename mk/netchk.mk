# NETLIST CHECKS
# Both checks read the routed netlists that are written with final.odb. The
# chip's scan check takes the lane's chain length from the lane's own run.
# The lane's results serve every chip layout.
.PHONY: netlist-checks
LAYOUT_CHECKS += netlist-checks
NETCHK := build/netchk
NETCHK_CHIP := $(NETCHK)/$(CHIP_RUN)

netlist-checks: $(NETCHK)/lane/macro_paths.txt $(NETCHK_CHIP)/macro_paths.txt \
  $(NETCHK)/lane/scan_chains.txt $(NETCHK_CHIP)/scan_chains.txt \
  $(NETCHK)/lane/spare_cells.txt $(NETCHK_CHIP)/spare_cells.txt

NETCHK_LANE = LEF_MACROS="$(LEF_SRAMS) $(LEF_PADS)" LIBS="$(LIBS_slow)" \
  NETLIST=$(LANE)/final.v DESIGN=cvl_lane
NETCHK_TOP = LEF_MACROS="$(LEF_SRAMS) $(LEF_PADS) $(CURDIR)/$(LANE)/cvl_lane.lef" \
  LIBS="$(LIBS_slow) $(CURDIR)/$(LANE)/cvl_lane_slow.lib" NETLIST=$(CHIP_LAYOUT)/final.v DESIGN=turkana_cvl

# A failed check leaves its lines in the log, since its report is removed.
define netchk_run
	mkdir -p $(@D)
	$(1) OUT_REPORT=$@ $(LAYOUT) scripts/$(2).tcl > $(@D)/$(2).log 2>&1 || \
	{ grep -E '^FAIL|check of' $(@D)/$(2).log || tail -20 $(@D)/$(2).log; exit 1; }
endef

# MACRO PATHS
# Memory test logic is named by its registers: the controller, the collars
# and, in the lane, the registers of the test bus at its pins.
$(NETCHK)/lane/macro_paths.txt: $(LANE)/final.odb scripts/macro_paths.tcl scripts/netlist.tcl
	$(call netchk_run,$(NETCHK_LANE) MACROS=1 TEST_NETS="{test_mode test_mode} {scan_en scan_en}" \
	BIST_CELLS="u_collar.* test_* bist_fail*" BIST_PORTS="bist_*",macro_paths)

$(NETCHK_CHIP)/macro_paths.txt: $(CHIP_LAYOUT)/final.odb $(LANE)/cvl_lane.lef $(LANE)/cvl_lane_slow.lib \
  scripts/macro_paths.tcl scripts/netlist.tcl
	$(call netchk_run,$(NETCHK_TOP) MACROS=5 \
	TEST_NETS="{test_mode u_pad_test_mode/p2c} {scan_en u_pad_scan_en/p2c}" \
	BIST_CELLS="u_mbist.* *.u_collar.*" BIST_PORTS="u_lane*/bist_fail",macro_paths)

# SCAN CHAINS
$(NETCHK)/lane/scan_chains.txt: $(LANE)/final.odb scripts/scan_chains.tcl scripts/netlist.tcl
	$(call netchk_run,$(NETCHK_LANE) SCAN_ENABLE_NET=scan_en SCAN_CHAINS="{scan_in scan_out}" \
	CHAIN_LIMIT=1200 REFERENCE=$(LANE)/chains.txt OUT_CHAINS=$(@D)/chains.txt,scan_chains)

$(NETCHK_CHIP)/scan_chains.txt: $(CHIP_LAYOUT)/final.odb $(NETCHK)/lane/scan_chains.txt $(LANE)/cvl_lane.lef \
  $(LANE)/cvl_lane_slow.lib scripts/scan_chains.tcl scripts/netlist.tcl
	$(call netchk_run,$(NETCHK_TOP) TEST_MODE_NET=u_pad_test_mode/p2c SCAN_ENABLE_NET=u_pad_scan_en/p2c \
	BLOCK_SCAN_ENABLE=scan_en SCAN_CHAINS="$(foreach n,0 1 2 3 4 5 6 7,{u_pad_fea_data$(n)/p2c u_pad_hout_data$(n)/c2p})" \
	BLOCK_CHAINS="cvl_lane $(NETCHK)/lane/chains.txt" CHAIN_LIMIT=1200 REFERENCE=$(CHIP_LAYOUT)/chains.txt \
	OUT_CHAINS=$(@D)/chains.txt,scan_chains)

# SPARE CELLS
# The plan's mix, island count and spread of each level, and its clock root,
# for this check and the floorplan check. The plan is kept in a file that changes only with it,
# so that a new plan runs the check again.
SPARE_CHECK_lane = SPARE_MIX="$(SPARE_MIX)" SPARE_ISLANDS="$(SPARE_ISLANDS_lane)" SPARE_SPREAD="$(SPARE_SPREAD_lane)" \
  SPARE_CLOCK=clk
SPARE_CHECK_top = SPARE_MIX="$(SPARE_MIX)" SPARE_ISLANDS="$(SPARE_ISLANDS_top)" SPARE_SPREAD="$(SPARE_SPREAD_top)" \
  SPARE_CLOCK=u_pad_clk/p2c
SPARE_PLAN := $(NETCHK)/spare_plan.txt

$(SPARE_PLAN): FORCE
	@mkdir -p $(@D)
	@echo 'lane: $(SPARE_CHECK_lane)' > $@.new
	@echo 'top: $(SPARE_CHECK_top)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The check reads the routed database, which holds the places as well.
$(NETCHK)/lane/spare_cells.txt: $(LANE)/final.odb $(SPARE_PLAN) scripts/spare_cells.tcl scripts/spares.tcl \
  scripts/netlist.tcl
	$(call netchk_run,$(NETCHK_LANE) IN_DB=$(LANE)/final.odb $(SPARE_CHECK_lane),spare_cells)

$(NETCHK_CHIP)/spare_cells.txt: $(CHIP_LAYOUT)/final.odb $(SPARE_PLAN) $(LANE)/cvl_lane.lef $(LANE)/cvl_lane_slow.lib \
  scripts/spare_cells.tcl scripts/spares.tcl scripts/netlist.tcl
	$(call netchk_run,$(NETCHK_TOP) IN_DB=$(CHIP_LAYOUT)/final.odb $(SPARE_CHECK_top),spare_cells)
