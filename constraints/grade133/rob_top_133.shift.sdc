# rob_top_133 scan shift mode

# Both clocks at 25 MHz while shifting
set clk_period 40.0
set pclk_period 40.0

# Scan flops shifting
set_case_analysis 1 [get_ports scan_en]
# Resets straight from the pins
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rob_top_133.sdc]
