# rob_top_133r: release 1.3 of the 133 MHz grade of rob_top, around four rob_slice_133r; the limits of rob_top_133, unchanged
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic is about 13,000 cells; the ceiling is twice that.
cells = 26000

[limits]
# The 3% static drop is shared equally between the slice and the top.
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Crossings and asynchronous resets are bounded by the faster clock's period, so that a Gray
# pointer changing every core cycle still arrives one bit at a time.
[timing]
max_delay_ns = 7.50

# Clocks: the speed grade runs the core clock at 133 MHz; APB and scan shift are unchanged.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.50
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Channel streams: inputs 3.8 ns, ready 4.2 ns
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Slot credits to the flash back-end
[[timing.port]]
name = "crd_*"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Host port
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# Completions
[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# Passthrough bus
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# APB3 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained host throughput: one sector every 64 cycles
[[goal]]
figure = "bench_sector_cycles"
max = 64.0

# First beat out within 14 cycles of the last beat in, without contention
[[goal]]
figure = "bench_release_latency_cycles"
max = 14

# Merge wait bound of the four-slice round-robin
[[goal]]
figure = "bench_merge_wait_grants"
max = 3

# Outline of the 118 MHz part, 3,260 x 2,490 um (1.31:1), kept so that the speed grade
# takes the same place in the chip.
[[goal]]
figure = "die_area_um2"
max = 8117400
