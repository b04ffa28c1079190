include = "signoff/cvl_lane.limits.toml"
design = "designs/cvl_lane.json"

[files]
synth = "build/flow/lane/synth.v"
def = "build/flow/lane/final.def"
gds = "build/flow/lane/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/tb_sram_1p.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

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
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chain is stitched after the first placement"

[power]
workload = "test=workload"
