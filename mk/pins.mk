# PIN TIMING REPORT
# Every interface pin of the chip, timed in one session per mode and corner
# on the routed DEF with sign-off's own extraction, so it runs after the
# chip's sign-off run. It gives the integration notes their clock-to-out and
# settle figures, which sign-off does not print.
.PHONY: pin-timing

PINS := build/pins/$(CHIP_RUN)
PIN_CORNERS := slow typ fast
PIN_MODES := func shift mbist
PIN_SPEF_slow := slow_1p08V_125C
PIN_SPEF_typ := typ_1p20V_25C
PIN_SPEF_fast := fast_1p32V_m40C
PIN_SIGNOFF ?= build/signoff/turkana_cvl

pin-timing: $(foreach mode,$(PIN_MODES),$(foreach corner,$(PIN_CORNERS),$(PINS)/$(mode)_$(corner).txt))

$(PINS)/%.txt: $(CHIP_LAYOUT)/final.def scripts/pin_timing.tcl $(SDC) $(PIN_SIGNOFF)/report.json
	mkdir -p $(@D)
	LEF_MACROS="$(LEF_SRAMS) $(LEF_PADS) $(CURDIR)/$(LANE)/cvl_lane.lef" \
	LIBS="$(LIBS_$(call flat_corner,$*)) $(CURDIR)/$(LANE)/cvl_lane_$(call flat_corner,$*).lib" \
	MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) SDC=constraints/turkana_cvl_$(call flat_mode,$*).sdc \
	SPEF=$(PIN_SIGNOFF)/parasitics/$(PIN_SPEF_$(call flat_corner,$*)).spef IN_DEF=$(CHIP_LAYOUT)/final.def \
	$(LAYOUT) scripts/pin_timing.tcl > $@.log 2>&1 || { grep FAIL $@.log || tail -20 $@.log; exit 1; }
	mv $@.log $@
