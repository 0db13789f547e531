# rob_top layout settings
export DESIGN_NAME = rob_top
export DESIGN_NICKNAME = rob_top
export PLATFORM = ihp-sg13g2

TOP_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../scripts)

# Netlist, constraints and the slice's views
# The slice comes as its routed abstract, its GDS and a Liberty view of each
# corner, each written in a session of its own so that the fast view keeps the
# fast clock-to-output. Its GDS has the kit's cells emptied, so the SRAMs come
# from their own GDS, once.
export SYNTH_NETLIST_FILES ?= $(TOP_NETLIST)
export SDC_FILE ?= $(TOP_SDC)
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(TOP_SLICE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(TOP_SLICE_FAST_LIB)
PDK_ROOT ?= /opt/pdk
TOP_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
export ADDITIONAL_GDS = $(TOP_SLICE_GDS) \
                        $(TOP_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
                        $(TOP_SRAM_DIR)/RM_IHPSG13_2P_512x16_c2_bm_bist.gds

# Floorplan
# Two columns of 1,420 um slices around a 400 um spine, with 10 um to the die edge,
# make 3,260 um. Rows: a 200 um south band, two 1,030 um slices with a 60 um
# channel between them, and a 150 um north band, with 10 um margins, make 2,490 um.
# Core: 6,749 sites of 0.48 um from x 10.08, and 654 rows of 3.78 um from y 11.34,
# which leaves 6.5 um at the north edge for a north band of 150 um.
export DIE_AREA = 0 0 3260 2490
export CORE_AREA = 10.08 11.34 3249.60 2483.46
export MAKE_TRACKS = $(TOP_SCRIPTS)/top_tracks.tcl
export FASTROUTE_TCL = $(TOP_SCRIPTS)/top_fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_swap.tcl

# Slices and pins
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export TAPCELL_TCL = $(TOP_SCRIPTS)/top_rows.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_pdn_foot.tcl
export TOP_SOUTH_BAND = 200
export TOP_SLICE_CHANNEL = 60
export TOP_SLICE_HALO = 10
export TOP_PASSTHROUGH_DEPTH = 90
export TOP_FOOT_MARGIN = 30
export MACRO_PLACE_HALO = $(TOP_SLICE_HALO) $(TOP_SLICE_HALO)
export TOP_SOUTH_PIN_PITCH = 1.44
export TOP_NORTH_PIN_PITCH = 0.96

# Power grid
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl

# Placement
# The regions are made before the first placement, so that the scan chains are
# ordered by the places that the registers will keep.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100

# Scan
export TOP_SCAN_CORE_CHAINS = 16 17 18 19
export TOP_SCAN_APB_CHAIN = 20
export TOP_SCAN_SYNC_FIRST = *stage1*

# Clock tree
# Leaf clusters take at most 8 sinks, the kit's fanout limit. The slices' clock
# pins carry their own insertion delay in their timing views, which the tree
# builder balances against the top's registers.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 500
export TOP_CTS_MAX_SKEW = 0.2

# Timing repair waits for the port budgets to be read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/tree_repair.tcl
export LAYOUT_CONSTRAINTS = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# Setup is repaired to 0.3 ns. Sign-off's slow corner scales every capacitance by
# 1.12, and flat with the slices the top's paths read up to 0.17 ns worse, so with
# no margin the crossbar's grant path kept 28 ps at sign-off and missed flat.
export SETUP_SLACK_MARGIN = 0.3

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_slice_diodes.tcl

# Antennas
# The stock repair after global routing has no margin, so it is off. The hook
# routes every net again, repairs with diodes to 30% under the limit and then
# reports the spine.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_antenna.tcl
export TOP_ANTENNA_DIODE = sg13g2_antennanp
export TOP_ANTENNA_MARGIN = 30
export TOP_SPINE_REPORT = $(TOP_SCRIPTS)/top_spine_report.tcl

# Fill
# Plain fill cells only, because the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
