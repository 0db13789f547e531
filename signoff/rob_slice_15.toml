# Release 1.5: the 1.4 slice unchanged, judged with 1.5's RTL and bench, on 1.3's limits,
# outline and pins
include = ["signoff/rob_slice_133r.limits.toml"]
design = "designs/rob_slice_15.json"

[vars]
layout = "build/r14/rob_slice/flow/results/ihp-sg13g2/rob_slice/base"

[files]
synth = "build/r14/rob_slice/synth/rob_slice.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Corners
# The updated rules keep the kit's file name, so the RC corners still spread from them.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/grade133/rob_slice_133.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade133/rob_slice_133.shift.sdc"]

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

# Netlist structure
[[allow]]
what = "constant_output"
names = ["out_status[2]", "out_status[3]", "out_status[4]", "out_status[5]", "out_status[6]", "out_status[7]"]
reason = "status bits 7 to 2 are reserved and read as 0 by the specification"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset comes registered from the top, where test_mode bypasses it, so the slice itself has nothing for test_mode to select"

# Decks
# The extra rules take over an hour flat at this size; they are left out as at a release
# Frozen outline and pins
# The top's floorplan places four slices with 1.3's outline and pins, so 1.4 and 1.5
# keep them and their order. Everything inside may move.
[frozen]
start = "flow/rob_slice_133r/released_pins.def"
keep = ["outline", "pins", "pin_order"]
reason = "rob_top_15 places the slice in 1.3's slots and channels, whose wires reach its pins where 1.3 put them"

[decks]
extra_rules = false
