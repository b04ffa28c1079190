# NETLIST SIMULATION
# The simulator runs the routed chip four-state from X, with the kit's cell
# and pad models, our SRAM models and no timing (-nospecify). The kit models
# have zero delay, and the shift and register checks have still seen every
# bit arrive on its own clock edge, so no unit delay is added.
NETSIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETSIM_SOURCES := tb/tb_pkg.sv tb/models/tb_sram_1p.sv \
  tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
NETSIM_CELLS := -v $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(NETSIM_KIT)/sg13g2_io/verilog/sg13g2_io.v

# $(call netsim,BENCH,CHIP NETLIST,LANE NETLIST,WORK DIRECTORY,PLUSARGS)
# The bench and its models are those of the layout under check.
netsim = poppy sim -nospecify --threads 4 --cache $(4)/cache +incdir+$(4) $(NETSIM_SOURCES) $(3) $(2) \
  $(NETSIM_CELLS) tb/netlist/$(1).sv --top $(1) $(5)

# Builds the scan bench with a probe of every flop in the chain order.
NETSIM_CHAIN_PROBES := +define+CHAIN_PROBES
