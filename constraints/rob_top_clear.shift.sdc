# rob_top 1.1 shift mode
source [file join [file dirname [info script]] rob_top.shift.sdc]
source [file join [file dirname [info script]] rob_top_clear.sdc]
