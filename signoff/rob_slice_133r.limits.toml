# rob_slice_133r: release 1.3 of the 133 MHz grade of rob_slice, its area recovered; the limits of rob_slice_133, unchanged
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

# Clocks: the speed grade runs the core clock at 133 MHz; scan shift is unchanged.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.50
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline of the 118 MHz slice, 1,420 x 1,030 um, kept so that the top's floorplan
# holds; it gives the 53% partition utilization over the core less its five macros.
[[goal]]
figure = "die_area_um2"
max = 1462600
