# Release 1.2: synthesis (gatesyn) and layout (laypnr through the stock flow) of the
# 133 MHz speed grade, both levels from synthesis on the updated kit
# Folders, shared with mk/grade133.mk, which make reads after this file
GRADE_DIR := $(BUILD)/grade133
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PLATFORM := $(GRADE_DIR)/platform
GRADE_SLICE_SYNTH := $(GRADE_DIR)/rob_slice/synth
GRADE_TOP_SYNTH := $(GRADE_DIR)/rob_top/synth
GRADE_CONSTRAINTS := constraints/grade133
GRADE_DONT_USE = SYNTH_DONT_USE_FILE=$(abspath $(KIT_UPDATE))/dont_use.txt

.PHONY: synth-slice-133 synth-top-133

synth-slice-133: $(GRADE_SLICE_SYNTH)/rob_slice.v ## synthesize 1.2's slice at 7.50 ns with the updated kit's don't-use list

synth-top-133: $(GRADE_TOP_SYNTH)/rob_top.v ## synthesize 1.2's top at 7.50 ns with the updated kit's don't-use list, slices as black boxes

$(GRADE_SLICE_SYNTH)/rob_slice.v: $(GRADE_SRC)/patched tools/synth.tcl designs/rob_slice_133.json $(GRADE_CONSTRAINTS)/rob_slice_133.sdc | kit-update
	rm -rf $(@D)
	mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) $(GRADE_DONT_USE) gatesyn tools/synth.tcl rob_slice $(@D) $(GRADE_CONSTRAINTS)/rob_slice_133.sdc $(SYNTH_THREADS) "" \
	  $(call design_files,rob_slice_133) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D)/cells.txt) | tee $(@D)/counts.txt
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log

$(GRADE_TOP_SYNTH)/rob_top.v: $(GRADE_SRC)/patched tools/synth.tcl designs/rob_top_133.json $(GRADE_CONSTRAINTS)/rob_top_133.sdc $(GRADE_CONSTRAINTS)/rob_top_133.flow.sdc | kit-update
	rm -rf $(@D)
	mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) $(GRADE_DONT_USE) gatesyn tools/synth.tcl rob_top $(@D) $(GRADE_CONSTRAINTS)/rob_top_133.flow.sdc $(SYNTH_THREADS) rob_slice \
	  $(call design_files,rob_top_133) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D)/cells.txt) | tee $(@D)/counts.txt
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# Layout
# Both levels run the stock flow on their 1.2 settings and on the updated kit's
# platform (mk/grade133.mk). As in 1.0, the netlist and constraints are copied in
# and make is told that they are old, so that the flow never synthesizes.
GRADE_SLICE_WORK := $(GRADE_DIR)/rob_slice/flow
GRADE_SLICE_RESULTS = $(abspath $(GRADE_SLICE_WORK))/results/ihp-sg13g2/rob_slice/base
GRADE_SLICE_SDC := $(GRADE_CONSTRAINTS)/rob_slice_133.sdc
GRADE_CTS_ARGS = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -sink_clustering_size $$(CTS_CLUSTER_SIZE) -distance_between_buffers $$(CTS_BUF_DISTANCE) -max_skew $$(GRADE_CTS_MAX_SKEW)'

GRADE_SLICE_MAKE = $(call flow_make,rob_slice_133,$(GRADE_SLICE_WORK),$(THREADS)) \
  PLATFORM_DIR=$(abspath $(GRADE_PLATFORM)) \
  SLICE_NETLIST=$(abspath $(GRADE_SLICE_SYNTH))/rob_slice.v \
  SLICE_SDC=$(abspath $(GRADE_SLICE_SDC)) \
  $(GRADE_CTS_ARGS) \
  -o $(GRADE_SLICE_RESULTS)/1_2_yosys.v -o $(GRADE_SLICE_RESULTS)/1_2_yosys.sdc

# grade_save_def RESULTS STAGE: the stage's DEF beside its database, for sign-off and the open tools
grade_save_def = test $(1)/$(2).def -nt $(1)/$(2).odb || { STAGE_DB=$(1)/$(2).odb STAGE_DEF=$(1)/$(2).def \
  $(ROUTER) -exit -no_init -threads $(THREADS) flow/scripts/save_def.tcl > $(1)/$(2).def.log; }

$(GRADE_SLICE_RESULTS)/1_2_yosys.v: $(GRADE_SLICE_SYNTH)/rob_slice.v $(GRADE_PLATFORM)/kit_files flow/rob_slice_133/config.mk
	mkdir -p $(@D)
	cp $< $@
	rm -f $(GRADE_SLICE_RESULTS)/1_synth.odb $(GRADE_SLICE_RESULTS)/1_synth.sdc

$(GRADE_SLICE_RESULTS)/1_2_yosys.sdc: $(GRADE_SLICE_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(GRADE_SLICE_RESULTS)/1_synth.odb $(GRADE_SLICE_RESULTS)/1_synth.sdc

.PHONY: floorplan-slice-133 place-slice-133 cts-slice-133 groute-slice-133 route-slice-133 gds-slice-133 report-place-slice-133
floorplan-slice-133: $(GRADE_SLICE_RESULTS)/1_2_yosys.v $(GRADE_SLICE_RESULTS)/1_2_yosys.sdc ## 1.2 slice floorplan, macros, pins and power grid
	$(GRADE_SLICE_MAKE) floorplan
	$(call grade_save_def,$(GRADE_SLICE_RESULTS),2_floorplan)

place-slice-133: floorplan-slice-133 ## 1.2 slice placement with scan chains
	$(GRADE_SLICE_MAKE) place
	$(call grade_save_def,$(GRADE_SLICE_RESULTS),3_place)

report-place-slice-133: ## placed 1.2 slice timing at both corners
	$(GRADE_SLICE_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/place_timing.tcl) RUN_LOG_NAME_STEM=3_place_timing

cts-slice-133: place-slice-133 ## 1.2 slice clock tree, then setup and hold repair against the tree
	$(GRADE_SLICE_MAKE) cts
	$(call grade_save_def,$(GRADE_SLICE_RESULTS),4_cts)

groute-slice-133: cts-slice-133 ## 1.2 slice global route with timing repair and antenna diodes
	$(GRADE_SLICE_MAKE) grt
	$(call grade_save_def,$(GRADE_SLICE_RESULTS),5_1_grt)

route-slice-133: groute-slice-133 ## 1.2 slice detailed route and fill cells
	$(GRADE_SLICE_MAKE) route
	$(call grade_save_def,$(GRADE_SLICE_RESULTS),5_route)

gds-slice-133: route-slice-133 ## 1.2 slice final DEF, extraction and merged GDS
	$(GRADE_SLICE_MAKE) finish

# The routed slice, remade when its netlist, constraints or settings change
$(addprefix $(GRADE_SLICE_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.def) &: $(GRADE_SLICE_RESULTS)/1_2_yosys.v $(GRADE_SLICE_RESULTS)/1_2_yosys.sdc
	$(MAKE) --no-print-directory gds-slice-133

# grade_corner_view MAKE RESULTS LEVEL WORK VIEW_SDC EXTRA: the target's Liberty at corner $*, with
# that corner alone loaded and its own SPEF read; the typical session writes the LEF too
define grade_corner_view
	$(1) run RUN_SCRIPT=$(abspath flow/scripts/corner_view.tcl) CORNERS=$* $(6) \
	  VIEW_DATABASE=$(2)/6_final.odb VIEW_SDC=$(abspath $(5)) \
	  VIEW_SPEF=$(2)/$(3)_$*.spef VIEW_LIBERTY=$@ \
	  $(if $(filter typ,$*),VIEW_LEF=$(2)/$(3).lef) RUN_LOG_NAME_STEM=7_view_$* > /dev/null
	grep -E '^worst slack' $(4)/logs/ihp-sg13g2/$(3)/base/7_view_$*.log
endef

# Slice views
# The views' constraints have no driving cell and no port delays, which no model holds.
# Each corner's view is timed on that corner's SPEF from the open extraction (mk/grade133.mk).
GRADE_VIEW_CORNERS := slow typ fast
GRADE_SLICE_VIEW_SDC = $(GRADE_SLICE_RESULTS)/rob_slice.views.sdc

.PHONY: views-slice-133

$(GRADE_SLICE_VIEW_SDC): $(GRADE_SLICE_SDC) scripts/standalone_sdc.py
	mkdir -p $(@D)
	python3 scripts/standalone_sdc.py $< --drop set_driving_cell --drop set_input_delay --drop set_output_delay -o $@

$(GRADE_SLICE_RESULTS)/rob_slice_%.lib: $(GRADE_SLICE_RESULTS)/6_final.odb $(GRADE_SLICE_RESULTS)/rob_slice_%.spef $(GRADE_SLICE_VIEW_SDC) flow/scripts/corner_view.tcl
	$(call grade_corner_view,$(GRADE_SLICE_MAKE),$(GRADE_SLICE_RESULTS),rob_slice,$(GRADE_SLICE_WORK),$(GRADE_SLICE_VIEW_SDC))

$(GRADE_SLICE_RESULTS)/rob_slice.lef: $(GRADE_SLICE_RESULTS)/rob_slice_typ.lib
	test -s $@ || { rm -f $<; $(MAKE) --no-print-directory $<; }

views-slice-133: $(foreach corner,$(GRADE_VIEW_CORNERS),$(GRADE_SLICE_RESULTS)/rob_slice_$(corner).lib) $(GRADE_SLICE_RESULTS)/rob_slice.lef ## 1.2 slice LEF and Liberty of each corner on its own SPEF

# Top layout on the 1.2 slices
# The slice's views are copied, so that a slice run started meanwhile leaves the
# top's inputs as they were. The merge gets the slice's GDS with the kit's cells
# emptied, and the SRAMs' own.
GRADE_TOP_WORK := $(GRADE_DIR)/rob_top/flow
GRADE_TOP_RESULTS = $(abspath $(GRADE_TOP_WORK))/results/ihp-sg13g2/rob_top/base
GRADE_TOP_REPORTS = $(abspath $(GRADE_TOP_WORK))/reports/ihp-sg13g2/rob_top/base
GRADE_TOP_SDC := $(GRADE_CONSTRAINTS)/rob_top_133.flow.sdc
GRADE_SLICE_VIEWS := $(GRADE_DIR)/rob_top/slice_views
GRADE_SLICE_VIEW_FILES := rob_slice.lef rob_slice_slow.lib rob_slice_typ.lib rob_slice_fast.lib 6_final.gds 6_final.v \
  rob_slice_slow.spef rob_slice_typ.spef rob_slice_fast.spef

GRADE_TOP_MAKE = $(call flow_make,rob_top_133,$(GRADE_TOP_WORK),$(THREADS)) \
  PLATFORM_DIR=$(abspath $(GRADE_PLATFORM)) \
  TOP_NETLIST=$(abspath $(GRADE_TOP_SYNTH))/rob_top.v \
  TOP_SDC=$(GRADE_TOP_RESULTS)/1_2_yosys.sdc \
  TOP_SLICE_LEF=$(abspath $(GRADE_SLICE_VIEWS))/rob_slice.lef \
  TOP_SLICE_SLOW_LIB=$(abspath $(GRADE_SLICE_VIEWS))/rob_slice_slow.lib \
  TOP_SLICE_FAST_LIB=$(abspath $(GRADE_SLICE_VIEWS))/rob_slice_fast.lib \
  TOP_SLICE_GDS=$(abspath $(GRADE_SLICE_VIEWS))/rob_slice_merge.gds \
  $(GRADE_CTS_ARGS) \
  -o $(GRADE_TOP_RESULTS)/1_2_yosys.v -o $(GRADE_TOP_RESULTS)/1_2_yosys.sdc

$(addprefix $(GRADE_SLICE_VIEWS)/,$(GRADE_SLICE_VIEW_FILES)): $(GRADE_SLICE_VIEWS)/%: $(GRADE_SLICE_RESULTS)/%
	mkdir -p $(@D)
	cp $< $@

$(GRADE_SLICE_VIEWS)/rob_slice_merge.gds: $(GRADE_SLICE_VIEWS)/6_final.gds flow/scripts/top_slice_gds.py
	$${PYTHON_EXE:-python3} flow/scripts/top_slice_gds.py $< $@ $(TOP_KIT_GDS)

$(GRADE_TOP_RESULTS)/1_2_yosys.v: $(GRADE_TOP_SYNTH)/rob_top.v $(addprefix $(GRADE_SLICE_VIEWS)/,$(GRADE_SLICE_VIEW_FILES)) \
  $(GRADE_SLICE_VIEWS)/rob_slice_merge.gds $(GRADE_PLATFORM)/kit_files flow/rob_top_133/config.mk
	mkdir -p $(@D)
	cp $< $@
	rm -f $(GRADE_TOP_RESULTS)/1_synth.odb $(GRADE_TOP_RESULTS)/1_synth.sdc

$(GRADE_TOP_RESULTS)/1_2_yosys.sdc: $(GRADE_TOP_SDC) $(wildcard $(GRADE_CONSTRAINTS)/rob_top_133*.sdc)
	mkdir -p $(@D)
	echo 'source $(abspath $(GRADE_TOP_SDC))' > $@
	rm -f $(GRADE_TOP_RESULTS)/1_synth.odb $(GRADE_TOP_RESULTS)/1_synth.sdc

.PHONY: floorplan-top-133 place-top-133 cts-top-133 groute-top-133 route-top-133 gds-top-133 report-top-133
floorplan-top-133: $(GRADE_TOP_RESULTS)/1_2_yosys.v $(GRADE_TOP_RESULTS)/1_2_yosys.sdc ## 1.2 top floorplan: slices, pins, scan flops and power grid
	$(GRADE_TOP_MAKE) floorplan
	$(call grade_save_def,$(GRADE_TOP_RESULTS),2_floorplan)

place-top-133: floorplan-top-133 ## 1.2 top placement with the top's scan chains
	$(GRADE_TOP_MAKE) place
	$(call grade_save_def,$(GRADE_TOP_RESULTS),3_place)

cts-top-133: place-top-133 ## 1.2 top clock tree, then setup and hold repair against the tree
	$(GRADE_TOP_MAKE) cts
	$(call grade_save_def,$(GRADE_TOP_RESULTS),4_cts)

groute-top-133: cts-top-133 ## 1.2 top global route with the slices' diodes and antenna repair
	$(GRADE_TOP_MAKE) grt
	$(call grade_save_def,$(GRADE_TOP_RESULTS),5_1_grt)
	cat $(GRADE_TOP_REPORTS)/5_1_spine.rpt

route-top-133: groute-top-133 ## 1.2 top detailed route and fill cells
	$(GRADE_TOP_MAKE) route
	$(call grade_save_def,$(GRADE_TOP_RESULTS),5_route)

gds-top-133: route-top-133 ## 1.2 top final DEF, extraction and GDS merged with the slices'
	$(GRADE_TOP_MAKE) finish

# Each corner is timed in a session of its own on the stage's database
GRADE_TOP_STAGE ?= 5_1_grt
report-top-133: ## timing of a stage of the 1.2 top (GRADE_TOP_STAGE, default 5_1_grt) at each corner
	for corner in slow fast; do \
	  $(GRADE_TOP_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/top_stage_timing.tcl) CORNERS=$$corner TOP_STAGE=$(GRADE_TOP_STAGE) \
	    RUN_LOG_NAME_STEM=$(GRADE_TOP_STAGE)_timing_$$corner > /dev/null || exit 1; \
	  grep -E '^(Corner|tns|wns|worst slack|clock arrival)' $(GRADE_TOP_WORK)/logs/ihp-sg13g2/rob_top/base/$(GRADE_TOP_STAGE)_timing_$$corner.log; \
	done

# Top parasitics and views
# As the slice's, each corner with the slice's view of the same corner.
GRADE_TOP_VIEW_SDC = $(GRADE_TOP_RESULTS)/rob_top.views.sdc

$(addprefix $(GRADE_TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.def) &: $(GRADE_TOP_RESULTS)/1_2_yosys.v $(GRADE_TOP_RESULTS)/1_2_yosys.sdc
	$(MAKE) --no-print-directory gds-top-133

$(GRADE_TOP_VIEW_SDC): $(GRADE_TOP_SDC) $(wildcard $(GRADE_CONSTRAINTS)/rob_top_133*.sdc) scripts/standalone_sdc.py
	mkdir -p $(@D)
	python3 scripts/standalone_sdc.py $< --drop set_driving_cell --drop set_input_delay --drop set_output_delay -o $@

$(GRADE_TOP_RESULTS)/rob_top_%.lib: $(GRADE_TOP_RESULTS)/6_final.odb $(GRADE_TOP_RESULTS)/rob_top_%.spef $(GRADE_TOP_VIEW_SDC) \
  $(GRADE_SLICE_VIEWS)/rob_slice_%.lib flow/scripts/corner_view.tcl
	$(call grade_corner_view,$(GRADE_TOP_MAKE),$(GRADE_TOP_RESULTS),rob_top,$(GRADE_TOP_WORK),$(GRADE_TOP_VIEW_SDC),ADDITIONAL_TYP_LIBS=$(abspath $(GRADE_SLICE_VIEWS))/rob_slice_typ.lib)

$(GRADE_TOP_RESULTS)/rob_top.lef: $(GRADE_TOP_RESULTS)/rob_top_typ.lib
	test -s $@ || { rm -f $<; $(MAKE) --no-print-directory $<; }

# Constraints that stand alone, measured on an open extraction of each routed DEF
# (standalone_sdcs of tools/clear_views.mk)
GRADE_SLICE_SDC_WORK := $(GRADE_DIR)/rob_slice/sdc
GRADE_TOP_SDC_WORK := $(GRADE_DIR)/rob_top/sdc

$(GRADE_SLICE_SDC_WORK)/rob_slice.func.sdc $(GRADE_SLICE_SDC_WORK)/rob_slice.shift.sdc &: $(GRADE_SLICE_RESULTS)/6_final.def \
  $(wildcard $(GRADE_CONSTRAINTS)/rob_slice_133*.sdc) scripts/standalone_sdc.py scripts/clock_arrivals.tcl scripts/layout_parasitics.tcl
	$(call standalone_sdcs,rob_slice,$(GRADE_SLICE_RESULTS)/6_final.def,$(GRADE_CONSTRAINTS)/rob_slice_133,$(GRADE_SLICE_SDC_WORK))

$(GRADE_TOP_SDC_WORK)/rob_top.func.sdc $(GRADE_TOP_SDC_WORK)/rob_top.shift.sdc &: CLEAR_TOP_SLICE_VIEWS = $(GRADE_SLICE_VIEWS)
$(GRADE_TOP_SDC_WORK)/rob_top.func.sdc $(GRADE_TOP_SDC_WORK)/rob_top.shift.sdc &: $(GRADE_TOP_RESULTS)/6_final.def \
  $(wildcard $(GRADE_CONSTRAINTS)/rob_top_133*.sdc) $(addprefix $(GRADE_SLICE_VIEWS)/,$(GRADE_SLICE_VIEW_FILES)) \
  scripts/standalone_sdc.py scripts/clock_arrivals.tcl scripts/layout_parasitics.tcl
	$(call standalone_sdcs,rob_top,$(GRADE_TOP_RESULTS)/6_final.def,$(GRADE_CONSTRAINTS)/rob_top_133,$(GRADE_TOP_SDC_WORK))

# Collection into build/views/grade133, named as the released views (clear_collect)
GRADE_VIEWS_OUT := $(BUILD)/views/grade133
GRADE_SLICE_HANDOFF = $(GRADE_SLICE_RESULTS)/6_final.gds:rob_slice.gds $(GRADE_SLICE_RESULTS)/rob_slice.lef:rob_slice.lef \
  $(GRADE_SLICE_RESULTS)/6_final.v:rob_slice.v \
  $(foreach corner,$(GRADE_VIEW_CORNERS),$(GRADE_SLICE_RESULTS)/rob_slice_$(corner).lib:rob_slice_$(corner).lib \
    $(GRADE_SLICE_RESULTS)/rob_slice_$(corner).spef:rob_slice_$(corner).spef) \
  $(foreach mode,func shift,$(GRADE_SLICE_SDC_WORK)/rob_slice.$(mode).sdc:rob_slice.$(mode).sdc)
GRADE_TOP_HANDOFF = $(GRADE_TOP_RESULTS)/6_final.gds:rob_top.gds $(GRADE_TOP_RESULTS)/rob_top.lef:rob_top.lef \
  $(GRADE_TOP_RESULTS)/6_final.v:rob_top.v \
  $(foreach corner,$(GRADE_VIEW_CORNERS),$(GRADE_TOP_RESULTS)/rob_top_$(corner).lib:rob_top_$(corner).lib \
    $(GRADE_TOP_RESULTS)/rob_top_$(corner).spef:rob_top_$(corner).spef) \
  $(foreach mode,func shift,$(GRADE_TOP_SDC_WORK)/rob_top.$(mode).sdc:rob_top.$(mode).sdc)

.PHONY: views-top-133 views-133
views-top-133: $(foreach corner,$(GRADE_VIEW_CORNERS),$(GRADE_TOP_RESULTS)/rob_top_$(corner).lib) $(GRADE_TOP_RESULTS)/rob_top.lef ## 1.2 top LEF and Liberty of each corner on its own SPEF

views-133: views-slice-133 views-top-133 $(GRADE_SLICE_SDC_WORK)/rob_slice.func.sdc $(GRADE_TOP_SDC_WORK)/rob_top.func.sdc ## 1.2 hand-off views of both levels, built as needed, collected into build/views/grade133
	$(call clear_collect,rob_slice,$(GRADE_VIEWS_OUT)/rob_slice,$(GRADE_SLICE_HANDOFF))
	$(call clear_collect,rob_top,$(GRADE_VIEWS_OUT)/rob_top,$(GRADE_TOP_HANDOFF))

# Four-state check of 1.2's top after reset, run by poppy as xcheck-top
GRADE_XCHECK_DIR := $(BUILD)/owncheck/grade133/xcheck
.PHONY: xcheck-133

$(GRADE_XCHECK_DIR)/files.f: designs/rob_top_133.json $(GRADE_SRC)/patched
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/rob_top_133.json"))["files"]))' > $@
	@for model in $(XCHECK_MODELS) tb/xcheck/rob_top_xcheck.sv; do echo $$model; done >> $@

xcheck-133: $(GRADE_XCHECK_DIR)/files.f ## no control output of 1.2's rob_top unknown after reset, in four states
	@$(XCHECK_SIM) -f $< > $(GRADE_XCHECK_DIR)/run.log 2>&1; status=$$?; \
	grep -E '^FIGURE|unknown:' $(GRADE_XCHECK_DIR)/run.log; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(GRADE_XCHECK_DIR)/run.log; then echo "xcheck-133: PASS"; \
	else tail -n 5 $(GRADE_XCHECK_DIR)/run.log; echo "xcheck-133: FAIL (exit $$status), log in $(GRADE_XCHECK_DIR)/run.log"; exit 1; fi
