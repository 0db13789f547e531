# rob_top 1.1 func mode
source [file join [file dirname [info script]] rob_top.func.sdc]
source [file join [file dirname [info script]] rob_top_clear.sdc]
