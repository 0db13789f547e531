# Top layout to GDS: the stock flow, run by laypnr

FLOW_HOME ?= /opt/orfs/flow
ROUTER ?= /usr/local/bin/laypnr
TOP_NETLIST ?= $(BUILD)/rob_top/synth/rob_top.v
TOP_SDC ?= constraints/rob_top.flow.sdc
TOP_SLICE_SOURCE ?= $(BUILD)/rob_slice/flow/results/ihp-sg13g2/rob_slice/base
TOP_SLICE_VIEWS ?= $(BUILD)/rob_top/slice_views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/rob_slice.lef
TOP_SLICE_SLOW_LIB ?= $(TOP_SLICE_VIEWS)/rob_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(TOP_SLICE_VIEWS)/rob_slice_fast.lib
TOP_SLICE_GDS ?= $(TOP_SLICE_VIEWS)/rob_slice_merge.gds
TOP_WORK ?= $(BUILD)/rob_top/flow
TOP_RESULTS = $(abspath $(TOP_WORK))/results/ihp-sg13g2/rob_top/base
TOP_REPORTS = $(abspath $(TOP_WORK))/reports/ihp-sg13g2/rob_top/base

# The netlist is copied in by hand and make is told that it and the constraints
# are old, so that the flow never starts a synthesis of its own. The constraints
# file sources its neighbours, so the flow gets a one-line file that sources it
# where it stands. A new netlist, abstract or setting drops the stage databases
# behind it.
TOP_MAKE = $(call flow_make,rob_top,$(TOP_WORK),$(THREADS)) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
  TOP_SDC=$(TOP_RESULTS)/1_2_yosys.sdc \
  TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
  TOP_SLICE_SLOW_LIB=$(abspath $(TOP_SLICE_SLOW_LIB)) \
  TOP_SLICE_FAST_LIB=$(abspath $(TOP_SLICE_FAST_LIB)) \
  TOP_SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_SAVE_DEF = STAGE_DB=$(TOP_RESULTS)/$(1).odb STAGE_DEF=$(TOP_RESULTS)/$(1).def \
  $(ROUTER) -exit -no_init -threads $(THREADS) flow/scripts/top_save_def.tcl > $(TOP_RESULTS)/$(1).def.log

# The slice's views are copied, so that a slice run started meanwhile leaves the
# top's inputs as they were; the typical view goes along for sign-off.
TOP_SLICE_FILES := rob_slice.lef rob_slice_slow.lib rob_slice_typ.lib rob_slice_fast.lib 6_final.gds
$(addprefix $(TOP_SLICE_VIEWS)/,$(TOP_SLICE_FILES)): $(TOP_SLICE_VIEWS)/%: $(TOP_SLICE_SOURCE)/%
	mkdir -p $(@D)
	cp $< $@

# A clean checkout has no slice yet, so the slice is built to its views first.
$(addprefix $(TOP_SLICE_SOURCE)/,$(TOP_SLICE_FILES)) &:
	$(MAKE) --no-print-directory views-slice

# The merge gets the slice's GDS with the kit's cells emptied, and the SRAMs' own.
TOP_SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
TOP_KIT_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(TOP_SRAM_GDS)/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(TOP_SRAM_GDS)/RM_IHPSG13_2P_512x16_c2_bm_bist.gds
$(TOP_SLICE_VIEWS)/rob_slice_merge.gds: $(TOP_SLICE_VIEWS)/6_final.gds flow/scripts/top_slice_gds.py
	$${PYTHON_EXE:-python3} flow/scripts/top_slice_gds.py $< $@ $(TOP_KIT_GDS)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(addprefix $(TOP_SLICE_VIEWS)/,$(TOP_SLICE_FILES)) $(TOP_SLICE_GDS) \
  flow/rob_top/config.mk $(wildcard flow/scripts/top_*.tcl) flow/scripts/scan_swap.tcl flow/scripts/scan_chains.tcl
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $@
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC) $(wildcard constraints/rob_top*.sdc)
	mkdir -p $(@D)
	echo 'source $(abspath $(TOP_SDC))' > $@
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc

.PHONY: floorplan-top place-top cts-top groute-top route-top gds-top spef-top views-top report-top image-route-top clean-top
floorplan-top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc ## top floorplan: slices, pins, scan flops and power grid
	$(TOP_MAKE) floorplan
	$(call TOP_SAVE_DEF,2_floorplan)

place-top: floorplan-top ## top global and detailed placement, with the top's scan chains
	$(TOP_MAKE) place
	$(call TOP_SAVE_DEF,3_place)

# The tree builder takes its settings as one list, which replaces the flow's own
# cluster size and buffer distance, so these are repeated from the top settings.
TOP_CTS_ARGS = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -sink_clustering_size $$(CTS_CLUSTER_SIZE) -distance_between_buffers $$(CTS_BUF_DISTANCE) -max_skew $$(TOP_CTS_MAX_SKEW)'
TOP_MAKE_LATE = $(TOP_MAKE) $(TOP_CTS_ARGS)
TOP_SAVE_NEW_DEF = test $(TOP_RESULTS)/$(1).def -nt $(TOP_RESULTS)/$(1).odb || { $(call TOP_SAVE_DEF,$(1)); }

cts-top: place-top ## top clock tree, then setup and hold repair against the tree
	$(TOP_MAKE_LATE) cts
	$(call TOP_SAVE_NEW_DEF,4_cts)

groute-top: cts-top ## top global route with the slices' diodes, antenna repair and the spine's congestion report
	$(TOP_MAKE_LATE) grt
	$(call TOP_SAVE_NEW_DEF,5_1_grt)
	cat $(TOP_REPORTS)/5_1_spine.rpt

route-top: groute-top ## top detailed route and fill cells
	$(TOP_MAKE_LATE) route
	$(call TOP_SAVE_NEW_DEF,5_route)

gds-top: route-top ## top final DEF, extraction and GDS merged with the slices'
	$(TOP_MAKE_LATE) finish

clean-top:
	rm -rf $(TOP_WORK)

TOP_SPEF = $(TOP_MAKE_LATE) run RUN_SCRIPT=$(abspath flow/scripts/spef_corners.tcl) RUN_LOG_NAME_STEM=7_spef_corners

spef-top: gds-top ## top parasitics at the slow, typical and fast corners
	$(TOP_SPEF) > /dev/null
	ls -l $(TOP_RESULTS)/rob_top_slow.spef $(TOP_RESULTS)/rob_top_typ.spef $(TOP_RESULTS)/rob_top_fast.spef

# Each corner's view is written in a session of its own, on that corner's
# parasitics, from the flow's constraints without the driving cell, which would
# otherwise be counted into every arc. The typical session reads the slice's
# typical view, which the flow itself never loads.
TOP_VIEW_SDC = $(TOP_RESULTS)/rob_top.views.sdc
TOP_VIEW = $(TOP_MAKE_LATE) run RUN_SCRIPT=$(abspath flow/scripts/top_views.tcl) TOP_VIEW_SDC=$(TOP_VIEW_SDC)

views-top: spef-top ## top LEF abstract and Liberty views at the slow, typical and fast corners
	mkdir -p $(dir $(TOP_VIEW_SDC))
	{ grep -v '^set_driving_cell' constraints/rob_top.sdc; grep -v '^source ' $(TOP_SDC); } > $(TOP_VIEW_SDC)
	$(TOP_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow > /dev/null
	$(TOP_VIEW) CORNERS=typ ADDITIONAL_TYP_LIBS=$(abspath $(TOP_SLICE_VIEWS))/rob_slice_typ.lib \
	  TOP_VIEW_LEF=$(TOP_RESULTS)/rob_top.lef RUN_LOG_NAME_STEM=7_views_typ > /dev/null
	$(TOP_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast > /dev/null
	ls -l $(TOP_RESULTS)/rob_top.lef $(TOP_RESULTS)/rob_top_slow.lib $(TOP_RESULTS)/rob_top_typ.lib $(TOP_RESULTS)/rob_top_fast.lib

# Each corner is timed in a session of its own on the stage's database
TOP_STAGE ?= 5_1_grt
report-top: ## timing of a stage of the top (TOP_STAGE, default 5_1_grt) at each corner, a session for each
	for corner in slow fast; do \
	  $(TOP_MAKE_LATE) run RUN_SCRIPT=$(abspath flow/scripts/top_stage_timing.tcl) CORNERS=$$corner TOP_STAGE=$(TOP_STAGE) \
	    RUN_LOG_NAME_STEM=$(TOP_STAGE)_timing_$$corner > /dev/null || exit 1; \
	  grep -E '^(Corner|tns|wns|worst slack|clock arrival)' $(TOP_WORK)/logs/ihp-sg13g2/rob_top/base/$(TOP_STAGE)_timing_$$corner.log; \
	done

image-route-top: ## picture of the routed top for the documents
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(TOP_RESULTS)/6_final.def \
	  TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) IMAGE_FILE=doc/images/rob_top_routed.png IMAGE_RESOLUTION=2.5 \
	  timeout 600 openroad -no_init -exit flow/scripts/top_route_image.tcl > $(TOP_RESULTS)/6_image.log
