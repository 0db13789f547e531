# rob_slice: one tracker slice, hardened and placed four times in rob_top
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 15,000 cells; the ceiling is twice that.
cells = 30000

[limits]
# The 3% static drop is shared equally between the slice and the top.
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline, fixed at RTL freeze: 1,420 x 1,030 um, which gives the 53% partition
# utilization over the core less its five macros.
[[goal]]
figure = "die_area_um2"
max = 1462600
