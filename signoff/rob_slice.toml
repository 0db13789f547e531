include = "signoff/rob_slice.limits.toml"
design = "designs/rob_slice.json"

# The layout judged; -D stage=3_place takes an earlier one of the flow
[vars]
stage = "6_final"

[files]
synth = "build/rob_slice/synth/rob_slice.v"
def = "build/rob_slice/flow/results/ihp-sg13g2/rob_slice/base/$stage.def"
gds = "build/rob_slice/flow/results/ihp-sg13g2/rob_slice/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rob_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_slice.shift.sdc"]

# Port budgets
# Every slice port is registered on both sides, so the top and the slice each get
# about half of the period for the wire between the two registers.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
