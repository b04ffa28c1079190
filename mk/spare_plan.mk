# SPARE REMAP
# ECO 1's patch is synthesized again from spare types alone: the chip's RTL
# (with ECO 1) and release 1.1's RTL (from its commit) are both synthesized
# with every combinational cell outside the mix and the tie cells in the
# dont-use list, and the cones of ECO 1's registers are taken from the pair as
# the ECO stage took them. The release's RTL comes from git, so this needs the
# project's history.
SPARE_RELEASE := a46b5dd
SPARE_REMAP_REGISTERS := u_tracker.avg_pairs* u_tracker.fit_pairs* u_host_tx.frame[[][3-7]]*
SPARE_BASE_RTL = $(addprefix $(SPARES)/release1.1/,$(RTL))

.PHONY: spare-remap
spare-remap: $(SPARES)/remap/counts.txt

$(SPARES)/dont_use.sum: scripts/spare_remap.py $(word 1,$(LIBS_slow)) FORCE
	$(call content,$(SPARE_MIX) $(DONT_USE))

$(SPARES)/dont_use.txt: $(SPARES)/dont_use.sum
	python3 scripts/spare_remap.py dont-use --liberty $(word 1,$(LIBS_slow)) --mix "$(SPARE_MIX)" > $@

$(SPARES)/release1.1/applied:
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(SPARE_RELEASE) rtl | tar -x -C $(@D)
	touch $@

# remap: the chip's RTL; base: release 1.1's
define spare_synthesis
$(SPARES)/$(1)/synth.v: $(2) $(SPARES)/dont_use.txt $(SDC) tools/synth.tcl $(FLOW_COMMON)
	mkdir -p $$(@D)
	SYNTH_TOP=turkana_cvl SYNTH_BLACKBOX=cvl_lane SYNTH_SOURCES="$(3)" \
	SYNTH_SDC=constraints/turkana_cvl_flow.sdc SYNTH_OUT=$$(@D) \
	SYNTH_DONT_USE="$(DONT_USE) $$$$(cat $(SPARES)/dont_use.txt)" LIB_STDCELL_SLOW=$(word 1,$(LIBS_slow)) \
	LIB_MACROS_SLOW="$(wordlist 2,4,$(LIBS_slow))" \
	$(SYNTHESIZE) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
endef
$(eval $(call spare_synthesis,remap,$(RTL),$(RTL)))
$(eval $(call spare_synthesis,base,$(SPARES)/release1.1/applied,$(SPARE_BASE_RTL)))

$(SPARES)/remap/patch.tcl: $(SPARES)/remap/synth.v $(SPARES)/base/synth.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --netlist $(SPARES)/remap/synth.v --base $(SPARES)/base/synth.v \
	--liberty $(word 1,$(LIBS_slow)) $(foreach register,$(SPARE_REMAP_REGISTERS),--register '$(register)') --out $@

$(SPARES)/remap/counts.txt: $(SPARES)/remap/patch.tcl scripts/spare_remap.py $(SPARES)/dont_use.sum
	python3 scripts/spare_remap.py count --patch $< --mix "$(SPARE_MIX)" --out $@

# SPARE PLAN
# make spare-plan predicts each level's islands from the settings by the
# placement's own rule, over the rows, macros and control cells of a placed
# DEF; make spare-placed measures the islands that a placement made. Both give
# the spread, and at the top the fit of the remapped patch into the islands
# within SPARE_NEAR of ECO 1's cones, which fails when a type runs short.
spare_setting = $(patsubst $(1)=%,%,$(filter $(1)=%,$(2)))
SPARE_NEAR := 200
SPARE_SPINE := 1175.04,370.44,1624.32,2135.7
SPARE_CELLS_top := 31049
SPARE_CELLS_lane := 3555
SPARE_CONES := runs/spares_eco1_cones.txt
SPARE_DEF_top ?= $(TOP)/placed.def
SPARE_DEF_lane ?= $(LANE)/placed.def
SPARE_LANE_LEF ?= $(LANE)/cvl_lane.lef
SPARE_LEFS_top = $(LEF_STDCELL) $(LEF_SRAMS) $(SPARE_LANE_LEF)
SPARE_LEFS_lane = $(LEF_STDCELL) $(word 1,$(LEF_SRAMS))

SPARE_RULE_top = --pitch $(SPARE_PITCH_top) --keepout $(call spare_setting,SPARE_KEEPOUT,$(TOP_SPARES)) \
  --channel $(call spare_setting,SPARE_CHANNEL,$(TOP_SPARES)) $(foreach glob,$(SPARE_DENSE_top),--dense "$(glob)") \
  --dense-cells $(call spare_setting,SPARE_DENSE_CELLS,$(TOP_SPARES))
SPARE_RULE_lane = --pitch $(SPARE_PITCH_lane) --keepout $(call spare_setting,SPARE_KEEPOUT,$(LANE_SPARES)) \
  --channel $(call spare_setting,SPARE_CHANNEL,$(LANE_SPARES))
SPARE_LEVEL_top = --area $(SPARE_SPINE) --cones $(SPARE_CONES) --patch $(SPARES)/remap/patch.tcl --near $(SPARE_NEAR)
SPARE_LEVEL_lane =

.PHONY: spare-plan spare-placed spare-cones
spare-plan: $(SPARES)/plan_top.txt $(SPARES)/plan_lane.txt
spare-placed: $(SPARES)/placed_top.txt $(SPARES)/placed_lane.txt

define spare_plan
$(SPARES)/plan_$(1).sum: scripts/spare_fit.py $(SPARE_CONES) $(SPARES)/remap/patch.tcl $(SPARE_DEF_$(1)) \
  $(SPARE_LEFS_$(1)) FORCE
	$$(call content,$(SPARE_MIX) $(SPARE_RULE_$(1)) $(SPARE_LEVEL_$(1)) $(SPARE_CELLS_$(1)))

$(SPARES)/plan_$(1).txt: $(SPARES)/plan_$(1).sum
	python3 scripts/spare_fit.py plan --level $(1) --def $(SPARE_DEF_$(1)) $(foreach lef,$(SPARE_LEFS_$(1)),--lef $(lef)) \
	$(SPARE_RULE_$(1)) $(SPARE_LEVEL_$(1)) --mix "$(SPARE_MIX)" --cells $(SPARE_CELLS_$(1)) \
	--islands-out $(SPARES)/islands_$(1).txt --out $$@.new
	mv $$@.new $$@

$(SPARES)/placed_$(1).txt: $(BUILD)/$(1)/placed.odb scripts/spare_fit.py $(SPARE_CONES) \
  $(SPARES)/remap/patch.tcl
	python3 scripts/spare_fit.py plan --level $(1) --def $(BUILD)/$(1)/placed.def \
	$(foreach lef,$(SPARE_LEFS_$(1)),--lef $(lef)) --spares $(BUILD)/$(1)/spares.txt $(SPARE_LEVEL_$(1)) \
	--mix "$(SPARE_MIX)" --cells $(SPARE_CELLS_$(1)) --out $$@.new
	mv $$@.new $$@
endef
$(foreach level,top lane,$(eval $(call spare_plan,$(level))))

# ECO 1's placed patch by the registers that each cell feeds, from release
# 1.2's build (make eco at the release). The table is committed, since the
# flow no longer has the ECO's stage.
SPARE_ECO1_BUILD ?= $(BUILD)

spare-cones:
	mkdir -p $(SPARES)/eco1
	cp $(SPARE_ECO1_BUILD)/eco1/added.txt $(SPARE_ECO1_BUILD)/eco1/patch.tcl $(SPARE_ECO1_BUILD)/eco1/final.def \
	$(SPARES)/eco1/
	python3 scripts/spare_fit.py cones --added $(SPARES)/eco1/added.txt --patch $(SPARES)/eco1/patch.tcl \
	--release-def $(SPARES)/eco1/final.def --out $(SPARE_CONES)

# PICTURES OF THE ISLANDS
.PHONY: spare-pictures
spare-pictures: runs/turkana_cvl_spares.png runs/cvl_lane_spares.png

runs/turkana_cvl_spares.png: $(TOP)/final.odb scripts/spare_map.py
	python3 scripts/spare_map.py --def $(TOP)/final.def --lef $(LEF_STDCELL) $(LEF_SRAMS) $(LEF_PADS) \
	$(LANE)/cvl_lane.lef --width 900 --out $@

runs/cvl_lane_spares.png: $(LANE)/final.odb scripts/spare_map.py
	python3 scripts/spare_map.py --def $(LANE)/final.def --lef $(LEF_STDCELL) $(word 1,$(LEF_SRAMS)) \
	--width 900 --out $@
