# rob_top_15 layout settings: those of the 1.4 top, on the 1.4 slices
include $(dir $(lastword $(MAKEFILE_LIST)))../rob_top_14/config.mk
