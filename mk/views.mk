# HAND-OFF VIEWS
# GDS, netlists, parasitics, constraints, abstracts and timing models of both
# levels, taken from the routed databases that sign-off judges.
.PHONY: views

# CHIP
VIEWS_LAYOUT := $(TOP)
VIEWS_TITLE := turkana_cvl release 3.0
VIEWS := build/views
VIEWS_LEVELS := turkana_cvl cvl_lane
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift mbist

# FLOW FILES
# A flow file that exists is named by its full path, which no rule of the flow
# matches, so the views never start a flow stage. The flow's stages hash the
# Makefile and the constraints, and would rebuild the layout after an edit of
# either. A missing file is made by the flow.
views_flow = $(if $(wildcard $(1)),$(CURDIR)/$(1),$(2))

VIEWS_TOP_DB := $(call views_flow,$(VIEWS_LAYOUT)/final.odb,$(VIEWS_LAYOUT)/final.odb)
VIEWS_TOP_DEF := $(call views_flow,$(VIEWS_LAYOUT)/final.def,$(VIEWS_LAYOUT)/final.odb)
VIEWS_TOP_SPEF := $(call views_flow,$(VIEWS_LAYOUT)/final.spef,$(VIEWS_LAYOUT)/final.odb)
VIEWS_TOP_GDS := $(call views_flow,$(VIEWS_LAYOUT)/final.gds,$(VIEWS_LAYOUT)/final.gds)
VIEWS_TOP_LOG := $(call views_flow,$(VIEWS_LAYOUT)/route.log,$(VIEWS_LAYOUT)/final.odb)
VIEWS_LANE_DB := $(call views_flow,$(LANE)/final.odb,$(LANE)/final.odb)
VIEWS_LANE_DEF := $(call views_flow,$(LANE)/final.def,$(LANE)/final.odb)
VIEWS_LANE_SPEF := $(call views_flow,$(LANE)/final.spef,$(LANE)/final.odb)
VIEWS_LANE_GDS := $(call views_flow,$(LANE)/final.gds,$(LANE)/final.gds)
VIEWS_LANE_LOG := $(call views_flow,$(LANE)/route.log,$(LANE)/final.odb)
VIEWS_LANE_LEF := $(call views_flow,$(LANE)/cvl_lane.lef,$(LANE)/cvl_lane.lef)

# The lane's Liberty views are named by one folder, in full once all three
# exist.
VIEWS_LANE_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(LANE)/cvl_lane_$(corner).lib)
VIEWS_LANE_LIB_DIR := $(if $(filter $(words $(VIEWS_LANE_LIBS)),$(words $(wildcard $(VIEWS_LANE_LIBS)))),$(CURDIR)/$(LANE),$(LANE))

# The chip reads the lane by its abstract and by its Liberty at each corner.
VIEWS_TOP_MACROS = $(LEF_SRAMS) $(LEF_PADS) $(VIEWS_LANE_LEF)
VIEWS_LANE_MACROS = $(word 1,$(LEF_SRAMS))
views_top_libs = $(LIBS_$(1)) $(VIEWS_LANE_LIB_DIR)/cvl_lane_$(1).lib

# CHAIN ORDER SCRIPT
VIEWS_CHAIN_SCRIPT := scripts/chain_order.tcl
VIEWS_CHAIN_ORDER := $(VIEWS)/scan/chain_order.txt

VIEWS_SPARES := $(VIEWS)/spares/spare_cells.txt

VIEWS_FILES := \
  $(foreach level,$(VIEWS_LEVELS),$(VIEWS)/gds/$(level).gds \
    $(VIEWS)/verilog/$(level).v $(VIEWS)/verilog/$(level)_pg.v $(VIEWS)/lef/$(level).lef \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/spef/$(level)_$(corner).spef $(VIEWS)/lib/$(level)_$(corner).lib) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS)/sdc/$(level)_$(mode).sdc)) \
  $(VIEWS_CHAIN_ORDER) $(VIEWS_SPARES)

views: $(VIEWS)/manifest.txt

# Each session keeps its log, and a failed one shows the log's tail.
define views_run
	@mkdir -p $(@D) $(VIEWS)/log
	$(1) $(LAYOUT) $(2) > $(VIEWS)/log/$(3).log 2>&1 || { tail -20 $(VIEWS)/log/$(3).log; exit 1; }
endef

# GDS
# The chip's GDS holds the merged lanes, the seal ring and the fill.
$(VIEWS)/gds/turkana_cvl.gds: $(VIEWS_TOP_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/gds/cvl_lane.gds: $(VIEWS_LANE_GDS)
	mkdir -p $(@D)
	cp $< $@

# NETLISTS
$(VIEWS)/verilog/turkana_cvl.v $(VIEWS)/verilog/turkana_cvl_pg.v &: $(VIEWS_TOP_DB) scripts/views/netlist.tcl
	$(call views_run,LEF_MACROS="$(VIEWS_TOP_MACROS)" LIBS="$(call views_top_libs,slow)" IN_DB=$(VIEWS_TOP_DB) \
	OUT_NETLIST=$(@D)/turkana_cvl.v OUT_PG_NETLIST=$(@D)/turkana_cvl_pg.v,scripts/views/netlist.tcl,netlist_turkana_cvl)

$(VIEWS)/verilog/cvl_lane.v $(VIEWS)/verilog/cvl_lane_pg.v &: $(VIEWS_LANE_DB) scripts/views/netlist.tcl
	$(call views_run,LEF_MACROS="$(VIEWS_LANE_MACROS)" LIBS="$(LIBS_slow)" IN_DB=$(VIEWS_LANE_DB) \
	OUT_NETLIST=$(@D)/cvl_lane.v OUT_PG_NETLIST=$(@D)/cvl_lane_pg.v,scripts/views/netlist.tcl,netlist_cvl_lane)

# PARASITICS
# The database is extracted again with the flow's rules, and must give the
# flow's own extraction net by net. The other corners scale it as sign-off
# and the flat timing do.
$(VIEWS)/spef/turkana_cvl_typ.spef: $(VIEWS_TOP_DB) $(VIEWS_TOP_SPEF) scripts/views/extract.tcl \
  scripts/views/compare_spef.py
	$(call views_run,LEF_MACROS="$(VIEWS_TOP_MACROS)" LIBS="$(call views_top_libs,slow)" IN_DB=$(VIEWS_TOP_DB) \
	OUT_SPEF=$@.new,scripts/views/extract.tcl,extract_turkana_cvl)
	python3 scripts/views/compare_spef.py $@.new $(VIEWS_TOP_SPEF)
	mv $@.new $@

$(VIEWS)/spef/cvl_lane_typ.spef: $(VIEWS_LANE_DB) $(VIEWS_LANE_SPEF) scripts/views/extract.tcl \
  scripts/views/compare_spef.py
	$(call views_run,LEF_MACROS="$(VIEWS_LANE_MACROS)" LIBS="$(LIBS_slow)" IN_DB=$(VIEWS_LANE_DB) \
	OUT_SPEF=$@.new,scripts/views/extract.tcl,extract_cvl_lane)
	python3 scripts/views/compare_spef.py $@.new $(VIEWS_LANE_SPEF)
	mv $@.new $@

$(VIEWS)/spef/%_slow.spef: $(VIEWS)/spef/%_typ.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $(RC_SCALE_slow) $< $@

$(VIEWS)/spef/%_fast.spef: $(VIEWS)/spef/%_typ.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $(RC_SCALE_fast) $< $@

# CONSTRAINTS
# Each mode is read at the three corners at once, with each corner's
# extraction, and written out as plain SDC.
VIEWS_SDC_SCRIPTS := scripts/views/sdc.tcl scripts/views/corners.tcl scripts/views/plain_sdc.py $(SDC)

$(VIEWS)/sdc/turkana_cvl_%.sdc: $(VIEWS_TOP_DB) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/spef/turkana_cvl_$(corner).spef \
  $(VIEWS_LANE_LIB_DIR)/cvl_lane_$(corner).lib) constraints/turkana_cvl_%.sdc $(VIEWS_SDC_SCRIPTS)
	$(call views_run,LEF_MACROS="$(VIEWS_TOP_MACROS)" \
	$(foreach corner,$(VIEWS_CORNERS),LIBS_$(corner)="$(call views_top_libs,$(corner))" \
	SPEF_$(corner)=$(VIEWS)/spef/turkana_cvl_$(corner).spef) IN_DB=$(VIEWS_TOP_DB) \
	SDC=constraints/turkana_cvl_$*.sdc OUT_SDC=$@.raw,scripts/views/sdc.tcl,sdc_turkana_cvl_$*)
	python3 scripts/views/plain_sdc.py $@.raw $@
	rm $@.raw

$(VIEWS)/sdc/cvl_lane_%.sdc: $(VIEWS_LANE_DB) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/spef/cvl_lane_$(corner).spef) \
  constraints/cvl_lane_%.sdc $(VIEWS_SDC_SCRIPTS)
	$(call views_run,LEF_MACROS="$(VIEWS_LANE_MACROS)" \
	$(foreach corner,$(VIEWS_CORNERS),LIBS_$(corner)="$(LIBS_$(corner))" \
	SPEF_$(corner)=$(VIEWS)/spef/cvl_lane_$(corner).spef) IN_DB=$(VIEWS_LANE_DB) \
	SDC=constraints/cvl_lane_$*.sdc OUT_SDC=$@.raw,scripts/views/sdc.tcl,sdc_cvl_lane_$*)
	python3 scripts/views/plain_sdc.py $@.raw $@
	rm $@.raw

# ABSTRACTS
# The lane's abstract is the one that the chip was built and signed off
# with. The chip's abstract serves package work, so every bond pad must be a
# pin of it.
VIEWS_BOND_PADS := 72

$(VIEWS)/lef/cvl_lane.lef: $(VIEWS_LANE_LEF)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/lef/turkana_cvl.lef: $(VIEWS_TOP_DB) $(VIEWS_TOP_DEF) scripts/views/abstract.tcl scripts/views/bond_pads.py
	$(call views_run,LEF_MACROS="$(VIEWS_TOP_MACROS)" LIBS="$(call views_top_libs,slow)" IN_DB=$(VIEWS_TOP_DB) \
	OUT_LEF=$@.new,scripts/views/abstract.tcl,abstract_turkana_cvl)
	python3 scripts/views/bond_pads.py $@.new $(VIEWS_TOP_DEF) $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(VIEWS_BOND_PADS)
	mv $@.new $@

# TIMING MODELS
# The lane's models are the flow's, which the chip was signed off with. The
# chip's model is written in functional mode, one corner a session, with the
# lanes by their Liberty.
$(VIEWS)/lib/cvl_lane_%.lib: $(VIEWS_LANE_LIB_DIR)/cvl_lane_%.lib
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/lib/turkana_cvl_%.lib: $(VIEWS_TOP_DB) $(VIEWS)/spef/turkana_cvl_%.spef $(VIEWS_LANE_LIB_DIR)/cvl_lane_%.lib \
  constraints/turkana_cvl_func.sdc scripts/views/timing_model.tcl
	$(call views_run,LEF_MACROS="$(VIEWS_TOP_MACROS)" LIBS="$(call views_top_libs,$*)" IN_DB=$(VIEWS_TOP_DB) \
	IN_SPEF=$(VIEWS)/spef/turkana_cvl_$*.spef SDC=constraints/turkana_cvl_func.sdc \
	CORNER=$* OUT_LIB=$@,scripts/views/timing_model.tcl,timing_model_$*)

# SCAN CHAIN ORDER
# Every flop of every chain in shift order, through the lanes, written from
# the two netlist views with the settings of the netlist simulations. The
# views fail while the script is missing.
$(VIEWS_CHAIN_ORDER): $(VIEWS)/verilog/turkana_cvl.v $(VIEWS)/verilog/cvl_lane.v $(VIEWS_CHAIN_SCRIPT)
	$(call views_run,$(CHAIN_ORDER_ENV) NETLISTS="$(VIEWS)/verilog/cvl_lane.v $(VIEWS)/verilog/turkana_cvl.v" \
	OUT_FILE=$@,$(VIEWS_CHAIN_SCRIPT),chain_order)

# SPARE CELLS
# Every spare cell and tie cell of the spares at both levels, with its type,
# place and island, from the routed databases. Each level is read in a
# session of its own, and the two parts are joined.
$(VIEWS)/log/spare_cells_turkana_cvl.txt: $(VIEWS_TOP_DB) scripts/views/spare_cells.tcl scripts/spares.tcl
	$(call views_run,LEF_MACROS="$(VIEWS_TOP_MACROS)" LIBS="$(call views_top_libs,slow)" IN_DB=$(VIEWS_TOP_DB) \
	LEVEL=turkana_cvl OUT_FILE=$@,scripts/views/spare_cells.tcl,spares_turkana_cvl)

$(VIEWS)/log/spare_cells_cvl_lane.txt: $(VIEWS_LANE_DB) scripts/views/spare_cells.tcl scripts/spares.tcl
	$(call views_run,LEF_MACROS="$(VIEWS_LANE_MACROS)" LIBS="$(LIBS_slow)" IN_DB=$(VIEWS_LANE_DB) \
	LEVEL=cvl_lane OUT_FILE=$@,scripts/views/spare_cells.tcl,spares_cvl_lane)

$(VIEWS_SPARES): $(VIEWS)/log/spare_cells_turkana_cvl.txt $(VIEWS)/log/spare_cells_cvl_lane.txt
	mkdir -p $(@D)
	{ echo "# Generated by scripts/views/spare_cells.tcl with make views."; \
	  echo "# instance type x_um y_um orientation level island state"; \
	  echo "# state: free, tie, or the change that used the spare"; \
	  echo "# x and y give the lower-left corner of the placed cell, as in DEF, in its level's coordinates."; \
	  cat $^; } > $@.new
	mv $@.new $@

# MANIFEST
# Each view with its size and checksum, the commit and the state of the
# tree, and the databases, GDS and route logs that the views come from.
VIEWS_SOURCES := turkana_cvl $(VIEWS_TOP_DB) $(VIEWS_TOP_DEF) $(VIEWS_TOP_GDS) $(VIEWS_TOP_LOG) \
  cvl_lane $(VIEWS_LANE_DB) $(VIEWS_LANE_DEF) $(VIEWS_LANE_GDS) $(VIEWS_LANE_LOG)

# The chip's name and release follow the first line.
$(VIEWS)/manifest.txt: $(VIEWS_FILES) $(filter-out $(VIEWS_LEVELS),$(VIEWS_SOURCES)) scripts/views/manifest.py
	python3 scripts/views/manifest.py --views $(VIEWS) --sources $(VIEWS_SOURCES) --files $(VIEWS_FILES) \
	| sed '1a chip $(VIEWS_TITLE)' > $@.new
	mv $@.new $@
