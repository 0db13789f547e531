# Release 1.5: the 1.4 top with its counter start reduced, on four 1.4 slices, with
# 1.3's limits, outline and pins
include = ["signoff/rob_top_133r.limits.toml"]
design = "designs/rob_top_15.json"

[vars]
layout = "build/r15/rob_top/flow/results/ihp-sg13g2/rob_top/base"
slice_views = "build/r14/rob_top/slice_views"

[files]
synth = "build/r15/rob_top/synth/rob_top.v"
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
sdc = ["constraints/grade133/rob_top_133.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade133/rob_top_133.shift.sdc"]

# Port budgets beyond the specification's
# The scan ports sit on the north edge with the host port and take its budget. While
# shifting, every port keeps its functional budget against the 40 ns clocks.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# Memories inside the slices
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# 1.4 slice, placed four times
[[macro]]
name = "rob_slice"
lef = "$slice_views/rob_slice.lef"
gds = "$slice_views/6_final.gds"
lib = { slow = "$slice_views/rob_slice_slow.lib", typical = "$slice_views/rob_slice_typ.lib", fast = "$slice_views/rob_slice_fast.lib" }

# Frozen layout
# The speed grade takes the released part's place in the chip, so its outline, pins
# and pin order are those of the released 1.1 top. Everything inside may move.
[frozen]
start = "flow/rob_top_133/released_pins.def"
keep = ["outline", "pins", "pin_order"]
reason = "the 133 MHz part drops into the chip slot of the released top unchanged; its slices and cells are placed anew"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four top chains and the APB chain are stitched after global placement, and the RTL ties their scan_out bits low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously only into its own domain and released through a two-flop synchronizer there; the other domain takes it through a two-flop data synchronizer and holds and clears its end of the command queue at its own edges; rst_n also reaches pclk through the reset synchronizer u_core_alive_sync, whose flag reaches only the pslverr of a write and the READY bit of a STATUS read, one register each, so that an open is refused from the first pclk edge of rst_n"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer and the registered slice resets so that shifting never resets a register; both resets are held inactive while shifting"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.write_gray", "u_cmd_fifo.read_gray"]
stages = 3
reason = "Gray-coded pointers of the command queue, one bit changing at a time; the jump of a pointer cleared by its own domain's reset takes the third stage, so it reaches the other side no earlier than that reset, which masks it there"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_counter_cdc.acknowledge_q", "u_counter_cdc.core_ready"]
reason = "the counter read's or clear's request and acknowledge and the core's ready state are levels held until the other side has seen them"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.g_entry*.stored"]
reason = "a queued command word is written before its write pointer moves and is read on clk only behind the synchronized pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.select", "u_apb_regs.clear", "u_counter_cdc.holding"]
reason = "the counter select and the clear flag are held on pclk for the whole request and have no reset, so presetn cannot change them while the core takes them; the held counter word is held on clk until the next request; each is taken behind the synchronized request or acknowledge"

# Constant slice outputs
[[crossing]]
scheme = "static"
from = ["u_slice*.out_status[2]", "u_slice*.out_status[3]", "u_slice*.out_status[4]", "u_slice*.out_status[5]", "u_slice*.out_status[6]", "u_slice*.out_status[7]"]
reason = "the slice ties out_status bits 7 to 2 low, so its timing view gives them no arc to its clock and they read as unclocked"

# Decks
# The extra rules take over an hour flat at this size; they are left out as at a release
[decks]
extra_rules = false

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register takes write data above bit 15, and the specification has CMD_OPEN ignore those bits"
