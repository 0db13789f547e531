# rob_slice_133 scan shift mode

# Shift clock at 25 MHz
set clk_period 40.0

# Shifting with the reset bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rob_slice_133.sdc]
