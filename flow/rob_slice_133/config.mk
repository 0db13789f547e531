# rob_slice_133 layout settings: those of the 118 MHz slice, on the updated kit
GRADE_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts)
include $(dir $(lastword $(MAKEFILE_LIST)))../rob_slice/config.mk
export GRADE_CTS_MAX_SKEW = $(SLICE_CTS_MAX_SKEW)

# Wire capacitance scaled by corner, as sign-off extracts it
export LAYER_PARASITICS_FILE = $(GRADE_SCRIPTS)/corner_rc.tcl

# Hold repair aims 0.15 ns past zero. At the 118 MHz margin of 0.1 ns the first
# 1.2 slice kept 11 ps too little at an SRAM data input in sign-off's fast corner,
# when the flow still timed that corner at the nominal capacitance.
export HOLD_SLACK_MARGIN = 0.15
