# FULL-LOAD ACTIVITY
# The simulator first runs the RTL bench's bist case until its first memory
# test ends, to find that test's window. The routed netlist then runs the same
# case without timing up to the window's end and dumps every net, and the
# grid check reads the window alone from the dump.
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_BENCH := tb/tb_pkg.sv tb/models/tb_sram_1p.sv \
  tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
  tb/tb_turkana_cvl.sv
POWER_CELLS := -v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(POWER_KIT)/sg13g2_io/verilog/sg13g2_io.v

$(POWER)/window.txt: $(RTL) $(POWER_BENCH) tests/cases/bist.hex tests/power/bist_window.sv
	mkdir -p $(@D)
	poppy sim $(RTL) $(POWER_BENCH) tests/power/bist_window.sv $(POWER_CELLS) \
	  --top tb_turkana_cvl --top bist_window +test=bist --threads 4 --cache $(@D)/rtl_cache \
	  > $(@D)/window.log 2>&1 || { tail -20 $(@D)/window.log; exit 1; }
	grep BIST_WINDOW $(@D)/window.log > $@.new
	test $$(wc -l < $@.new) -eq 2
	mv $@.new $@

# The run is cut at the window's end, so it exits 1, and its status line must
# name that time.
$(POWER)/bist.vcd: $(POWER)/window.txt $(CHIP_LAYOUT)/final.v $(LANE)/final.v $(POWER_BENCH)
	poppy sim -nospecify $(CHIP_LAYOUT)/final.v $(LANE)/final.v $(POWER_BENCH) $(POWER_CELLS) \
	  --top tb_turkana_cvl +test=bist --threads 4 --cache $(@D)/netlist_cache \
	  -vcd $@ -timeout $$(awk '/end/ {print $$3}' $<) --status $(@D)/netlist.status --status-ended \
	  > $(@D)/netlist.log 2>&1 || true
	grep -q "^timeout $$(awk '/end/ {print $$3}' $<)$$" $(@D)/netlist.status \
	  || { tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }
