# rob_slice_133 functional mode

# Scan and test logic held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rob_slice_133.sdc]
