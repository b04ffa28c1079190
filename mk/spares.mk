# SPARE REMAP
# ECO 1's patch is synthesized again from spare types alone: the chip's RTL
# (with ECO 1) and release 1.1's RTL (rtl/ with eco/rtl.patch taken back) are
# both synthesized with every combinational cell outside the mix and the tie
# cells in the dont-use list, and the cones of ECO 1's registers are taken
# from the pair as the ECO stage took them.
SPARE_MIX ?= sg13g2_sdfrbpq_1 2 sg13g2_inv_1 5 sg13g2_nand2_1 3 sg13g2_nor2_1 2 sg13g2_a22oi_1 3 \
  sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1
SPARES := build/spares
SPARE_REMAP_REGISTERS := u_tracker.avg_pairs* u_tracker.fit_pairs* u_host_tx.frame[[][3-7]]*
SPARE_BASE_RTL = $(addprefix $(SPARES)/release1.1/,$(RTL))

.PHONY: spare-remap
spare-remap: $(SPARES)/remap/counts.txt

$(SPARES)/dont_use.sum: scripts/spare_remap.py $(word 1,$(LIBS_slow)) FORCE
	$(call content,$(SPARE_MIX) $(DONT_USE))

$(SPARES)/dont_use.txt: $(SPARES)/dont_use.sum
	python3 scripts/spare_remap.py dont-use --liberty $(word 1,$(LIBS_slow)) --mix "$(SPARE_MIX)" > $@

$(SPARES)/release1.1/applied: $(RTL) eco/rtl.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -d $(@D) -p1 -R -s --no-backup-if-mismatch < eco/rtl.patch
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
# Islands, spread and the fit of the remapped patch near ECO 1's cones, per
# level, from a placed DEF: the level's own placement by default. Until the
# first placement with spares exists, release 1.2's placed DEFs can be given.
SPARE_PITCH_top ?= 250
SPARE_PITCH_lane ?= 200
SPARE_KEEPOUT_top ?= 20
SPARE_KEEPOUT_lane ?= 6
SPARE_ORIGIN_top ?= 1175.04,370.44
SPARE_REGIONS_top ?= 1060,1315,1625,1805 1455,780,1625,1315
SPARE_SKIPS_top ?= 1614.4,0,2815.2,2506.14 1160,1150,1280,2135.7
SPARE_SPINE ?= 1175.04,370.44,1624.32,2135.7
SPARE_NEAR ?= 200
SPARE_CELLS_top ?= 31049
SPARE_CELLS_lane ?= 3555
SPARE_DEF_top ?= $(TOP)/placed.def
SPARE_DEF_lane ?= $(LANE)/placed.def
SPARE_LANE_LEF ?= $(LANE)/cvl_lane.lef
SPARE_LEFS_top = $(LEF_SRAMS) $(SPARE_LANE_LEF)

.PHONY: spare-plan spare-cones
spare-plan: $(SPARES)/plan_top.txt $(SPARES)/plan_lane.txt

$(SPARES)/plan.sum: scripts/spare_fit.py eco/eco1_cones.txt $(SPARES)/remap/patch.tcl \
  $(SPARE_DEF_top) $(SPARE_DEF_lane) $(SPARE_LANE_LEF) FORCE
	$(call content,$(SPARE_MIX) $(SPARE_PITCH_top) $(SPARE_PITCH_lane) $(SPARE_KEEPOUT_top) \
	$(SPARE_KEEPOUT_lane) $(SPARE_ORIGIN_top) $(SPARE_REGIONS_top) $(SPARE_SKIPS_top) $(SPARE_SPINE) \
	$(SPARE_NEAR) $(SPARE_CELLS_top) $(SPARE_CELLS_lane))

# The top's islands must take the remapped patch near its cones.
$(SPARES)/plan_top.txt: $(SPARES)/plan.sum
	python3 scripts/spare_fit.py plan --level top --def $(SPARE_DEF_top) \
	$(foreach lef,$(SPARE_LEFS_top),--lef $(lef)) --pitch $(SPARE_PITCH_top) --keepout $(SPARE_KEEPOUT_top) \
	--origin $(SPARE_ORIGIN_top) $(foreach box,$(SPARE_REGIONS_top),--region $(box)) \
	$(foreach box,$(SPARE_SKIPS_top),--skip $(box)) --area $(SPARE_SPINE) --mix "$(SPARE_MIX)" \
	--cells $(SPARE_CELLS_top) --cones eco/eco1_cones.txt --patch $(SPARES)/remap/patch.tcl \
	--near $(SPARE_NEAR) --islands-out $(SPARES)/islands_top.txt --out $@.new
	mv $@.new $@

$(SPARES)/plan_lane.txt: $(SPARES)/plan.sum
	python3 scripts/spare_fit.py plan --level lane --def $(SPARE_DEF_lane) --lef $(word 1,$(LEF_SRAMS)) \
	--pitch $(SPARE_PITCH_lane) --keepout $(SPARE_KEEPOUT_lane) --mix "$(SPARE_MIX)" \
	--cells $(SPARE_CELLS_lane) --islands-out $(SPARES)/islands_lane.txt --out $@.new
	mv $@.new $@

# ECO 1's placed patch by the registers that each cell feeds, from release
# 1.2's build (make eco at the release); the table is committed, since the
# ECO's stage no longer builds from today's RTL.
SPARE_ECO1_BUILD ?= $(BUILD)

spare-cones:
	mkdir -p $(SPARES)/eco1
	cp $(SPARE_ECO1_BUILD)/eco1/added.txt $(SPARE_ECO1_BUILD)/eco1/patch.tcl $(SPARES)/eco1/
	cp $(SPARE_ECO1_BUILD)/top/placed.def $(SPARES)/eco1/release_placed.def
	python3 scripts/spare_fit.py cones --added $(SPARES)/eco1/added.txt --patch $(SPARES)/eco1/patch.tcl \
	--release-def $(SPARES)/eco1/release_placed.def --out eco/eco1_cones.txt
