# rob_top_14 layout settings: those of the 1.3 top, on the 1.4 slices
include $(dir $(lastword $(MAKEFILE_LIST)))../rob_top_133r/config.mk

# Clock tree leaves
# The leaves aim at 120 ps, 80% of sign-off's 150 ps limit at register clock pins, as
# in 1.3, and are driven by sg13g2_buf_2. Left to pick, the tree builder gave the first
# 1.4 top 536 leaves of sg13g2_buf_4 with 8 registers each and 0.66 mW more clock power
# than 1.3's tree of mostly sg13g2_buf_2 with 5 or 6, which put the top's own cells
# 0.08 mW over 1.2's power.
export TOP_CTS_LEAF_SLEW = 0.12
export TOP_CTS_LEAF_CELL = sg13g2_buf_2
