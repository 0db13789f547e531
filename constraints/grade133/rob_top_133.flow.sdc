# rob_top_133 constraints for synthesis and the physical flow, with scan_en and test_mode free
source [file join [file dirname [info script]] rob_top_133.sdc]

# Test inputs into the APB domain
# scan_en and test_mode are timed to clk, and stay still through a shift and through
# functional operation. Their paths into the pclk registers are left untimed here, as
# the clocks are unrelated; the sign-off modes hold both inputs by case analysis.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
