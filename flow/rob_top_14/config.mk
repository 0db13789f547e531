# rob_top_14 layout settings: those of the 1.3 top, on the 1.4 slices
include $(dir $(lastword $(MAKEFILE_LIST)))../rob_top_133r/config.mk
