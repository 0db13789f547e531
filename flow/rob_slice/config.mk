# rob_slice layout settings
export DESIGN_NAME = rob_slice
export DESIGN_NICKNAME = rob_slice
export PLATFORM = ihp-sg13g2

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_SCRIPTS := $(SLICE_FLOW_DIR)/scripts
PDK_ROOT ?= /opt/pdk
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_BANK := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_SCOREBOARD := RM_IHPSG13_2P_512x16_c2_bm_bist

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(SLICE_NETLIST)
export SDC_FILE ?= $(SLICE_SDC)

# Views at both corners, SRAMs included
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_BANK).lef \
                         $(SRAM_DIR)/lef/$(SRAM_SCOREBOARD).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_BANK)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_SCOREBOARD)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_BANK)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_SCOREBOARD)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_BANK)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(SRAM_SCOREBOARD)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_BANK).gds \
                        $(SRAM_DIR)/gds/$(SRAM_SCOREBOARD).gds

# Floorplan
# A bank row is two 685.49 um macros, 1,370.98 um, and with an 18.6 um gap between
# them and a 15 um margin each side the slice is 1,420 um wide. The height holds two
# rows of 219.77 um and 558 um of logic between them. The core is 2,895 sites of
# 0.48 um by 264 rows of 3.78 um.
export DIE_AREA = 0 0 1420 1030
export CORE_AREA = 15.36 15.12 1404.96 1013.04
export MAKE_TRACKS = $(SLICE_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(SLICE_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(SLICE_SCRIPTS)/scan_swap.tcl

# Macros and pins
export MACRO_PLACEMENT_TCL = $(SLICE_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_SCRIPTS)/pins.tcl
export SLICE_BANK0_MACROS = *g_bank\[0\]*
export SLICE_BANK1_MACROS = *g_bank\[1\]*
export SLICE_MACRO_HALO = 10
export MACRO_PLACE_HALO = $(SLICE_MACRO_HALO) $(SLICE_MACRO_HALO)
export SLICE_PIN_LAYER = Metal3

# Power grid
export PDN_TCL = $(SLICE_SCRIPTS)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_SCRIPTS)/scan_stitch.tcl
export SLICE_SCAN_CHAINS = 4
export SLICE_SCAN_SYNC_FIRST = *stage1*

# The placed cells fill about 54% of the free core. A target of 0.80 packs each
# unit tighter than that: against 0.62 it gave 9% less global-route wire, no
# congestion either way, and 0.14 ns less setup slack with 0.66 ns left.
export PLACE_DENSITY = 0.80
export TNS_END_PERCENT = 100

# The SRAM inputs need up to 1 ns of hold at the slow corner, so hold repair aims
# 0.1 ns past zero.
export HOLD_SLACK_MARGIN = 0.1

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at
# most 8 sinks. Clock wires from the east-edge pin get a buffer every 500 um at
# most. At 160 um the tree was 15 levels deep with 2.2 ns of insertion delay, at
# 500 um it is 7 levels and 1.2 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 500

# The tree may trade no more than 0.2 ns of skew for slack, so that the port
# registers stay near the mean arrival that the port budgets count from.
export SLICE_CTS_MAX_SKEW = 0.2

# Timing repair waits until the port budgets have been read again against the
# built tree, so the tree step's own repair is off and the hook does it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_SCRIPTS)/tree_repair.tcl
export LAYOUT_CONSTRAINTS = $(SDC_FILE)

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_SCRIPTS)/slice_groute.tcl

# Antennas
# The stock repair after global routing has no margin, so it is off and the hook
# repairs with diodes to 30% under the limit. Detailed routing cures the rest.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SLICE_SCRIPTS)/slice_antenna.tcl
export SLICE_ANTENNA_DIODE = sg13g2_antennanp
export SLICE_ANTENNA_MARGIN = 30

# Fill
# Plain fill cells only, because the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
