# rob_top layout settings
export DESIGN_NAME = rob_top
export DESIGN_NICKNAME = rob_top
export PLATFORM = ihp-sg13g2

TOP_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../scripts)

# Netlist, constraints and the slice's abstract
# Without a timing view of rob_slice the slices are black boxes: paths into and
# out of them are not timed at this level until TOP_SLICE_SLOW_LIB is given.
export SYNTH_NETLIST_FILES ?= $(TOP_NETLIST)
export SDC_FILE ?= $(TOP_SDC)
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(TOP_SLICE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(TOP_SLICE_FAST_LIB)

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

# Slices and pins
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export TAPCELL_TCL = $(TOP_SCRIPTS)/top_rows.tcl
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
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_regions.tcl
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_spine_report.tcl
