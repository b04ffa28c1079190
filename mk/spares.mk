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
