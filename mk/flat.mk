# FLAT TIMING, CLOCKS AND UTILIZATION
# The chip is timed through the routed lane netlist, with each lane's
# parasitics read under its instance, in one session for each mode and
# corner, since corners in one session mix their latencies.
.PHONY: flat-checks flat-timing flat-clocks flat-utilization
FLAT := build/flat/$(CHIP_RUN)
FLAT_CORNERS := slow typ fast
FLAT_MODES := func shift mbist
LAYOUT_CHECKS += flat-checks

flat-checks: flat-timing flat-clocks flat-utilization

flat-timing: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT)/timing_$(mode)_$(corner).txt))

flat-clocks: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,func shift,\
  $(FLAT)/clocks_turkana_cvl_$(mode)_$(corner).txt $(FLAT)/clocks_cvl_lane_$(mode)_$(corner).txt))

flat-utilization: $(FLAT)/utilization.txt

# PARASITICS BY CORNER
# Each corner scales the router's extraction by the factors of the lane's views.
FLAT_SPEFS := $(foreach corner,$(FLAT_CORNERS),$(FLAT)/spef/turkana_cvl_$(corner).spef $(FLAT)/spef/cvl_lane_$(corner).spef)

$(FLAT)/spef/turkana_cvl_%.spef: $(CHIP_LAYOUT)/final.odb scripts/scale_spef.py
	mkdir -p $(@D)
	python3 scripts/scale_spef.py $(RC_SCALE_$*) $(CHIP_LAYOUT)/final.spef $@

$(FLAT)/spef/cvl_lane_%.spef: $(LANE)/final.odb scripts/scale_spef.py
	mkdir -p $(@D)
	python3 scripts/scale_spef.py $(RC_SCALE_$*) $(LANE)/final.spef $@

FLAT_INPUTS := $(CHIP_LAYOUT)/final.odb $(LANE)/final.odb $(FLAT_SPEFS) scripts/flat_design.tcl flow/libraries.tcl
flat_env = LEF_MACROS="$(LEF_SRAMS) $(LEF_PADS)" TOP_NETLIST=$(CHIP_LAYOUT)/final.v LANE_NETLIST=$(LANE)/final.v \
  TOP_SPEF=$(FLAT)/spef/turkana_cvl_$(1).spef LANE_SPEF=$(FLAT)/spef/cvl_lane_$(1).spef

# A failed check leaves its lines in the log, since its report is not written.
define flat_run
	mkdir -p $(@D)
	$(1) $(LAYOUT) scripts/$(2).tcl > $@.log 2>&1 || \
	{ grep -E '^FAIL|^(setup|hold):' $@.log || tail -20 $@.log; exit 1; }
	mv $@.log $@
endef

# FLAT TIMING
# Targets are named by mode and corner, so the stem carries both.
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(FLAT)/timing_%.txt: $(FLAT_INPUTS) scripts/flat_timing.tcl $(SDC)
	$(call flat_run,$(call flat_env,$(call flat_corner,$*)) LEVEL=turkana_cvl MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) \
	LIBS="$(LIBS_$(call flat_corner,$*))" SDC=constraints/turkana_cvl_$(call flat_mode,$*).sdc,flat_timing)

# CLOCKS
# The chip's report reaches every lane register through its lane's tree. The
# lane's own report starts at its clock pin, as the lane is signed off.
$(FLAT)/clocks_turkana_cvl_%.txt: $(FLAT_INPUTS) scripts/clock_report.tcl $(SDC)
	$(call flat_run,$(call flat_env,$(call flat_corner,$*)) LEVEL=turkana_cvl MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) \
	LIBS="$(LIBS_$(call flat_corner,$*))" SDC=constraints/turkana_cvl_$(call flat_mode,$*).sdc,clock_report)

$(FLAT)/clocks_cvl_lane_%.txt: $(FLAT_INPUTS) scripts/clock_report.tcl $(SDC)
	$(call flat_run,$(call flat_env,$(call flat_corner,$*)) LEVEL=cvl_lane MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) \
	LIBS="$(LIBS_$(call flat_corner,$*))" SDC=constraints/cvl_lane_$(call flat_mode,$*).sdc,clock_report)

# UTILIZATION
# The lane's final cells are counted in a session of their own, because a
# session holds one database.
$(FLAT)/lane_utilization.txt: $(LANE)/final.odb scripts/flat_utilization.tcl
	$(call flat_run,LEF_MACROS="$(word 1,$(LEF_SRAMS))" LIBS="$(LIBS_slow)" LEVEL=cvl_lane \
	IN_DB=$(LANE)/final.odb OUT_FIGURES=$(@D)/lane_figures.txt,flat_utilization)

# The synthesized areas are the figures that the floorplans wrote.
$(FLAT)/utilization.txt: $(CHIP_LAYOUT)/final.odb $(FLAT)/lane_utilization.txt $(LANE)/cvl_lane.lef \
  $(LANE)/cvl_lane_slow.lib scripts/flat_utilization.tcl
	$(call flat_run,LEF_MACROS="$(LEF_SRAMS) $(LEF_PADS) $(CURDIR)/$(LANE)/cvl_lane.lef" \
	LIBS="$(LIBS_slow) $(CURDIR)/$(LANE)/cvl_lane_slow.lib" LEVEL=turkana_cvl IN_DB=$(CHIP_LAYOUT)/final.odb \
	LANE_AREA=$(@D)/lane_figures.txt FIGURES=$(CHIP_LAYOUT)/figures.txt LANE_FIGURES=$(LANE)/figures.txt \
	TARGET=56,flat_utilization)
