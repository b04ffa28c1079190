# FILL AND DENSITY
# The filled chip GDS is measured with the kit's density deck and checked
# with the filler tables of its main deck. It is also held to the merged GDS,
# since fill may add only the seal ring and cells of filler shapes.
.PHONY: fill-check
LAYOUT_CHECKS += fill-check

FILL := build/fill/chip

fill-check: $(FILL)/report.txt

$(FILL)/report.txt: $(TOP)/final.gds $(TOP)/merged.gds $(TOP)/final.odb scripts/check_fill.py
	mkdir -p $(@D)
	python3 scripts/check_fill.py $(TOP)/merged.gds $(TOP)/final.gds turkana_cvl $(@D) \
	> $(@D)/run.log 2>&1 || { tail -30 $(@D)/run.log; exit 1; }
