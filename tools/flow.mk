# Slice layout through the stock flow, run by laypnr

FLOW_HOME ?= /opt/orfs/flow
ROUTER ?= /usr/local/bin/laypnr
SLICE_NETLIST ?= $(BUILD)/rob_slice/synth/rob_slice.v
SLICE_SDC ?= constraints/rob_slice.sdc
SLICE_WORK ?= $(BUILD)/rob_slice/flow
SLICE_RESULTS = $(abspath $(SLICE_WORK))/results/ihp-sg13g2/rob_slice/base
SRAM_LEF = $${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# The netlist and constraints are copied in by hand, and make is told that they are
# old, so that it never starts synthesis of its own. A new copy drops the stage
# databases behind it.
# flow_make LEVEL WORK THREADS: the stock flow's make on a level's settings, with
# its work in a folder of the project's build; the ECO stages call it too.
flow_make = env HOME=$${HOME:-/tmp} $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(abspath $(2)) \
  OPENROAD_EXE=$(ROUTER) \
  NUM_CORES=$(3)

SLICE_MAKE = $(call flow_make,rob_slice,$(SLICE_WORK),$(THREADS)) \
  SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) \
  SLICE_SDC=$(abspath $(SLICE_SDC)) \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

SLICE_SAVE_DEF = STAGE_DB=$(SLICE_RESULTS)/$(1).odb STAGE_DEF=$(SLICE_RESULTS)/$(1).def \
  $(ROUTER) -exit -no_init -threads $(THREADS) flow/scripts/save_def.tcl > $(SLICE_RESULTS)/$(1).def.log

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/1_synth.sdc

$(SLICE_RESULTS)/1_2_yosys.sdc: $(SLICE_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/1_synth.sdc

.PHONY: floorplan-slice place-slice check-floorplan-slice check-floorplan-slice-fails report-place-slice run-slice image-place-slice clean-slice
.PHONY: cts-slice groute-slice route-slice gds-slice views-slice spef-slice image-route-slice report-route-slice
floorplan-slice: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc ## slice floorplan, macros, pins and power grid
	$(SLICE_MAKE) floorplan
	$(call SLICE_SAVE_DEF,2_floorplan)

place-slice: floorplan-slice ## slice global and detailed placement with scan chains
	$(SLICE_MAKE) place
	$(call SLICE_SAVE_DEF,3_place)

SLICE_CHECK = python3 scripts/check_floorplan.py --config flow/rob_slice/config.mk \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_512x16_c2_bm_bist.lef

check-floorplan-slice: ## hold the placed slice to its floorplan and scan targets
	$(SLICE_CHECK) --def $(SLICE_RESULTS)/3_place.def

# With the utilization band opened, only the flipped macro can fail the check.
check-floorplan-slice-fails: ## the floorplan check must reject the placed slice with one macro flipped
	python3 tests/cases/flip_macro.py $(SLICE_RESULTS)/3_place.def $(SLICE_RESULTS)/3_place_flipped.def
	! $(SLICE_CHECK) --band 0 100 --def $(SLICE_RESULTS)/3_place_flipped.def > $(SLICE_RESULTS)/3_place_flipped.check
	grep "^FAIL: .*stands N" $(SLICE_RESULTS)/3_place_flipped.check

clean-slice:
	rm -rf $(SLICE_WORK)

report-place-slice: ## placed slice timing at both corners
	$(SLICE_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/place_timing.tcl) RUN_LOG_NAME_STEM=3_place_timing

run-slice: ## any script in the slice flow's settings, as RUN_SCRIPT=path
	$(SLICE_MAKE) run RUN_SCRIPT=$(abspath $(RUN_SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(RUN_SCRIPT)))

image-place-slice: ## picture of the placed slice for the documents
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(SLICE_RESULTS)/3_place.def \
	  IMAGE_FILE=doc/images/rob_slice_placed.png IMAGE_RESOLUTION=1.6 \
	  timeout 300 openroad -no_init -exit scripts/layout_image.tcl > $(SLICE_RESULTS)/3_place_image.log

# The tree builder takes its settings as one list, which replaces the flow's own
# cluster size and buffer distance, so these are repeated from the slice settings.
SLICE_CTS_ARGS = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -sink_clustering_size $$(CTS_CLUSTER_SIZE) -distance_between_buffers $$(CTS_BUF_DISTANCE) -max_skew $$(SLICE_CTS_MAX_SKEW)'
SLICE_MAKE_LATE = $(SLICE_MAKE) $(SLICE_CTS_ARGS)
SLICE_SAVE_NEW_DEF = test $(SLICE_RESULTS)/$(1).def -nt $(SLICE_RESULTS)/$(1).odb || { $(call SLICE_SAVE_DEF,$(1)); }

cts-slice: place-slice ## slice clock tree, then setup and hold repair against the tree
	$(SLICE_MAKE_LATE) cts
	$(call SLICE_SAVE_NEW_DEF,4_cts)

groute-slice: cts-slice ## slice global route with timing repair and antenna diodes
	$(SLICE_MAKE_LATE) grt
	$(call SLICE_SAVE_NEW_DEF,5_1_grt)

route-slice: groute-slice ## slice detailed route and fill cells
	$(SLICE_MAKE_LATE) route
	$(call SLICE_SAVE_NEW_DEF,5_route)

gds-slice: route-slice ## slice final DEF, extraction and merged GDS
	$(SLICE_MAKE_LATE) finish

# Each corner's view is written in a session of its own, from constraints without
# the driving cell, which would otherwise be counted into every arc of the view.
SLICE_VIEW_SDC = $(SLICE_RESULTS)/rob_slice.views.sdc
SLICE_VIEW = $(SLICE_MAKE_LATE) run RUN_SCRIPT=$(abspath flow/scripts/slice_views.tcl) SLICE_VIEW_SDC=$(SLICE_VIEW_SDC)

views-slice: spef-slice ## slice LEF abstract and Liberty views at the slow, typical and fast corners
	grep -v '^set_driving_cell' $(SLICE_SDC) > $(SLICE_VIEW_SDC)
	$(SLICE_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow > /dev/null
	$(SLICE_VIEW) CORNERS=typ RUN_LOG_NAME_STEM=7_views_typ SLICE_VIEW_LEF=$(SLICE_RESULTS)/rob_slice.lef > /dev/null
	$(SLICE_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast > /dev/null
	ls -l $(SLICE_RESULTS)/rob_slice.lef $(SLICE_RESULTS)/rob_slice_slow.lib $(SLICE_RESULTS)/rob_slice_typ.lib $(SLICE_RESULTS)/rob_slice_fast.lib

SLICE_SPEF = $(SLICE_MAKE_LATE) run RUN_SCRIPT=$(abspath flow/scripts/spef_corners.tcl) RUN_LOG_NAME_STEM=7_spef_corners

spef-slice: gds-slice ## slice parasitics at the slow, typical and fast corners
	$(SLICE_SPEF) > /dev/null
	ls -l $(SLICE_RESULTS)/rob_slice_slow.spef $(SLICE_RESULTS)/rob_slice_typ.spef $(SLICE_RESULTS)/rob_slice_fast.spef

report-route-slice: ## routed slice timing at each corner on extracted wires, a session for each
	for corner in slow fast; do \
	  $(SLICE_MAKE_LATE) run RUN_SCRIPT=$(abspath flow/scripts/slice_route_timing.tcl) CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=6_route_timing_$$corner > /dev/null || exit 1; \
	  grep -E '^(Corner|tns|wns|worst slack)' $(SLICE_WORK)/logs/ihp-sg13g2/rob_slice/base/6_route_timing_$$corner.log; \
	done

image-route-slice: ## picture of the routed slice for the documents
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(SLICE_RESULTS)/6_final.def \
	  IMAGE_FILE=doc/images/rob_slice_routed.png IMAGE_RESOLUTION=1.6 \
	  timeout 300 openroad -no_init -exit flow/scripts/slice_image.tcl > $(SLICE_RESULTS)/6_image.log
