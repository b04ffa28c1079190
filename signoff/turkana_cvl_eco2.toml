include = "signoff/turkana_cvl.limits.toml"
design = "designs/turkana_cvl_eco2.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/eco2/synth.v"
def = "$flow/eco2/final.def"
gds = "$flow/eco2/final.gds"

# ECO 2
# FAIL_RUN and the bottom-lost status choice are made in metal alone on
# release 2.0's routed chip. Every cell, fill cell included, keeps its master
# and place, the base layers and the pins stay as released, and so does the
# clock tree: the patch's eight flops were sinks of it from the start.
# The table holds the layers that the change leaves untouched in its routing,
# the grid's top layers. Metal1 is not held: each used spare's pins are
# reached by a new Via1, whose Metal1 enclosure lies inside the pin, and the
# frozen check counts wires, vias and fill on a layer as that layer's. The
# Metal1 mask, its pins and its fill are unchanged by the project's mask
# comparison of the two GDS (make masks-check on ECO 2's layout), which finds
# Via1, Metal2 to Metal5 and Via2 to Via4 changed and every other layer equal.
[frozen]
start = "$flow/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only change on spare cells: the cells, the fill cells, the base layers, the pins and the clock tree stay as released, and so do the grid's top layers; the Metal1 mask is held by the mask comparison, since each new Via1 has its Metal1 enclosure inside a spare's pin"

# Estimate of the nets routed again, from the patch before its first sign-off
# run: 88 new nets (one for each output of the 80 gates and 8 flops), 9
# released nets whose load moves to the patch, 26 cut-point nets or their
# buffered copies that gain a load, 8 scan-enable nets, 2 scan-data nets at
# the chain's join, 8 reset copies, and the tie nets of the spares used (about
# 3 for each of 20 islands). That is about 200 nets; the bound is twice that.
[[goal]]
figure = "nets_rerouted"
max = 400

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# CORNERS
# The pad cells have Liberty of their own, which each corner reads beside the
# standard cells.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/tb_sram_1p.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/tb_sram_1p.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "cvl_lane"
lef = "$flow/lane/cvl_lane.lef"
gds = "$flow/lane/final.gds"
lib = { slow = "$flow/lane/cvl_lane_slow.lib", typical = "$flow/lane/cvl_lane_typ.lib", fast = "$flow/lane/cvl_lane_fast.lib" }

# PAD RING
# Sign-off reads the kit's pad cells and the platform's bond pad only with the
# platform's LEF list, which then has to name the technology and cells too.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/turkana_cvl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/turkana_cvl_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/turkana_cvl_mbist.sdc"]

# PORTS
# The forwarded host-out clock drives a board load like the data pads.
[[timing.port]]
name = "hout_clk"
modes = ["func", "mbist"]
load_ff = 10000

[[timing.macro_pin]]
name = ["u_pad_status/pad", "u_pad_hout_*/pad", "u_pad_tx_gate/pad", "u_pad_tr_switch/pad"]
reason = "the 16 mA output cells drive the 10 pF board load, above the 2.1 pF limit in their Liberty but inside its tables"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fea_rx.wr_gray", "u_fea_rx.rd_gray", "u_fea_rx.in_live", "u_feb_rx.wr_gray", "u_feb_rx.rd_gray", "u_feb_rx.in_live",
        "u_host_rx.write_gray", "u_host_rx.read_gray", "u_host_rx.core_ready", "sync"]
reason = "Gray FIFO pointers and port-open levels pass through cvl_sync; sync is an outside trigger taken through cvl_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fea_rx.mem*", "u_feb_rx.mem*", "u_host_rx.fifo_mem*"]
reason = "FIFO words are read only after the write pointer that covers them has been synchronized"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes every domain reset straight from the pad, and the scan procedure holds rst_n high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_clk_rst.fea_active_n", "u_clk_rst.feb_active_n"]
reason = "the pad reset and the port resets are released through cvl_reset_sync in each domain"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes to another clock net hold the data for the low half of the launching clock, so that skew between the branches cannot break hold in shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top chains are stitched after the first placement"

[power]
workload = "test=workload"
