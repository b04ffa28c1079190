# NETLIST SIMULATIONS
# Scan shift through the eight chains, memory test runs and the four-state
# reset, each on the routed chip with the four routed lanes.
.PHONY: netsim netsim-faults
LAYOUT_CHECKS += netsim netsim-faults

NETSIM_DIR := build/netsim
NETSIM_INPUTS := $(TOP)/final.odb $(LANE)/final.odb $(NETSIM_SOURCES)

netsim: $(NETSIM_DIR)/scan.log $(NETSIM_DIR)/bist.log $(NETSIM_DIR)/reset_x.log

$(NETSIM_DIR)/scan.log: $(NETSIM_INPUTS) tb/netlist/tb_netlist_scan.sv
	mkdir -p $(@D)
	$(call netsim,tb_netlist_scan,$(TOP)/final.v,$(LANE)/final.v,$(@D),+chains=$(TOP)/chains.txt) \
	  > $@.run 2>&1 || { tail -30 $@.run; exit 1; }
	mv $@.run $@

$(NETSIM_DIR)/bist.log: $(NETSIM_INPUTS) tb/netlist/tb_netlist_bist.sv
	mkdir -p $(@D)
	$(call netsim,tb_netlist_bist,$(TOP)/final.v,$(LANE)/final.v,$(@D)) > $@.run 2>&1 || { tail -30 $@.run; exit 1; }
	mv $@.run $@

# Flops with a reset, less the data registers listed with their reason.
$(NETSIM_DIR)/reset_flops.svh: $(TOP)/final.odb $(LANE)/final.odb tests/netlist/reset_flops.tcl \
  tests/netlist/data_registers.txt
	mkdir -p $(@D)
	tclsh tests/netlist/reset_flops.tcl $(TOP)/final.v $(LANE)/final.v tests/netlist/data_registers.txt $@

$(NETSIM_DIR)/reset_x.log: $(NETSIM_INPUTS) $(NETSIM_DIR)/reset_flops.svh tb/netlist/tb_netlist_reset_x.sv
	$(call netsim,tb_netlist_reset_x,$(TOP)/final.v,$(LANE)/final.v,$(@D)) > $@.run 2>&1 || { tail -30 $@.run; exit 1; }
	mv $@.run $@

# BAD INPUTS
# Each bench must fail on a chip netlist with one planted fault: a chain one
# flop short, two chains swapped, the core reset taken from its synchronizer
# in test mode, the host-out divider without reset, and a stuck SRAM bit in
# the run that should pass. The register list is kept from the good netlist.
NETSIM_FAULTS := $(NETSIM_DIR)/faults

netsim-faults: $(NETSIM_DIR)/reset_flops.svh
	mkdir -p $(NETSIM_FAULTS)
	cp $(NETSIM_DIR)/reset_flops.svh $(NETSIM_FAULTS)/
	for fault in shorten swap reset_bypass unreset; do \
	  tclsh tests/netlist/mutate.tcl $$fault $(TOP)/final.v $(NETSIM_FAULTS)/$$fault.v; \
	done
	for fault in shorten swap reset_bypass; do \
	  if $(call netsim,tb_netlist_scan,$(NETSIM_FAULTS)/$$fault.v,$(LANE)/final.v,$(NETSIM_FAULTS),+chains=$(TOP)/chains.txt) \
	    > $(NETSIM_FAULTS)/scan_$$fault.log 2>&1; then echo "scan shift passed with $$fault"; exit 1; fi; \
	  grep "NETLIST SCAN FAIL" $(NETSIM_FAULTS)/scan_$$fault.log; \
	done
	if $(call netsim,tb_netlist_reset_x,$(NETSIM_FAULTS)/unreset.v,$(LANE)/final.v,$(NETSIM_FAULTS)) \
	  > $(NETSIM_FAULTS)/reset_x_unreset.log 2>&1; then echo "reset check passed with unreset"; exit 1; fi
	grep "NETLIST RESET_X FAIL" $(NETSIM_FAULTS)/reset_x_unreset.log
	if $(call netsim,tb_netlist_bist,$(TOP)/final.v,$(LANE)/final.v,$(NETSIM_FAULTS),+fault_in_first_run=u_lane1) \
	  > $(NETSIM_FAULTS)/bist_fault.log 2>&1; then echo "memory test passed with a stuck bit"; exit 1; fi
	grep "NETLIST BIST FAIL" $(NETSIM_FAULTS)/bist_fault.log
