# rob_slice_14 layout settings: those of the 1.3 slice
include $(dir $(lastword $(MAKEFILE_LIST)))../rob_slice_133r/config.mk
