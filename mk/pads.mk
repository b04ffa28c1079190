# PAD LIST AND BONDING DIAGRAM
# The pad table and the bond wire figures are written again from the routed
# chip and must match the ones in doc/. The fault case exchanges two signal
# pads in a copy of the DEF, and the comparison must then fail on exactly
# those two pins.
.PHONY: pad-list pad-list-fault pads-doc
LAYOUT_CHECKS += pad-list pad-list-fault

PADS := build/pads/$(CHIP_RUN)
PAD_DOCS := pads_table.rst pads_bonding.rst
PAD_SWAP := sync tx_gate

# Only the DEF that routing wrote is read, so the layout is never rebuilt
# here. The lane's abstract is taken as it stands.
define pad_list
	mkdir -p $(@D)
	LEF_MACROS="$(LEF_SRAMS) $(LEF_PADS) $(CURDIR)/$(LANE)/cvl_lane.lef" IN_DEF=$< OUT_DIR=$(@D) \
	openroad -exit -no_init scripts/pad_list.tcl > $(@D)/pad_list.log 2>&1 \
	|| { grep FAIL $(@D)/pad_list.log || tail -20 $(@D)/pad_list.log; exit 1; }
	grep -q '^pads: 72$$' $(@D)/pad_list.log || { tail -20 $(@D)/pad_list.log; exit 1; }
	python3 scripts/bonding_diagram.py $(@D) $(@D)/bonding_diagram.png $(@D)/pads_bonding.rst \
	> $(@D)/bonding.log 2>&1 || { tail -20 $(@D)/bonding.log; exit 1; }
endef

define pad_compare
	status=0; \
	for file in $(PAD_DOCS); do \
	  diff -u doc/$$file $(1)/$$file || { echo "pad list differs from doc/$$file"; status=1; }; \
	done; \
	exit $$status
endef

$(PADS)/final/pads_table.rst: $(CHIP_LAYOUT)/final.def scripts/pad_list.tcl scripts/bonding_diagram.py
	$(pad_list)

$(PADS)/fault/final.def: $(CHIP_LAYOUT)/final.def tests/pads/swap_pads.py
	mkdir -p $(@D)
	python3 tests/pads/swap_pads.py $< $@ $(PAD_SWAP)

$(PADS)/fault/pads_table.rst: $(PADS)/fault/final.def scripts/pad_list.tcl scripts/bonding_diagram.py
	$(pad_list)

pad-list: $(PADS)/final/pads_table.rst
	@$(call pad_compare,$(PADS)/final)
	@echo "pad list: matches doc/ ($$(sed -n 's/^Longest bond wire: //p' $(PADS)/final/bonding.log))"

# Every changed line must name one of the two exchanged signals, and there
# must be exactly two such pins, each removed and added once.
pad-list-fault: $(PADS)/fault/pads_table.rst
	@if ( $(call pad_compare,$(PADS)/fault) ) > $(PADS)/fault/compare.log 2>&1; then \
	  echo "exchanged pads: the pad list matches doc/, but should differ"; exit 1; fi
	@grep -q '^pad list differs from doc/pads_table.rst$$' $(PADS)/fault/compare.log \
	|| { cat $(PADS)/fault/compare.log; echo "exchanged pads: no difference reported in the table"; exit 1; }
	@grep -E '^[-+] ' $(PADS)/fault/compare.log > $(PADS)/fault/changed.txt; \
	if grep -v -E '``($(subst $() ,|,$(PAD_SWAP)))``' $(PADS)/fault/changed.txt \
	|| [ $$(wc -l < $(PADS)/fault/changed.txt) -ne 4 ]; then \
	  cat $(PADS)/fault/compare.log; echo "exchanged pads: the difference is not the two exchanged pins"; exit 1; fi
	@grep '^pad list differs' $(PADS)/fault/compare.log; cat $(PADS)/fault/changed.txt
	@echo "exchanged pads ($(PAD_SWAP)): the comparison failed, as it should"

# Writes the committed table, figures and picture from the routed chip.
pads-doc: $(PADS)/final/pads_table.rst
	cp $(addprefix $(PADS)/final/,$(PAD_DOCS) bonding_diagram.png) doc/
