# rob_top_133 functional mode

# Scan and test logic held off
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers and registered slice resets in use
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rob_top_133.sdc]
