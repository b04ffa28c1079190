# ECO 2 REGISTER UNIT BENCH
# FAIL_RUN's hold at 255 needs hundreds of fits, so it is shown by a bench of
# the patched register block alone rather than by the chip bench.
.PHONY: eco-unit
LAYOUT_CHECKS += eco-unit

eco-unit: $(ECO_SRC)/applied
	sh $(ECO_SRC)/tests/unit/control/run_fail_run.sh > build/eco2/unit.log 2>&1 || { tail -20 build/eco2/unit.log; exit 1; }
	tail -1 build/eco2/unit.log
