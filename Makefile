SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth lane top place timing chip equivalence early floorplan-check pictures ci signoff release-signoff clean FORCE

include tools/tools.mk

export THREADS ?= 6
export FLOW_DIR := $(CURDIR)/flow
export SDC_HELPER_DIR := /opt/signoff
BUILD := build/flow
LANE := $(BUILD)/lane
TOP := $(BUILD)/top

# KIT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
# The technology and cell LEFs are the platform's, which sign-off reads too.
export LEF_TECH := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export LEF_STDCELL := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LONG := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_SHORT := RM_IHPSG13_1P_256x32_c2_bm_bist
LEF_SRAMS := $(KIT)/sg13g2_sram/lef/$(SRAM_LONG).lef $(KIT)/sg13g2_sram/lef/$(SRAM_SHORT).lef
LEF_PADS := $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef

LIBS_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM_LONG)_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM_SHORT)_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
LIBS_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM_LONG)_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM_SHORT)_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
LIBS_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM_LONG)_fast_1p32V_m55C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM_SHORT)_fast_1p32V_m55C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# Pads, fill, decap, antenna diodes, tristate drivers and latches are placed
# by hand or not at all. Scan flops come in after the floorplan, and only the
# clock gates that the RTL instantiates are used.
DONT_USE := sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sdf* sg13g2_dl* \
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* \
  sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2
CORE_DONT_USE := $(filter-out sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*,$(DONT_USE))

# DESIGN
PACKAGES := rtl/cvl_pkg.sv rtl/cvl_schedule_pkg.sv
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/libraries.tcl flow/rc.tcl flow/tracks.tcl flow/nets.tcl tools/tools.mk Makefile

# Each stage runs again only when the content of its inputs changes. Its .sum
# file is rewritten only then, and the stage's outputs depend on that file.
define content
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A constraint that matches nothing is only a warning in the router, so its
# codes are looked for in each stage's log.
define no_unmatched
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(1); then echo "constraints that match nothing in $(1)"; exit 1; fi
endef

all: place

# SYNTHESIS
synth: $(LANE)/synth.v $(TOP)/synth.v

$(LANE)/synth.sum: $(RTL) $(SDC) tools/synth.tcl $(FLOW_COMMON) FORCE
	$(call content,$(DONT_USE))

$(LANE)/synth.v: $(LANE)/synth.sum
	SYNTH_TOP=cvl_lane SYNTH_BLACKBOX= SYNTH_SOURCES="$(RTL)" \
	SYNTH_SDC=constraints/cvl_lane_flow.sdc SYNTH_OUT=$(@D) \
	SYNTH_DONT_USE="$(DONT_USE)" LIB_STDCELL_SLOW=$(word 1,$(LIBS_slow)) \
	LIB_MACROS_SLOW="$(wordlist 2,4,$(LIBS_slow))" \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(TOP)/synth.sum: $(RTL) $(SDC) tools/synth.tcl $(FLOW_COMMON) FORCE
	$(call content,$(DONT_USE))

# The lane is hardened on its own and stays a black box here.
$(TOP)/synth.v: $(TOP)/synth.sum
	SYNTH_TOP=turkana_cvl SYNTH_BLACKBOX=cvl_lane SYNTH_SOURCES="$(RTL)" \
	SYNTH_SDC=constraints/turkana_cvl_flow.sdc SYNTH_OUT=$(@D) \
	SYNTH_DONT_USE="$(DONT_USE)" LIB_STDCELL_SLOW=$(word 1,$(LIBS_slow)) \
	LIB_MACROS_SLOW="$(wordlist 2,4,$(LIBS_slow))" \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# SPARE CELLS
# Islands of one fixed mix on a regular pitch over each level's rows, at half
# pitch where the chip's control logic sits. The plan derives the mix, the
# pitches and the figures that the checks compare against.
SPARES := build/spares
SPARE_MIX := sg13g2_sdfrbpq_1 2 sg13g2_inv_1 5 sg13g2_nand2_1 3 sg13g2_nor2_1 2 \
  sg13g2_a22oi_1 3 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1
SPARE_PITCH_lane := 150
SPARE_PITCH_top := 195
SPARE_ISLANDS_lane := 5
# The half-pitch points follow the placed control logic: release 3.0's
# placement gives one island fewer than the plan's 32 of release 2.0, and
# ECO 1's remapped patch still fits within 200 um (make spare-placed).
SPARE_ISLANDS_top := 31
SPARE_SPREAD_lane := 228.8
SPARE_SPREAD_top := 292.5
SPARE_DENSE_top := u_tracker.* u_host_tx.* u_host_rx.* u_regs.* u_fitter.u_arbiter.*

LANE_SPARES = SPARE_MIX="$(SPARE_MIX)" SPARE_PITCH=$(SPARE_PITCH_lane) SPARE_DENSE= \
  SPARE_DENSE_CELLS=0 SPARE_KEEPOUT=6 SPARE_CHANNEL=12 SPARE_CLOCK=clk
TOP_SPARES = SPARE_MIX="$(SPARE_MIX)" SPARE_PITCH=$(SPARE_PITCH_top) SPARE_DENSE="$(SPARE_DENSE_top)" \
  SPARE_DENSE_CELLS=40 SPARE_KEEPOUT=36 SPARE_CHANNEL=100 SPARE_CLOCK=u_pad_clk/p2c

# LANE
lane: $(LANE)/final.gds $(LANE)/cvl_lane.lef $(LANE)/cvl_lane_slow.lib \
  $(LANE)/cvl_lane_typ.lib $(LANE)/cvl_lane_fast.lib

LANE_ENV = LEF_MACROS="$(word 1,$(LEF_SRAMS))" LIBS="$(LIBS_slow)" \
  SDC=constraints/cvl_lane_flow.sdc SCAN_ENABLE_NET=scan_en \
  SCAN_CHAINS="{scan_in scan_out 0}" DONT_USE="$(CORE_DONT_USE)"

$(LANE)/floorplan.sum: $(LANE)/synth.v flow/lane/floorplan.tcl flow/lane/pdn.tcl \
  flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call content,$(LANE_ENV))

$(LANE)/floorplan.odb: $(LANE)/floorplan.sum
	$(LANE_ENV) NETLIST=$(LANE)/synth.v OUT_DB=$@ OUT_FIGURES=$(LANE)/figures.txt \
	$(LAYOUT) flow/lane/floorplan.tcl > $(LANE)/floorplan.log 2>&1 || { tail -20 $(LANE)/floorplan.log; exit 1; }
	$(call no_unmatched,$(LANE)/floorplan.log)

$(LANE)/place.sum: $(LANE)/floorplan.odb flow/lane/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
  flow/report.tcl flow/checks.tcl $(SDC) $(FLOW_COMMON) FORCE
	$(call content,$(LANE_ENV) $(LANE_SPARES))

$(LANE)/placed.odb: $(LANE)/place.sum
	$(LANE_ENV) $(LANE_SPARES) IN_DB=$(LANE)/floorplan.odb OUT_DB=$@ OUT_DEF=$(LANE)/placed.def \
	OUT_NETLIST=$(LANE)/placed.v OUT_CHAINS=$(LANE)/chains.txt OUT_SPARES=$(LANE)/spares.txt \
	$(LAYOUT) flow/lane/place.tcl > $(LANE)/place.log 2>&1 || { tail -30 $(LANE)/place.log; exit 1; }
	$(call no_unmatched,$(LANE)/place.log)

# The tree and its repairs read both corners, so that hold is repaired at the
# fast one too.
LANE_CORNERS = $(LANE_ENV) LIBS_FAST="$(LIBS_fast)" CTS_OPTIONS="$(CTS_OPTIONS)"

$(LANE)/cts.sum: $(LANE)/placed.odb flow/lane/cts.tcl flow/lane/corners.tcl flow/lane/report.tcl \
  flow/checks.tcl $(SDC) $(FLOW_COMMON) FORCE
	$(call content,$(LANE_CORNERS))

$(LANE)/cts.odb: $(LANE)/cts.sum
	$(LANE_CORNERS) IN_DB=$(LANE)/placed.odb OUT_DB=$@ \
	$(LAYOUT) flow/lane/cts.tcl > $(LANE)/cts.log 2>&1 || { tail -30 $(LANE)/cts.log; exit 1; }
	$(call no_unmatched,$(LANE)/cts.log)

$(LANE)/route.sum: $(LANE)/cts.odb flow/lane/route.tcl flow/lane/corners.tcl flow/lane/report.tcl \
  flow/checks.tcl $(SDC) $(FLOW_COMMON) FORCE
	$(call content,$(LANE_CORNERS))

$(LANE)/final.odb: $(LANE)/route.sum
	$(LANE_CORNERS) IN_DB=$(LANE)/cts.odb OUT_DB=$@ OUT_DEF=$(LANE)/final.def \
	OUT_NETLIST=$(LANE)/final.v OUT_SPEF=$(LANE)/final.spef OUT_DRC=$(LANE)/route_drc.rpt \
	OUT_CONGESTION=$(LANE)/congestion.rpt \
	$(LAYOUT) flow/lane/route.tcl > $(LANE)/route.log 2>&1 || { tail -30 $(LANE)/route.log; exit 1; }
	$(call no_unmatched,$(LANE)/route.log)

$(LANE)/final.gds: $(LANE)/final.odb flow/lane/gds.py
	klayout -zz -r flow/lane/gds.py -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	-rd lef_files="$(LEF_TECH) $(LEF_STDCELL) $(word 1,$(LEF_SRAMS))" \
	-rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_LONG).gds" \
	-rd in_def=$(LANE)/final.def -rd top_name=cvl_lane -rd out_gds=$@ > $(LANE)/gds.log 2>&1 || { tail -20 $(LANE)/gds.log; exit 1; }

# The abstract and the views are taken from the routed lane.
$(LANE)/cvl_lane.lef: $(LANE)/final.odb flow/lane/abstract.tcl
	$(LANE_ENV) IN_DB=$< OUT_LEF=$@ \
	$(LAYOUT) flow/lane/abstract.tcl > $(LANE)/abstract.log 2>&1 || { tail -20 $(LANE)/abstract.log; exit 1; }

# Each corner's view is written in a session of its own, from the functional
# constraints without their driving cells, which name the slow library.
$(LANE)/views.sdc: constraints/cvl_lane_func.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# PARASITICS BY CORNER
# The router's extraction is nominal. As in sign-off, the slow corner takes
# its capacitance times 1.12 and the fast corner times 0.88, so that each
# view of the lane has the wires that sign-off gives it at that corner.
RC_SCALE_slow := 1.12
RC_SCALE_typ := 1.00
RC_SCALE_fast := 0.88

$(LANE)/final_%.spef: $(LANE)/final.odb scripts/scale_spef.py
	python3 scripts/scale_spef.py $(RC_SCALE_$*) $(LANE)/final.spef $@

$(LANE)/cvl_lane_%.lib: $(LANE)/final.odb $(LANE)/final_%.spef $(LANE)/views.sdc flow/lane/timing_model.tcl
	LEF_MACROS="$(word 1,$(LEF_SRAMS))" LIBS="$(LIBS_$*)" SDC=$(LANE)/views.sdc \
	CORNER=$* IN_DB=$< IN_SPEF=$(LANE)/final_$*.spef OUT_LIB=$@ \
	$(LAYOUT) flow/lane/timing_model.tcl > $(LANE)/view_$*.log 2>&1 || { tail -20 $(LANE)/view_$*.log; exit 1; }

# TOP
top: place
place: $(TOP)/placed.odb

TOP_ENV = LEF_MACROS="$(LEF_SRAMS) $(LEF_PADS) $(CURDIR)/$(LANE)/cvl_lane.lef" \
  LIBS="$(LIBS_slow) $(CURDIR)/$(LANE)/cvl_lane_slow.lib" \
  SDC=constraints/turkana_cvl_flow.sdc SCAN_ENABLE_NET=u_pad_scan_en/p2c \
  SCAN_GATE_NET=u_pad_test_mode/p2c \
  SCAN_CHAINS="$(foreach n,4 5 6 7,{u_pad_fea_data$(n)/p2c u_pad_hout_data$(n)/c2p 0}) \
  $(foreach n,0 1 2 3,{u_lane$(n)/scan_out u_pad_hout_data$(n)/c2p $$(cut -d' ' -f3 $(LANE)/chains.txt)})" \
  DONT_USE="$(CORE_DONT_USE)"

$(TOP)/floorplan.sum: $(TOP)/synth.v $(LANE)/floorplan.odb $(LANE)/cvl_lane.lef $(LANE)/cvl_lane_slow.lib \
  flow/top/floorplan.tcl flow/top/pad_ring.tcl flow/top/macros.tcl flow/top/pdn.tcl \
  flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call content,$(TOP_ENV))

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(TOP_ENV) NETLIST=$(TOP)/synth.v OUT_DB=$@ OUT_FIGURES=$(TOP)/figures.txt \
	LANE_FIGURES=$(LANE)/figures.txt \
	$(LAYOUT) flow/top/floorplan.tcl > $(TOP)/floorplan.log 2>&1 || { tail -20 $(TOP)/floorplan.log; exit 1; }
	$(call no_unmatched,$(TOP)/floorplan.log)

$(TOP)/place.sum: $(TOP)/floorplan.odb $(LANE)/placed.odb flow/top/place.tcl flow/scan_stitch.tcl \
  flow/spares.tcl flow/report.tcl flow/checks.tcl $(SDC) $(FLOW_COMMON) FORCE
	$(call content,$(TOP_ENV) $(TOP_SPARES))

$(TOP)/placed.odb: $(TOP)/place.sum
	$(TOP_ENV) $(TOP_SPARES) IN_DB=$(TOP)/floorplan.odb OUT_DB=$@ OUT_DEF=$(TOP)/placed.def \
	OUT_NETLIST=$(TOP)/placed.v OUT_CHAINS=$(TOP)/chains.txt OUT_SPARES=$(TOP)/spares.txt \
	$(LAYOUT) flow/top/place.tcl > $(TOP)/place.log 2>&1 || { tail -30 $(TOP)/place.log; exit 1; }
	$(call no_unmatched,$(TOP)/place.log)

# PLACED TIMING
timing: $(foreach mode,func mbist,$(LANE)/timing_$(mode).txt) \
  $(foreach mode,func mbist shift,$(TOP)/timing_$(mode).txt) $(TOP)/capture.txt $(TOP)/forwarded_clock.txt

$(LANE)/timing_%.txt: $(LANE)/placed.odb constraints/cvl_lane_%.sdc flow/timing.tcl
	$(LANE_ENV) SDC=constraints/cvl_lane_$*.sdc IN_DB=$< \
	$(LAYOUT) flow/timing.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }

$(TOP)/timing_%.txt: $(TOP)/placed.odb constraints/turkana_cvl_%.sdc flow/timing.tcl
	$(TOP_ENV) SDC=constraints/turkana_cvl_$*.sdc IN_DB=$< \
	$(LAYOUT) flow/timing.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }

# Shift mode must time capture as well as shift, so every scan flop's D needs
# a timed path there.
$(TOP)/capture.txt: $(TOP)/placed.odb constraints/turkana_cvl_shift.sdc flow/top/capture.tcl
	$(TOP_ENV) SDC=constraints/turkana_cvl_shift.sdc IN_DB=$< \
	$(LAYOUT) flow/top/capture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(TOP)/forwarded_clock.txt: $(TOP)/placed.odb constraints/turkana_cvl_func.sdc flow/top/forwarded_clock.tcl
	$(TOP_ENV) SDC=constraints/turkana_cvl_func.sdc IN_DB=$< \
	$(LAYOUT) flow/top/forwarded_clock.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

# CHIP CLOCK TREE AND ROUTING
# The tree and its repairs read both corners, so that hold is repaired at the
# fast one too.
TOP_CORNERS = $(TOP_ENV) LIBS_FAST="$(LIBS_fast) $(CURDIR)/$(LANE)/cvl_lane_fast.lib" \
  CTS_OPTIONS="$(CTS_OPTIONS)" REPAIR_CONFIG="$(REPAIR_CONFIG)"

$(TOP)/cts.sum: $(TOP)/placed.odb $(LANE)/cvl_lane_fast.lib flow/top/cts.tcl flow/top/corners.tcl \
  $(SDC) $(FLOW_COMMON) FORCE
	$(call content,$(TOP_CORNERS))

$(TOP)/cts.odb: $(TOP)/cts.sum
	$(TOP_CORNERS) IN_DB=$(TOP)/placed.odb OUT_DB=$@ OUT_DEF=$(TOP)/cts.def \
	$(LAYOUT) flow/top/cts.tcl > $(TOP)/cts.log 2>&1 || { tail -30 $(TOP)/cts.log; exit 1; }
	$(call no_unmatched,$(TOP)/cts.log)

$(TOP)/route.sum: $(TOP)/cts.odb flow/top/route.tcl flow/top/corners.tcl $(SDC) $(FLOW_COMMON) FORCE
	$(call content,$(TOP_CORNERS))

$(TOP)/final.odb: $(TOP)/route.sum
	$(TOP_CORNERS) IN_DB=$(TOP)/cts.odb OUT_DB=$@ OUT_DEF=$(TOP)/final.def \
	OUT_NETLIST=$(TOP)/final.v OUT_SPEF=$(TOP)/final.spef OUT_DRC=$(TOP)/route_drc.rpt \
	OUT_CONGESTION=$(TOP)/congestion.rpt $(LAYOUT) flow/top/route.tcl > $(TOP)/route.log 2>&1 || { tail -30 $(TOP)/route.log; exit 1; }
	$(call no_unmatched,$(TOP)/route.log)

# CHIP GDS
# Sign-off reads the lane's typical view as well.
chip: $(TOP)/final.gds $(LANE)/cvl_lane_typ.lib

$(TOP)/merged.gds: $(TOP)/final.odb $(LANE)/final.gds flow/top/gds.py
	klayout -zz -r flow/top/gds.py -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	-rd lef_files="$(LEF_TECH) $(LEF_STDCELL) $(LEF_SRAMS) $(LEF_PADS) $(CURDIR)/$(LANE)/cvl_lane.lef" \
	-rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_LONG).gds \
	$(KIT)/sg13g2_sram/gds/$(SRAM_SHORT).gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
	$(PLATFORM_DIR)/gds/bondpad_70x70.gds $(CURDIR)/$(LANE)/final.gds" \
	-rd in_def=$(TOP)/final.def -rd top_name=turkana_cvl -rd out_gds=$@ > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

# The kit's seal ring cell takes its width along y, so the die's height is
# given as its width.
$(TOP)/sealring.gds: $(TOP)/final.odb
	read width height < <(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000}' $(TOP)/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	-r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	-rd width=$$height -rd height=$$width -rd output=$(CURDIR)/$@ > $(TOP)/sealring.log 2>&1

$(TOP)/final.gds: $(TOP)/merged.gds $(TOP)/sealring.gds flow/top/fill.py
	klayout -zz -r flow/top/fill.py -rd in_gds=$(TOP)/merged.gds -rd seal_gds=$(TOP)/sealring.gds \
	-rd top_name=turkana_cvl -rd out_gds=$@ > $(TOP)/fill.log 2>&1 || { tail -20 $(TOP)/fill.log; exit 1; }

# EQUIVALENCE
# Scan enable is held at 0 and the lane's scan output is taken off. At the top
# test_mode is held at 0 as well, since the host-out pads carry the chain ends
# in test mode.
equivalence: $(BUILD)/eq/lane/report.json $(BUILD)/eq/top/report.json

$(BUILD)/eq/lane/report.json: $(LANE)/placed.odb $(RTL) tools/equivalence.sh
	EQ_DIR=$(@D) EQ_TOP=cvl_lane EQ_RTL="$(RTL)" EQ_LIBS="$(wordlist 1,2,$(LIBS_slow))" \
	EQ_BLACKBOX= EQ_REMOVE_PORTS=scan_out EQ_NETLIST=$(LANE)/placed.v \
	EQ_STAGES=$(LANE)/stages EQ_CLOCKS=clk EQ_CONSTANTS="scan_en: 0" EQ_BUDGET=900 \
	$(EQUIVALENCE) > $(BUILD)/eq_lane.log 2>&1 || { tail -20 $(BUILD)/eq_lane.log; exit 1; }

$(BUILD)/eq/top/report.json: $(TOP)/placed.odb $(RTL) tools/equivalence.sh
	EQ_DIR=$(@D) EQ_TOP=turkana_cvl EQ_RTL="$(RTL)" EQ_LIBS="$(wordlist 1,3,$(LIBS_slow))" \
	EQ_BLACKBOX=cvl_lane EQ_REMOVE_PORTS= EQ_NETLIST=$(TOP)/placed.v \
	EQ_STAGES=$(TOP)/stages EQ_CLOCKS="clk fea_clk feb_clk hin_clk" \
	EQ_CONSTANTS="scan_en: 0, test_mode: 0" EQ_BUDGET=900 \
	$(EQUIVALENCE) > $(BUILD)/eq_top.log 2>&1 || { tail -20 $(BUILD)/eq_top.log; exit 1; }

# SIGN-OFF
early: lane $(TOP)/placed.odb
	$(call mem_gate,$(MEM_early_cvl_lane),early/cvl_lane) signoff run signoff/cvl_lane.toml --early $(LANE)/placed.def
	$(call mem_gate,$(MEM_early_turkana_cvl),early/turkana_cvl) signoff run signoff/turkana_cvl.toml --early $(TOP)/placed.def

floorplan-check: $(LANE)/placed.odb $(TOP)/placed.odb
	$(LANE_ENV) $(SPARE_CHECK_lane) LEVEL=cvl_lane IN_DB=$(LANE)/placed.odb FIGURES=$(LANE)/figures.txt \
	$(LAYOUT) scripts/check_floorplan.tcl
	$(TOP_ENV) $(SPARE_CHECK_top) LEVEL=turkana_cvl IN_DB=$(TOP)/placed.odb FIGURES=$(TOP)/figures.txt \
	LANE_FIGURES=$(LANE)/figures.txt $(LAYOUT) scripts/check_floorplan.tcl

# MEMORY
# make signoff runs jobs side by side, and on a machine of this project's
# kind (15 cores, 47 GiB) their peaks of resident memory can together pass
# what it has. Each job that can take more than a GiB states its peak, and
# scripts/memgate.py holds it until that peak fits in MEM_BUDGET beside the
# peaks of the gated jobs already running, first come first served. The
# ledger is one for the machine, so that sign-off runs, checks and CI in
# other checkouts share the budget. Each gated job's measured peak is added
# to build/memory/peaks.txt, marked OVER if it passed the stated one.
# The peaks below are those of each job's whole process tree in make signoff
# of a clean checkout (run record "make signoff", memory), with about 10% on
# top. Jobs left ungated took under 1.3 GiB each; at most CHECK_JOBS of them
# run at once, inside the 7 GiB that the budget leaves to them and the system.
MEM_BUDGET ?= 40
MEM_LEDGER ?= /tmp/turkana_cvl_memory
MEM_signoff_cvl_lane := 6
MEM_signoff_turkana_cvl := 20
MEM_antenna_cvl_lane := 3
MEM_antenna_chip := 8
MEM_masks_chip := 14
# Early sign-off runs, which CI makes one at a time (peaks from CI of a clean
# checkout on an idle machine).
MEM_early_cvl_lane := 1.5
MEM_early_turkana_cvl := 3
# $(call mem_gate,GIB,NAME) goes before a command, after its variables.
mem_gate = python3 scripts/memgate.py --budget $(MEM_BUDGET) --ledger $(MEM_LEDGER) \
  --record build/memory/peaks.txt --name $(2) --peak $(1) --

.PHONY: mem-settings
mem-settings:
	@echo "budget $(MEM_BUDGET)"
	@echo "ledger $(MEM_LEDGER)"

# The lane is signed off first and the chip after it, and the layout checks
# run alongside, three at a time. The chip run reads the lane's results from
# build/signoff/cvl_lane (its power and the levels check). The target fails
# if any run or check did. Note that make -n signoff starts the sign-off runs
# too, because the recipe calls make.
CHECK_JOBS ?= 3
SIGNOFF_RUNS := cvl_lane turkana_cvl
# Sets the shell's peak to the stated peak of the sign-off run named in run.
run_peak = case $$run in $(foreach run,$(SIGNOFF_RUNS),$(run)$(rparen) peak=$(MEM_signoff_$(run));;) esac
rparen := )

signoff: lane chip
	mkdir -p build/signoff build/memory
	rm -f build/memory/peaks.txt
	status=0; \
	{ runs=0; \
	  for run in $(SIGNOFF_RUNS); do \
	    $(run_peak); \
	    $(call mem_gate,$$peak,signoff/$$run) \
	    signoff run signoff/$$run.toml --out build/signoff/$$run > build/signoff/$$run.log 2>&1 || runs=1; \
	  done; \
	  exit $$runs; } & runs=$$!; \
	$(MAKE) -k -j$(CHECK_JOBS) $(LAYOUT_CHECKS) || status=1; \
	wait $$runs || status=1; \
	tail -n 3 $(foreach run,$(SIGNOFF_RUNS),build/signoff/$(run).log); \
	cat build/memory/peaks.txt; \
	exit $$status

# RELEASE
release-signoff: lane chip
	mkdir -p build/signoff
	status=0; \
	for run in $(SIGNOFF_RUNS); do \
	  $(run_peak); \
	  $(call mem_gate,$$peak,release/$$run) \
	  signoff run signoff/$$run.toml --release --out build/signoff/release_$$run \
	    > build/signoff/release_$$run.log 2>&1 || status=1; \
	done; \
	tail -n 3 $(foreach run,$(SIGNOFF_RUNS),build/signoff/release_$(run).log); \
	exit $$status

# PICTURES
pictures: runs/cvl_lane_placed.png runs/cvl_lane_routed.png runs/turkana_cvl_placed.png

runs/cvl_lane_placed.png: $(LANE)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_MACROS="$(word 1,$(LEF_SRAMS))" IN_DEF=$(LANE)/placed.def \
	OUT_PNG=$@ RESOLUTION=0.6 openroad -exit -no_init flow/picture.tcl > $(LANE)/picture.log 2>&1

runs/cvl_lane_routed.png: $(LANE)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_MACROS="$(word 1,$(LEF_SRAMS))" IN_DEF=$(LANE)/final.def \
	OUT_PNG=$@ RESOLUTION=0.6 openroad -exit -no_init flow/picture.tcl > $(LANE)/picture_routed.log 2>&1

runs/turkana_cvl_placed.png: $(TOP)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_MACROS="$(LEF_SRAMS) $(LEF_PADS) $(CURDIR)/$(LANE)/cvl_lane.lef" \
	IN_DEF=$(TOP)/placed.def OUT_PNG=$@ RESOLUTION=2.2 \
	openroad -exit -no_init flow/picture.tcl > $(TOP)/picture.log 2>&1

# The routed chip is drawn with its signal wires and without the grid above
# them.
pictures: runs/turkana_cvl_routed.png

runs/turkana_cvl_routed.png: $(TOP)/final.odb flow/top/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen LEF_MACROS="$(LEF_SRAMS) $(LEF_PADS) $(CURDIR)/$(LANE)/cvl_lane.lef" \
	IN_DEF=$(TOP)/final.def OUT_PNG=$@ RESOLUTION=2.2 \
	openroad -exit -no_init flow/top/picture_routed.tcl > $(TOP)/picture_routed.log 2>&1

# PROJECT CHECKS
# Each check adds its target to LAYOUT_CHECKS.
LAYOUT_CHECKS :=

# CHIP LAYOUT UNDER CHECK
# The checks judge the routed chip in CHIP_LAYOUT, the flow's unless it is
# set, and write their results under a folder named after it.
CHIP_LAYOUT ?= $(TOP)
CHIP_RUN := $(notdir $(abspath $(CHIP_LAYOUT)))

# Each check of the final layout keeps its rules in a make file of its own.
# The simulator's file lists come first, since the checks' rules name them.
include tools/netsim.mk
include $(sort $(wildcard mk/*.mk))
include $(filter-out tools/tools.mk tools/reset_x.mk tools/netsim.mk,$(sort $(wildcard tools/*.mk)))

# SCRATCH SESSIONS
# Runs a script of one's own on a level's databases with the flow's settings,
# e.g. make top-script SCRIPT=x.tcl IN_DB=build/flow/top/final.odb
.PHONY: lane-script top-script
lane-script:
	$(LANE_CORNERS) $(LAYOUT) $(SCRIPT)

top-script:
	$(TOP_CORNERS) $(LAYOUT) $(SCRIPT)

# CI
ci:
	bash .ci/run

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
