# SPARE CELL CHECKS ON BAD INPUTS
# Each spare check must fail on a copy of a level's database with one fault
# among its spares: the island whose loss widens the spread most removed, an
# input left floating, a tie net with nine loads, an island one inverter
# short, a spare flop clocked from scan enable, and a spare flop put into a
# chain. The floorplan check takes the placed chip, the netlist checks the
# routed lane and chip, and each takes a fault of every kind that it judges.
.PHONY: spare-faults floorplan-spare-faults netlist-spare-faults
LAYOUT_CHECKS += spare-faults
SPARE_FAULTS := build/spare_faults

spare-faults: floorplan-spare-faults netlist-spare-faults

# $(call spare_mutation,ENV,LEVEL,FAULT,IN_DB,OUT) writes OUT.odb and OUT.v.
spare_mutation = $(1) LEVEL=$(2) FAULT=$(3) IN_DB=$(4) OUT_DB=$(5).odb OUT_NETLIST=$(5).v \
  $(LAYOUT) tests/spares/mutate.tcl > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }; \
  grep '^$(3):' $(5).log

# $(call spare_refusal,COMMAND,LOG,EXPECTED) runs a check that must fail with
# the expected fault.
spare_refusal = if $(1) > $(2) 2>&1; then echo "passed on a bad input: $(2)"; exit 1; fi; \
  grep -E '^FAIL|check of|rror' $(2); grep -qE '$(3)' $(2) || { echo "$(2) lacks the expected fault"; exit 1; }

# FLOORPLAN CHECK
SPARE_FLOORPLAN_TOP = $(TOP_ENV) LEVEL=turkana_cvl FIGURES=$(TOP)/figures.txt LANE_FIGURES=$(LANE)/figures.txt \
  $(SPARE_CHECK_top) $(LAYOUT) scripts/check_floorplan.tcl

floorplan-spare-faults: $(LANE)/placed.odb $(TOP)/placed.odb tests/spares/mutate.tcl scripts/check_floorplan.tcl \
  scripts/spares.tcl
	mkdir -p $(SPARE_FAULTS)/placed
	$(call spare_mutation,$(TOP_ENV),turkana_cvl,island,$(TOP)/placed.odb,$(SPARE_FAULTS)/placed/top_island)
	$(call spare_refusal,IN_DB=$(SPARE_FAULTS)/placed/top_island.odb $(SPARE_FLOORPLAN_TOP),\
	  $(SPARE_FAULTS)/placed/check_top_island.log,spare islands in|plan allows)
	$(call spare_mutation,$(TOP_ENV),turkana_cvl,float,$(TOP)/placed.odb,$(SPARE_FAULTS)/placed/top_float)
	$(call spare_refusal,IN_DB=$(SPARE_FAULTS)/placed/top_float.odb $(SPARE_FLOORPLAN_TOP),\
	  $(SPARE_FAULTS)/placed/check_top_float.log,is floating)
	$(call spare_mutation,$(TOP_ENV),turkana_cvl,tie,$(TOP)/placed.odb,$(SPARE_FAULTS)/placed/top_tie)
	$(call spare_refusal,IN_DB=$(SPARE_FAULTS)/placed/top_tie.odb $(SPARE_FLOORPLAN_TOP),\
	  $(SPARE_FAULTS)/placed/check_top_tie.log,more than 8)
	$(call spare_mutation,$(TOP_ENV),turkana_cvl,mix,$(TOP)/placed.odb,$(SPARE_FAULTS)/placed/top_mix)
	$(call spare_refusal,IN_DB=$(SPARE_FAULTS)/placed/top_mix.odb $(SPARE_FLOORPLAN_TOP),\
	  $(SPARE_FAULTS)/placed/check_top_mix.log,against the mix)
	$(call spare_mutation,$(TOP_ENV),turkana_cvl,clock,$(TOP)/placed.odb,$(SPARE_FAULTS)/placed/top_clock)
	$(call spare_refusal,IN_DB=$(SPARE_FAULTS)/placed/top_clock.odb $(SPARE_FLOORPLAN_TOP),\
	  $(SPARE_FAULTS)/placed/check_top_clock.log,is not clocked from)
	$(call spare_mutation,$(TOP_ENV),turkana_cvl,chain,$(TOP)/placed.odb,$(SPARE_FAULTS)/placed/top_chain)
	$(call spare_refusal,IN_DB=$(SPARE_FAULTS)/placed/top_chain.odb $(SPARE_FLOORPLAN_TOP),\
	  $(SPARE_FAULTS)/placed/check_top_chain.log,is on the chain)

# NETLIST CHECKS
SPARE_CELLS_LANE = $(NETCHK_LANE) $(SPARE_CHECK_lane) OUT_REPORT=/dev/null
SPARE_CELLS_TOP = $(NETCHK_TOP) $(SPARE_CHECK_top) OUT_REPORT=/dev/null
SPARE_ROUTED := $(SPARE_FAULTS)/routed

netlist-spare-faults: $(LANE)/final.odb $(CHIP_LAYOUT)/final.odb $(NETCHK)/lane/scan_chains.txt \
  tests/spares/mutate.tcl scripts/spare_cells.tcl scripts/spares.tcl scripts/scan_chains.tcl scripts/chain_order.tcl
	mkdir -p $(SPARE_ROUTED)
	$(call spare_mutation,$(NETCHK_LANE),cvl_lane,island,$(LANE)/final.odb,$(SPARE_ROUTED)/lane_island)
	$(call spare_refusal,IN_DB=$(SPARE_ROUTED)/lane_island.odb $(SPARE_CELLS_LANE) $(LAYOUT) scripts/spare_cells.tcl,\
	  $(SPARE_ROUTED)/check_lane_island.log,spare islands in|plan allows)
	$(call spare_mutation,$(NETCHK_TOP),turkana_cvl,island,$(CHIP_LAYOUT)/final.odb,$(SPARE_ROUTED)/top_island)
	$(call spare_refusal,IN_DB=$(SPARE_ROUTED)/top_island.odb $(SPARE_CELLS_TOP) $(LAYOUT) scripts/spare_cells.tcl,\
	  $(SPARE_ROUTED)/check_top_island.log,spare islands in|plan allows)
	$(call spare_mutation,$(NETCHK_LANE),cvl_lane,float,$(LANE)/final.odb,$(SPARE_ROUTED)/lane_float)
	$(call spare_refusal,IN_DB=$(SPARE_ROUTED)/lane_float.odb $(SPARE_CELLS_LANE) $(LAYOUT) scripts/spare_cells.tcl,\
	  $(SPARE_ROUTED)/check_lane_float.log,is floating)
	$(call spare_mutation,$(NETCHK_LANE),cvl_lane,tie,$(LANE)/final.odb,$(SPARE_ROUTED)/lane_tie)
	$(call spare_refusal,IN_DB=$(SPARE_ROUTED)/lane_tie.odb $(SPARE_CELLS_LANE) $(LAYOUT) scripts/spare_cells.tcl,\
	  $(SPARE_ROUTED)/check_lane_tie.log,more than 8)
	$(call spare_mutation,$(NETCHK_LANE),cvl_lane,mix,$(LANE)/final.odb,$(SPARE_ROUTED)/lane_mix)
	$(call spare_refusal,IN_DB=$(SPARE_ROUTED)/lane_mix.odb $(SPARE_CELLS_LANE) $(LAYOUT) scripts/spare_cells.tcl,\
	  $(SPARE_ROUTED)/check_lane_mix.log,against the mix)
	$(call spare_mutation,$(NETCHK_LANE) SCAN_ENABLE_NET=scan_en,cvl_lane,clock,$(LANE)/final.odb,$(SPARE_ROUTED)/lane_clock)
	$(call spare_refusal,IN_DB=$(SPARE_ROUTED)/lane_clock.odb $(SPARE_CELLS_LANE) $(LAYOUT) scripts/spare_cells.tcl,\
	  $(SPARE_ROUTED)/check_lane_clock.log,is not clocked from)
	$(call spare_mutation,$(NETCHK_LANE),cvl_lane,chain,$(LANE)/final.odb,$(SPARE_ROUTED)/lane_chain)
	$(call spare_refusal,IN_DB=$(SPARE_ROUTED)/lane_chain.odb $(SPARE_CELLS_LANE) $(LAYOUT) scripts/spare_cells.tcl,\
	  $(SPARE_ROUTED)/check_lane_chain.log,drives|no tie cell)
	$(call spare_refusal,$(NETCHK_LANE) NETLIST=$(SPARE_ROUTED)/lane_chain.v SCAN_ENABLE_NET=scan_en \
	  SCAN_CHAINS="{scan_in scan_out}" CHAIN_LIMIT=1200 REFERENCE=$(LANE)/chains.txt \
	  OUT_CHAINS=/dev/null OUT_REPORT=/dev/null $(LAYOUT) scripts/scan_chains.tcl,\
	  $(SPARE_ROUTED)/scan_chains_lane_chain.log,is on the chain)
	$(call spare_refusal,$(CHAIN_ORDER_ENV) NETLISTS="$(SPARE_ROUTED)/lane_chain.v $(CHIP_LAYOUT)/final.v" \
	  OUT_FILE=$(SPARE_ROUTED)/chain_order_lane_chain.txt $(LAYOUT) scripts/chain_order.tcl,\
	  $(SPARE_ROUTED)/chain_order_lane_chain.log,passes the spare flop)
