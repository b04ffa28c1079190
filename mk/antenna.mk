# STRICT ANTENNA CHECK
# The kit's antenna deck, read strictly (a diode protects a gate only from
# the layer where it joins the net), on the lane's GDS and on the filled chip
# GDS. The cases under tests/antenna are its bad inputs. The lane's report
# serves every chip layout. THREADS layers are evaluated at once, each in a
# process of its own, and the markers do not depend on that count. Its peak
# of memory follows that count (MEM_antenna_chip, at THREADS = 6). The log
# beside each report gives the time of every layer and of the join.
.PHONY: antenna-check antenna-cases
LAYOUT_CHECKS += antenna-check

ANTENNA := build/antenna

antenna-check: $(ANTENNA)/cvl_lane/report.txt $(ANTENNA)/$(CHIP_RUN)/report.txt

$(ANTENNA)/cvl_lane/report.txt: $(LANE)/final.gds scripts/check_antenna.py
	mkdir -p $(@D)
	THREADS=$(THREADS) $(call mem_gate,$(MEM_antenna_cvl_lane),$@) python3 scripts/check_antenna.py $< cvl_lane $(@D) > $(@D).log 2>&1 \
	|| { tail -30 $(@D).log; exit 1; }

$(ANTENNA)/$(CHIP_RUN)/report.txt: $(CHIP_LAYOUT)/final.gds scripts/check_antenna.py
	mkdir -p $(@D)
	THREADS=$(THREADS) $(call mem_gate,$(MEM_antenna_chip),$@) python3 scripts/check_antenna.py $< turkana_cvl $(@D) > $(@D).log 2>&1 \
	|| { tail -30 $(@D).log; exit 1; }

# Each case must end as its name says: under the limit or protected on
# Metal1 passes, over the limit or protected only from Metal2 fails, and
# 1.05 times the limit passes and is listed.
ANTENNA_PASS := ratio_120 ratio_210 diode_metal1
ANTENNA_FAIL := ratio_1000 diode_metal2

antenna-cases: tests/antenna/make_cases.py scripts/check_antenna.py
	mkdir -p $(ANTENNA)/cases
	klayout -b -r tests/antenna/make_cases.py -rd out_dir=$(ANTENNA)/cases
	status=0; \
	for case in $(ANTENNA_PASS); do \
	  THREADS=$(THREADS) python3 scripts/check_antenna.py $(ANTENNA)/cases/$$case.gds TOP $(ANTENNA)/cases/$$case > /dev/null \
	  && echo "$$case: passed, as it should" || { echo "$$case: failed, but should pass"; status=1; }; \
	done; \
	for case in $(ANTENNA_FAIL); do \
	  THREADS=$(THREADS) python3 scripts/check_antenna.py $(ANTENNA)/cases/$$case.gds TOP $(ANTENNA)/cases/$$case > /dev/null \
	  && { echo "$$case: passed, but should fail"; status=1; } || echo "$$case: failed, as it should"; \
	done; \
	exit $$status
