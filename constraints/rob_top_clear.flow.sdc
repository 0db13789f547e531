# rob_top 1.1 for synthesis and the physical flow
source [file join [file dirname [info script]] rob_top.flow.sdc]
source [file join [file dirname [info script]] rob_top_clear.sdc]
