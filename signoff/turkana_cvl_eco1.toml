include = "signoff/turkana_cvl.limits.toml"
design = "designs/turkana_cvl_eco1.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/eco1/synth.v"
def = "$flow/eco1/final.def"
gds = "$flow/eco1/final.gds"

# ECO 1
# The patch is placed and routed on release 1.1's routed chip. Pads, pins,
# outline, every placed cell and the clock tree stay as released.
[frozen]
start = "$flow/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Placement: the five gates that loaded a constant 0 into frame bits 3 to 7
# lose their loads and are removed. Clock tree: the ten flops of the two pairs
# registers are new sinks of leaf nets that had room under the fanout limit.
except = ["_48256_", "_48257_", "_48259_", "_48260_", "_48261_",
          "u_tracker.avg_pairs[0]$_DFFE_PN0P_", "u_tracker.avg_pairs[1]$_DFFE_PN0P_",
          "u_tracker.avg_pairs[2]$_DFFE_PN0P_", "u_tracker.avg_pairs[3]$_DFFE_PN0P_",
          "u_tracker.avg_pairs[4]$_DFFE_PN0P_", "u_tracker.fit_pairs[0]$_DFFE_PN0P_",
          "u_tracker.fit_pairs[1]$_DFFE_PN0P_", "u_tracker.fit_pairs[2]$_DFFE_PN0P_",
          "u_tracker.fit_pairs[3]$_DFFE_PN0P_", "u_tracker.fit_pairs[4]$_DFFE_PN0P_"]
reason = "ECO 1 sweeps the old load gates of frame bits 3 to 7 (_48256_, _48257_, _48259_, _48260_, _48261_), whose outputs the patch leaves unloaded, and adds the pairs registers u_tracker.avg_pairs and u_tracker.fit_pairs as ten new flops on the clk tree"

# Estimate of the patch before its first layout run, from the cones of the
# patched synthesis: 10 new flops and 84 cone cells, with about 10 repair
# buffers and 6 antenna diodes. The old load logic of the five frame bits
# gives about 10 cells. 94 new nets, about 40 nets that gain pins (cone
# inputs, clock, reset, scan) and the old D nets are routed again. Fill
# cells are not counted. Each ceiling is twice the estimate.
[[goal]]
figure = "cells_added"
max = 220

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 280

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
