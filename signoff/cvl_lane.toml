include = "signoff/cvl_lane.limits.toml"
design = "designs/cvl_lane.json"

# The flow's folder can be moved with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/lane/synth.v"
def = "$flow/lane/final.def"
gds = "$flow/lane/final.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/tb_sram_1p.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# The fitter's scratch memory is outside the lane but in its bench.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/tb_sram_1p.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cvl_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cvl_lane_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cvl_lane_mbist.sdc"]

# PIN BUDGETS
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 50

# SCAN
# The chain passes from the free-running registers to the gated multiply and
# accumulate registers once, through a lockup latch.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch of the scan chain (sg13g2_dllrq_1, reset tied high), open in the low half of the launching clock"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's chain is stitched after placement and needs no test mode gating; the chip's port list fixes the pin"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chain is stitched after the first placement"

[power]
workload = "test=lane"
