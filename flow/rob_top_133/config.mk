# rob_top_133 layout settings: those of the 118 MHz top, on the updated kit
GRADE_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts)
include $(dir $(lastword $(MAKEFILE_LIST)))../rob_top/config.mk
export GRADE_CTS_MAX_SKEW = $(TOP_CTS_MAX_SKEW)

# Wire capacitance scaled by corner, as sign-off extracts it
export LAYER_PARASITICS_FILE = $(GRADE_SCRIPTS)/corner_rc.tcl
