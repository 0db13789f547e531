# rob_top_15 layout settings: those of the 1.4 top, on the 1.4 slices
include $(dir $(lastword $(MAKEFILE_LIST)))../rob_top_14/config.mk

# Clock port loads
# The tree builder left the eight command-queue clock gates on pclk's port net
# beside the tree's root buffer in the first 1.5 top, one load over the cells'
# fanout limit. After the tree, such loads move behind a buffer of their own.
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_clock_ports.tcl
