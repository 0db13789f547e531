# rob_top 1.1: the counter clear's crossing, read after the constraints of 1.0

set counter_clear [get_cells u_apb_regs.clear*]
# Counter clear flag, held on pclk with the select while its request crosses to clk, bounded to arrive first
set_max_delay $crossing_delay -ignore_clock_latency -from $counter_clear -to [get_clocks clk]
# Held for the whole request, so no hold check applies
set_false_path -hold -from $counter_clear -to [get_clocks clk]
