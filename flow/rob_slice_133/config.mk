# rob_slice_133 layout settings: those of the 118 MHz slice, on the updated kit
include $(dir $(lastword $(MAKEFILE_LIST)))../rob_slice/config.mk
export GRADE_CTS_MAX_SKEW = $(SLICE_CTS_MAX_SKEW)

# Hold repair aims 0.15 ns past zero. At the 118 MHz margin of 0.1 ns the first
# 1.2 slice kept 11 ps too little at an SRAM data input in sign-off's fast corner,
# whose capacitance is 0.88 times the flow's.
export HOLD_SLACK_MARGIN = 0.15
