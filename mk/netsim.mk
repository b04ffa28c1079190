# NETLIST SIMULATIONS
# Scan shift through the eight chains, memory test runs and the four-state
# reset, each on the routed chip with the four routed lanes.
.PHONY: netsim netsim-faults netsim-rtl
LAYOUT_CHECKS += netsim netsim-faults

NETSIM_DIR := build/netsim/$(CHIP_RUN)
NETSIM_INPUTS = $(CHIP_LAYOUT)/final.odb $(LANE)/final.odb $(NETSIM_SOURCES)

netsim: $(NETSIM_DIR)/scan.log $(NETSIM_DIR)/bist.log $(NETSIM_DIR)/reset_x.log \
  $(NETSIM_DIR)/bist_forced_lane1.log $(NETSIM_DIR)/bist_forced_buffer0.log

# CHAIN ORDER
# Every flop of every chain in shift order, through the lanes, from both
# routed netlists. The scan bench holds its counts to the chain list.
CHAIN_ORDER_ENV = LEF_MACROS="$(LEF_SRAMS) $(LEF_PADS)" NETLISTS="$(LANE)/final.v $(CHIP_LAYOUT)/final.v" \
  DESIGN=turkana_cvl TEST_MODE_NET=u_pad_test_mode/p2c TEST_CLOCK=clk \
  GENERATED_CLOCKS="{u_clk_rst.hout_phase[1] hout_div}" \
  SCAN_CHAINS="$(foreach n,0 1 2 3 4 5 6 7,{u_pad_fea_data$(n)/p2c u_pad_hout_data$(n)/c2p})"

$(NETSIM_DIR)/chain_order.txt: $(CHIP_LAYOUT)/final.odb $(LANE)/final.odb scripts/chain_order.tcl
	mkdir -p $(@D)
	$(CHAIN_ORDER_ENV) OUT_FILE=$@ $(LAYOUT) scripts/chain_order.tcl > $(@D)/chain_order.log 2>&1 || \
	  { grep -E '^chain|rror' $(@D)/chain_order.log || tail -20 $(@D)/chain_order.log; exit 1; }
	grep -E '^chain' $(@D)/chain_order.log

# A probe of each listed flop's output, by its name in the netlist.
# $(call chain_probes,ORDER,INCLUDE)
chain_probes = awk '$$1 ~ /^[0-9]+$$/ { n = index($$3, "/"); \
  path = n ? substr($$3, 1, n - 1) ".\\" substr($$3, n + 1) : "\\" $$3; \
  printf "    probe(%d, %d, dut.%s .Q);\n", $$1, $$2, path }' $(1) > $(2)

$(NETSIM_DIR)/chain_probes.svh: $(NETSIM_DIR)/chain_order.txt
	$(call chain_probes,$<,$@)

# Spare flops are on no chain and in no chain list. The log ends with their
# count from the chain order.
$(NETSIM_DIR)/scan.log: $(NETSIM_INPUTS) $(NETSIM_DIR)/chain_order.txt $(NETSIM_DIR)/chain_probes.svh \
  tb/netlist/tb_netlist_scan.sv
	mkdir -p $(@D)
	$(call netsim,tb_netlist_scan,$(CHIP_LAYOUT)/final.v,$(LANE)/final.v,$(@D),+chains=$(CHIP_LAYOUT)/chains.txt \
	  +order=$(NETSIM_DIR)/chain_order.txt $(NETSIM_CHAIN_PROBES)) > $@.run 2>&1 || { tail -30 $@.run; exit 1; }
	grep '^chain order:' $(NETSIM_DIR)/chain_order.log | tee -a $@.run
	mv $@.run $@

$(NETSIM_DIR)/bist.log: $(NETSIM_INPUTS) tb/netlist/tb_netlist_bist.sv
	mkdir -p $(@D)
	$(call netsim,tb_netlist_bist,$(CHIP_LAYOUT)/final.v,$(LANE)/final.v,$(@D)) > $@.run 2>&1 || { tail -30 $@.run; exit 1; }
	mv $@.run $@

# FORCED FAILURES
# One lane bank and one ping buffer fail the first run, and the bench checks
# that only their own result bit and STATUS_SEL show it. They run after the
# first build of the bench, so that parallel jobs never write one entry of the
# simulator's cache together.
$(NETSIM_DIR)/bist_forced_lane1.log: $(NETSIM_INPUTS) tb/netlist/tb_netlist_bist.sv | $(NETSIM_DIR)/bist.log
	mkdir -p $(@D)
	$(call netsim,tb_netlist_bist,$(CHIP_LAYOUT)/final.v,$(LANE)/final.v,$(@D),+fault_macro=u_lane1 +timed_starts=0) \
	  > $@.run 2>&1 || { tail -30 $@.run; exit 1; }
	mv $@.run $@

$(NETSIM_DIR)/bist_forced_buffer0.log: $(NETSIM_INPUTS) tb/netlist/tb_netlist_bist.sv | $(NETSIM_DIR)/bist.log
	mkdir -p $(@D)
	$(call netsim,tb_netlist_bist,$(CHIP_LAYOUT)/final.v,$(LANE)/final.v,$(@D),'+fault_macro=g_buffer[0]' +timed_starts=0) \
	  > $@.run 2>&1 || { tail -30 $@.run; exit 1; }
	mv $@.run $@

# Flops with a reset, less the data registers listed with their reason.
$(NETSIM_DIR)/reset_flops.svh: $(CHIP_LAYOUT)/final.odb $(LANE)/final.odb tests/netlist/reset_flops.tcl \
  tests/netlist/data_registers.txt
	mkdir -p $(@D)
	tclsh tests/netlist/reset_flops.tcl $(CHIP_LAYOUT)/final.v $(LANE)/final.v tests/netlist/data_registers.txt $@

$(NETSIM_DIR)/reset_x.log: $(NETSIM_INPUTS) $(NETSIM_DIR)/reset_flops.svh tb/netlist/tb_netlist_reset_x.sv
	$(call netsim,tb_netlist_reset_x,$(CHIP_LAYOUT)/final.v,$(LANE)/final.v,$(@D)) > $@.run 2>&1 || { tail -30 $@.run; exit 1; }
	mv $@.run $@

# RTL COMPARISON
# The memory test bench on the RTL, whose run times must equal the netlist's
# run for run, since both start each run at the same clock phase.
netsim-rtl: $(NETSIM_DIR)/bist.log $(NETSIM_DIR)/rtl/bist.log
	diff <(grep 'done at the pad' $(NETSIM_DIR)/rtl/bist.log | cut -d' ' -f2-) \
	  <(grep 'done at the pad' $(NETSIM_DIR)/bist.log | cut -d' ' -f2-)
	grep 'NETLIST BIST PASS' $(NETSIM_DIR)/rtl/bist.log

$(NETSIM_DIR)/rtl/bist.log: $(RTL) $(NETSIM_SOURCES) tb/netlist/tb_netlist_bist.sv
	mkdir -p $(@D)
	$(call netsim,tb_netlist_bist,$(RTL),,$(@D)) > $@.run 2>&1 || { tail -30 $@.run; exit 1; }
	mv $@.run $@

# BAD INPUTS
# Each bench must fail on a chip netlist with one planted fault: a chain one
# flop short, two chains swapped, the core reset taken from its synchronizer
# in test mode, the host-out divider without reset, and a stuck SRAM bit in
# the run that should pass or in another lane than the forced failure names.
# The chain order must fail on the netlist with swapped chain ends, and the
# scan bench on a chain order that lacks the last flop of chain 5 or has
# positions 100 to 131 of chain 4 reversed. The register list is kept from
# the good netlist.
NETSIM_FAULTS := $(NETSIM_DIR)/faults

netsim-faults: $(NETSIM_DIR)/reset_flops.svh $(NETSIM_DIR)/chain_order.txt
	mkdir -p $(NETSIM_FAULTS)
	cp $(NETSIM_DIR)/reset_flops.svh $(NETSIM_FAULTS)/
	for fault in shorten swap reset_bypass unreset; do \
	  tclsh tests/netlist/mutate.tcl $$fault $(CHIP_LAYOUT)/final.v $(NETSIM_FAULTS)/$$fault.v; \
	done
	for fault in shorten swap reset_bypass; do \
	  if $(call netsim,tb_netlist_scan,$(NETSIM_FAULTS)/$$fault.v,$(LANE)/final.v,$(NETSIM_FAULTS),+chains=$(CHIP_LAYOUT)/chains.txt) \
	    > $(NETSIM_FAULTS)/scan_$$fault.log 2>&1; then echo "scan shift passed with $$fault"; exit 1; fi; \
	  grep "NETLIST SCAN FAIL" $(NETSIM_FAULTS)/scan_$$fault.log; \
	done
	if $(CHAIN_ORDER_ENV) NETLISTS="$(LANE)/final.v $(NETSIM_FAULTS)/swap.v" OUT_FILE=$(NETSIM_FAULTS)/chain_order_swap.txt \
	  $(LAYOUT) scripts/chain_order.tcl > $(NETSIM_FAULTS)/chain_order_swap.log 2>&1; then \
	  echo "chain order written with swapped chain ends"; exit 1; fi
	grep -E 'chain 4 from' $(NETSIM_FAULTS)/chain_order_swap.log
	awk 'NR == FNR { if ($$1 == 5) last = $$2; next } !($$1 == 5 && $$2 == last)' \
	  $(NETSIM_DIR)/chain_order.txt $(NETSIM_DIR)/chain_order.txt > $(NETSIM_FAULTS)/chain_order_short.txt
	if $(call netsim,tb_netlist_scan,$(CHIP_LAYOUT)/final.v,$(LANE)/final.v,$(NETSIM_FAULTS),+chains=$(CHIP_LAYOUT)/chains.txt \
	  +order=$(NETSIM_FAULTS)/chain_order_short.txt) > $(NETSIM_FAULTS)/scan_order.log 2>&1; then \
	  echo "scan shift passed with a chain order one flop short"; exit 1; fi
	grep -E "chain order: chain 5|NETLIST SCAN FAIL" $(NETSIM_FAULTS)/scan_order.log
	awk 'NR == FNR { if ($$1 == 4 && $$2 >= 100 && $$2 < 132) name[$$2] = $$3; next } \
	  $$1 == 4 && $$2 >= 100 && $$2 < 132 { $$3 = name[231 - $$2] } { print }' \
	  $(NETSIM_DIR)/chain_order.txt $(NETSIM_DIR)/chain_order.txt > $(NETSIM_FAULTS)/chain_order_swapped.txt
	$(call chain_probes,$(NETSIM_FAULTS)/chain_order_swapped.txt,$(NETSIM_FAULTS)/chain_probes.svh)
	if $(call netsim,tb_netlist_scan,$(CHIP_LAYOUT)/final.v,$(LANE)/final.v,$(NETSIM_FAULTS),+chains=$(CHIP_LAYOUT)/chains.txt \
	  +order=$(NETSIM_FAULTS)/chain_order_swapped.txt $(NETSIM_CHAIN_PROBES)) > $(NETSIM_FAULTS)/scan_order_swapped.log 2>&1; \
	  then echo "scan shift passed with 32 flops of the chain order reversed"; exit 1; fi
	grep -E "chain 4 position|NETLIST SCAN FAIL" $(NETSIM_FAULTS)/scan_order_swapped.log
	if $(call netsim,tb_netlist_reset_x,$(NETSIM_FAULTS)/unreset.v,$(LANE)/final.v,$(NETSIM_FAULTS)) \
	  > $(NETSIM_FAULTS)/reset_x_unreset.log 2>&1; then echo "reset check passed with unreset"; exit 1; fi
	grep "NETLIST RESET_X FAIL" $(NETSIM_FAULTS)/reset_x_unreset.log
	if $(call netsim,tb_netlist_bist,$(CHIP_LAYOUT)/final.v,$(LANE)/final.v,$(NETSIM_FAULTS),+fault_in_first_run=u_lane1 +timed_starts=0) \
	  > $(NETSIM_FAULTS)/bist_fault.log 2>&1; then echo "memory test passed with a stuck bit"; exit 1; fi
	grep "NETLIST BIST FAIL" $(NETSIM_FAULTS)/bist_fault.log
	if $(call netsim,tb_netlist_bist,$(CHIP_LAYOUT)/final.v,$(LANE)/final.v,$(NETSIM_FAULTS),+fault_macro=u_lane1 \
	  +fault_planted_in=u_lane0 +timed_starts=0) > $(NETSIM_FAULTS)/bist_misplaced.log 2>&1; then \
	  echo "memory test passed with the forced failure in another lane"; exit 1; fi
	grep -E "ERROR run from reset|NETLIST BIST FAIL" $(NETSIM_FAULTS)/bist_misplaced.log
