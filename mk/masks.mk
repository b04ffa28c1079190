# MASK COMPARISON
# Two GDS are compared layer by layer over the merged shapes, fill included.
# The lane's GDS with one box added serves as the bad inputs: one on Metal1
# must fail and one on Metal3 must pass as a changed mask.
.PHONY: mask-cases
MASKS := build/masks
MASKS_ALLOWED := 19 10 29 30 49 50 66 67

mask-cases: $(MASKS)/cases/metal3.txt $(MASKS)/cases/metal1.txt

$(MASKS)/cases/%.gds: $(LANE)/final.gds tests/masks/add_shape.py
	mkdir -p $(@D)
	python3 tests/masks/add_shape.py --in $< --out $@ --top cvl_lane \
	--layer $(if $(filter metal1,$*),8/0,30/0) --box 20,20,21,21

$(MASKS)/cases/metal3.txt: $(MASKS)/cases/metal3.gds scripts/mask_diff.py
	python3 scripts/mask_diff.py --before $(LANE)/final.gds --after $< --top cvl_lane \
	--allowed "$(MASKS_ALLOWED)" --threads 2 --out $@.new > $(@D)/metal3.log 2>&1 \
	|| { echo "the mask comparison failed on a Metal3 change"; tail -5 $(@D)/metal3.log; exit 1; }
	grep -q 'Metal3 30/0 .* changed' $@.new || { echo "the Metal3 change was not seen"; exit 1; }
	mv $@.new $@

$(MASKS)/cases/metal1.txt: $(MASKS)/cases/metal1.gds scripts/mask_diff.py
	if python3 scripts/mask_diff.py --before $(LANE)/final.gds --after $< --top cvl_lane \
	  --allowed "$(MASKS_ALLOWED)" --threads 2 --out $@.new > $(@D)/metal1.log 2>&1; then \
	  echo "the mask comparison passed a Metal1 change"; exit 1; fi
	grep 'FAIL: changed, but frozen' $@.new | grep -q 'Metal1 8/0' || { echo "the Metal1 change was not named"; exit 1; }
	mv $@.new $@

# THE RELEASED LAYOUT
# make release-compare RELEASED=DIR, with DIR the build folder of the commit
# that was released, shows that this checkout builds the same chip: the
# lane's and the chip's routed DEF must equal the released ones byte for
# byte, and the chip's GDS, the lanes merged in, must equal the released one
# on every layer.
.PHONY: release-compare
release-compare: $(LANE)/final.odb $(TOP)/final.odb $(TOP)/final.gds scripts/mask_diff.py
	test -n "$(RELEASED)" || { echo "set RELEASED to the build folder of the released commit"; exit 1; }
	cmp $(RELEASED)/flow/lane/final.def $(LANE)/final.def
	cmp $(RELEASED)/flow/top/final.def $(TOP)/final.def
	mkdir -p $(MASKS)
	$(call mem_gate,$(MEM_masks_chip),$@) \
	python3 scripts/mask_diff.py --before $(RELEASED)/flow/top/final.gds --after $(TOP)/final.gds --top turkana_cvl \
	--allowed "" --threads $(THREADS) --out $(MASKS)/released.txt > $(MASKS)/released.log 2>&1 \
	|| { grep -E 'FAIL|mask diff|rror' $(MASKS)/released.log || tail -20 $(MASKS)/released.log; exit 1; }
	tail -n 2 $(MASKS)/released.txt
