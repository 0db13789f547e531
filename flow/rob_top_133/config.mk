# rob_top_133 layout settings: those of the 118 MHz top, on the updated kit
include $(dir $(lastword $(MAKEFILE_LIST)))../rob_top/config.mk
export GRADE_CTS_MAX_SKEW = $(TOP_CTS_MAX_SKEW)
