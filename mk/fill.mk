# FILL DENSITY REPORT
# Sign-off judges density with the kit's deck. This report only gives the
# global density and the lowest and highest window of each filled layer,
# which the deck does not print for passing windows.
.PHONY: fill-report

fill-report: build/fill/$(CHIP_RUN)/density.txt

build/fill/$(CHIP_RUN)/density.txt: $(CHIP_LAYOUT)/final.gds scripts/fill_report.py
	mkdir -p $(@D)
	python3 scripts/fill_report.py $(CHIP_LAYOUT)/final.gds turkana_cvl $@.new > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	mv $@.new $@
