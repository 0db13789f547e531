# rob_top_133r layout settings: those of the 1.2 top, on the 1.3 slices
include $(dir $(lastword $(MAKEFILE_LIST)))../rob_top_133/config.mk

# Constraints again after the scan swap
# The swap makes each flop anew under its name, which drops every exception that
# names a flop or its pin. The tree builder then held the pclk tree back 1.5 ns for
# hold on crossings that the constraints declare false. The floorplan sources the
# file named here after its hook and before it writes the stage's constraints.
export IO_CONSTRAINTS = $(SDC_FILE)
