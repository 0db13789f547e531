# rob_slice_133r layout settings: those of the 1.2 slice, with its area recovered
R13_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts)
include $(dir $(lastword $(MAKEFILE_LIST)))../rob_slice_133/config.mk

# Shared ties
# Repair leaves a tie cell on each tied SRAM pin, about a thousand in a slice. Eight
# pins within 30 um of each other along an SRAM's edge share one, the kit's fanout limit.
export POST_RESIZE_TCL = $(R13_SCRIPTS)/tie_share.tcl
export TIE_SHARE_FANOUT = 8
export TIE_SHARE_SPAN = 30
