# Release 1.4: synthesis (gatesyn) and layout (laypnr through the stock flow) of 1.3's
# design with its two mends, both levels from synthesis on the updated kit
# Folders, shared with mk/r14.mk, which make reads after this file
R14_DIR := $(BUILD)/r14
R14_SLICE_SYNTH := $(R14_DIR)/rob_slice/synth
R14_TOP_SYNTH := $(R14_DIR)/rob_top/synth
R14_SRC := $(R14_DIR)/src
R14_OLD_SRC := $(R14_DIR)/src_13

.PHONY: synth-slice-14 synth-top-14

synth-slice-14: $(R14_SLICE_SYNTH)/rob_slice.v ## synthesize 1.4's slice at 7.50 ns with the updated kit's don't-use list

synth-top-14: $(R14_TOP_SYNTH)/rob_top.v ## synthesize 1.4's top at 7.50 ns with the updated kit's don't-use list, slices as black boxes

# Digest of what a level's synthesis reads: its design's file list and top, each
# listed file, the script and the constraints. It is written again only when it
# differs, so that a change of the bench alone synthesizes nothing again.
.PHONY: r14-synth-digests
r14-synth-digests:

$(R14_DIR)/rob_%/synth_inputs.sha256: $(R14_SRC)/patched r14-synth-digests | kit-update
	mkdir -p $(@D)
	python3 -c 'import hashlib, json, sys; design = json.load(open(sys.argv[1])); \
	  lines = ["top " + design["top"]] + [hashlib.sha256(open(name, "rb").read()).hexdigest() + "  " + name for name in design["files"] + sys.argv[2:]]; \
	  print("\n".join(lines))' designs/rob_$*_14.json tools/synth.tcl $(wildcard $(GRADE_CONSTRAINTS)/rob_$*_133*.sdc) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# 1.4's sources (mk/r14.mk), with 1.2's constraints and synthesis script
$(R14_SLICE_SYNTH)/rob_slice.v: $(R14_DIR)/rob_slice/synth_inputs.sha256 | kit-update
	rm -rf $(@D)
	mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) $(GRADE_DONT_USE) gatesyn tools/synth.tcl rob_slice $(@D) $(GRADE_CONSTRAINTS)/rob_slice_133.sdc $(SYNTH_THREADS) "" \
	  $(call design_files,rob_slice_14) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D)/cells.txt) | tee $(@D)/counts.txt
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log

$(R14_TOP_SYNTH)/rob_top.v: $(R14_DIR)/rob_top/synth_inputs.sha256 | kit-update
	rm -rf $(@D)
	mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) $(GRADE_DONT_USE) gatesyn tools/synth.tcl rob_top $(@D) $(GRADE_CONSTRAINTS)/rob_top_133.flow.sdc $(SYNTH_THREADS) rob_slice \
	  $(call design_files,rob_top_14) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D)/cells.txt) | tee $(@D)/counts.txt
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# Layout
# Both levels run the stock flow on 1.3's settings and on 1.2's platform of the
# updated kit. R14_SLICE_WORK and R14_TOP_WORK move a trial into a folder of its own.
R14_SLICE_WORK ?= $(R14_DIR)/rob_slice/flow
R14_SLICE_RESULTS = $(abspath $(R14_SLICE_WORK))/results/ihp-sg13g2/rob_slice/base
R14_SLICE_LOGS = $(abspath $(R14_SLICE_WORK))/logs/ihp-sg13g2/rob_slice/base
R14_SLICE_SDC := $(GRADE_CONSTRAINTS)/rob_slice_133.sdc
R14_SLICE_SETTINGS ?=

# The tree builder's flags, 1.2's, with a level's own flags after them:
# r14_cts_args FLAGS
r14_cts_args = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -sink_clustering_size $$(CTS_CLUSTER_SIZE) -distance_between_buffers $$(CTS_BUF_DISTANCE) -max_skew $$(GRADE_CTS_MAX_SKEW)$(1)'

R14_SLICE_MAKE = $(call flow_make,rob_slice_14,$(R14_SLICE_WORK),$(THREADS)) \
  PLATFORM_DIR=$(abspath $(GRADE_PLATFORM)) \
  SLICE_NETLIST=$(abspath $(R14_SLICE_SYNTH))/rob_slice.v \
  SLICE_SDC=$(abspath $(R14_SLICE_SDC)) \
  $(call r14_cts_args,) $(R14_SLICE_SETTINGS) \
  -o $(R14_SLICE_RESULTS)/1_2_yosys.v -o $(R14_SLICE_RESULTS)/1_2_yosys.sdc

$(R14_SLICE_RESULTS)/1_2_yosys.v: $(R14_SLICE_SYNTH)/rob_slice.v $(GRADE_PLATFORM)/kit_files flow/rob_slice_14/config.mk
	mkdir -p $(@D)
	cp $< $@
	rm -f $(R14_SLICE_RESULTS)/1_synth.odb $(R14_SLICE_RESULTS)/1_synth.sdc

$(R14_SLICE_RESULTS)/1_2_yosys.sdc: $(R14_SLICE_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(R14_SLICE_RESULTS)/1_synth.odb $(R14_SLICE_RESULTS)/1_synth.sdc

.PHONY: floorplan-slice-14 place-slice-14 cts-slice-14 groute-slice-14 route-slice-14 gds-slice-14
floorplan-slice-14: $(R14_SLICE_RESULTS)/1_2_yosys.v $(R14_SLICE_RESULTS)/1_2_yosys.sdc ## 1.4 slice floorplan, macros, pins and power grid
	$(R14_SLICE_MAKE) floorplan
	$(call grade_save_def,$(R14_SLICE_RESULTS),2_floorplan)

place-slice-14: floorplan-slice-14 ## 1.4 slice placement with scan chains and shared ties
	$(R14_SLICE_MAKE) place
	$(call grade_save_def,$(R14_SLICE_RESULTS),3_place)

cts-slice-14: place-slice-14 ## 1.4 slice clock tree, then setup and hold repair against the tree
	$(R14_SLICE_MAKE) cts
	$(call grade_save_def,$(R14_SLICE_RESULTS),4_cts)

groute-slice-14: cts-slice-14 ## 1.4 slice global route with timing repair and antenna diodes
	$(R14_SLICE_MAKE) grt
	$(call grade_save_def,$(R14_SLICE_RESULTS),5_1_grt)

route-slice-14: groute-slice-14 ## 1.4 slice detailed route and fill cells
	$(R14_SLICE_MAKE) route
	$(call grade_save_def,$(R14_SLICE_RESULTS),5_route)

gds-slice-14: route-slice-14 ## 1.4 slice final DEF, extraction and merged GDS
	$(R14_SLICE_MAKE) finish

$(addprefix $(R14_SLICE_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.def) &: $(R14_SLICE_RESULTS)/1_2_yosys.v $(R14_SLICE_RESULTS)/1_2_yosys.sdc
	$(MAKE) --no-print-directory gds-slice-14

# Slice views, as 1.2's: each corner's Liberty in a session of its own on that
# corner's SPEF from the open extraction (mk/r14.mk)
R14_SLICE_VIEW_SDC = $(R14_SLICE_RESULTS)/rob_slice.views.sdc

.PHONY: views-slice-14

$(R14_SLICE_VIEW_SDC): $(R14_SLICE_SDC) scripts/standalone_sdc.py
	mkdir -p $(@D)
	python3 scripts/standalone_sdc.py $< --drop set_driving_cell --drop set_input_delay --drop set_output_delay -o $@

$(R14_SLICE_RESULTS)/rob_slice_%.lib: $(R14_SLICE_RESULTS)/6_final.odb $(R14_SLICE_RESULTS)/rob_slice_%.spef $(R14_SLICE_VIEW_SDC) flow/scripts/corner_view.tcl
	$(call grade_corner_view,$(R14_SLICE_MAKE),$(R14_SLICE_RESULTS),rob_slice,$(R14_SLICE_WORK),$(R14_SLICE_VIEW_SDC))

$(R14_SLICE_RESULTS)/rob_slice.lef: $(R14_SLICE_RESULTS)/rob_slice_typ.lib
	test -s $@ || { rm -f $<; $(MAKE) --no-print-directory $<; }

views-slice-14: $(foreach corner,$(GRADE_VIEW_CORNERS),$(R14_SLICE_RESULTS)/rob_slice_$(corner).lib) $(R14_SLICE_RESULTS)/rob_slice.lef ## 1.4 slice LEF and Liberty of each corner on its own SPEF

# Top layout on the 1.4 slices, from 1.3's top settings
R14_TOP_WORK ?= $(R14_DIR)/rob_top/flow
R14_TOP_RESULTS = $(abspath $(R14_TOP_WORK))/results/ihp-sg13g2/rob_top/base
R14_TOP_REPORTS = $(abspath $(R14_TOP_WORK))/reports/ihp-sg13g2/rob_top/base
R14_TOP_LOGS = $(abspath $(R14_TOP_WORK))/logs/ihp-sg13g2/rob_top/base
R14_TOP_SDC := $(GRADE_CONSTRAINTS)/rob_top_133.flow.sdc
R14_SLICE_VIEWS := $(R14_DIR)/rob_top/slice_views
R14_TOP_SETTINGS ?=

R14_TOP_MAKE = $(call flow_make,rob_top_14,$(R14_TOP_WORK),$(THREADS)) \
  PLATFORM_DIR=$(abspath $(GRADE_PLATFORM)) \
  TOP_NETLIST=$(abspath $(R14_TOP_SYNTH))/rob_top.v \
  TOP_SDC=$(R14_TOP_RESULTS)/1_2_yosys.sdc \
  TOP_SLICE_LEF=$(abspath $(R14_SLICE_VIEWS))/rob_slice.lef \
  TOP_SLICE_SLOW_LIB=$(abspath $(R14_SLICE_VIEWS))/rob_slice_slow.lib \
  TOP_SLICE_FAST_LIB=$(abspath $(R14_SLICE_VIEWS))/rob_slice_fast.lib \
  TOP_SLICE_GDS=$(abspath $(R14_SLICE_VIEWS))/rob_slice_merge.gds \
  $(call r14_cts_args, -max_slew $$(TOP_CTS_LEAF_SLEW) -sink_clustering_buffer $$(TOP_CTS_LEAF_CELL)) $(R14_TOP_SETTINGS) \
  -o $(R14_TOP_RESULTS)/1_2_yosys.v -o $(R14_TOP_RESULTS)/1_2_yosys.sdc

$(addprefix $(R14_SLICE_VIEWS)/,$(GRADE_SLICE_VIEW_FILES)): $(R14_SLICE_VIEWS)/%: $(R14_SLICE_RESULTS)/%
	mkdir -p $(@D)
	cp $< $@

$(R14_SLICE_VIEWS)/rob_slice_merge.gds: $(R14_SLICE_VIEWS)/6_final.gds flow/scripts/top_slice_gds.py
	$${PYTHON_EXE:-python3} flow/scripts/top_slice_gds.py $< $@ $(TOP_KIT_GDS)

$(R14_TOP_RESULTS)/1_2_yosys.v: $(R14_TOP_SYNTH)/rob_top.v $(addprefix $(R14_SLICE_VIEWS)/,$(GRADE_SLICE_VIEW_FILES)) \
  $(R14_SLICE_VIEWS)/rob_slice_merge.gds $(GRADE_PLATFORM)/kit_files flow/rob_top_14/config.mk
	mkdir -p $(@D)
	cp $< $@
	rm -f $(R14_TOP_RESULTS)/1_synth.odb $(R14_TOP_RESULTS)/1_synth.sdc

$(R14_TOP_RESULTS)/1_2_yosys.sdc: $(R14_TOP_SDC) $(wildcard $(GRADE_CONSTRAINTS)/rob_top_133*.sdc)
	mkdir -p $(@D)
	echo 'source $(abspath $(R14_TOP_SDC))' > $@
	rm -f $(R14_TOP_RESULTS)/1_synth.odb $(R14_TOP_RESULTS)/1_synth.sdc

.PHONY: floorplan-top-14 place-top-14 cts-top-14 groute-top-14 route-top-14 gds-top-14 report-top-14
floorplan-top-14: $(R14_TOP_RESULTS)/1_2_yosys.v $(R14_TOP_RESULTS)/1_2_yosys.sdc ## 1.4 top floorplan: slices, pins, scan flops and power grid
	$(R14_TOP_MAKE) floorplan
	$(call grade_save_def,$(R14_TOP_RESULTS),2_floorplan)

place-top-14: floorplan-top-14 ## 1.4 top placement with the top's scan chains
	$(R14_TOP_MAKE) place
	$(call grade_save_def,$(R14_TOP_RESULTS),3_place)

cts-top-14: place-top-14 ## 1.4 top clock tree, then setup and hold repair against the tree
	$(R14_TOP_MAKE) cts
	$(call grade_save_def,$(R14_TOP_RESULTS),4_cts)

groute-top-14: cts-top-14 ## 1.4 top global route with the slices' diodes and antenna repair
	$(R14_TOP_MAKE) grt
	$(call grade_save_def,$(R14_TOP_RESULTS),5_1_grt)
	cat $(R14_TOP_REPORTS)/5_1_spine.rpt

route-top-14: groute-top-14 ## 1.4 top detailed route and fill cells
	$(R14_TOP_MAKE) route
	$(call grade_save_def,$(R14_TOP_RESULTS),5_route)

gds-top-14: route-top-14 ## 1.4 top final DEF, extraction and GDS merged with the slices'
	$(R14_TOP_MAKE) finish

R14_TOP_STAGE ?= 5_1_grt
report-top-14: ## timing of a stage of the 1.4 top (R14_TOP_STAGE, default 5_1_grt) at each corner
	for corner in slow fast; do \
	  $(R14_TOP_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/top_stage_timing.tcl) CORNERS=$$corner TOP_STAGE=$(R14_TOP_STAGE) \
	    RUN_LOG_NAME_STEM=$(R14_TOP_STAGE)_timing_$$corner > /dev/null || exit 1; \
	  grep -E '^(Corner|tns|wns|worst slack|clock arrival)' $(R14_TOP_LOGS)/$(R14_TOP_STAGE)_timing_$$corner.log; \
	done

$(addprefix $(R14_TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.def) &: $(R14_TOP_RESULTS)/1_2_yosys.v $(R14_TOP_RESULTS)/1_2_yosys.sdc
	$(MAKE) --no-print-directory gds-top-14

# Top views
R14_TOP_VIEW_SDC = $(R14_TOP_RESULTS)/rob_top.views.sdc

$(R14_TOP_VIEW_SDC): $(R14_TOP_SDC) $(wildcard $(GRADE_CONSTRAINTS)/rob_top_133*.sdc) scripts/standalone_sdc.py
	mkdir -p $(@D)
	python3 scripts/standalone_sdc.py $< --drop set_driving_cell --drop set_input_delay --drop set_output_delay -o $@

$(R14_TOP_RESULTS)/rob_top_%.lib: $(R14_TOP_RESULTS)/6_final.odb $(R14_TOP_RESULTS)/rob_top_%.spef $(R14_TOP_VIEW_SDC) \
  $(R14_SLICE_VIEWS)/rob_slice_%.lib flow/scripts/corner_view.tcl
	$(call grade_corner_view,$(R14_TOP_MAKE),$(R14_TOP_RESULTS),rob_top,$(R14_TOP_WORK),$(R14_TOP_VIEW_SDC),ADDITIONAL_TYP_LIBS=$(abspath $(R14_SLICE_VIEWS))/rob_slice_typ.lib)

$(R14_TOP_RESULTS)/rob_top.lef: $(R14_TOP_RESULTS)/rob_top_typ.lib
	test -s $@ || { rm -f $<; $(MAKE) --no-print-directory $<; }

# Standalone constraints, as 1.2's, measured on an open extraction of each routed DEF
R14_SLICE_SDC_WORK := $(R14_DIR)/rob_slice/sdc
R14_TOP_SDC_WORK := $(R14_DIR)/rob_top/sdc

$(R14_SLICE_SDC_WORK)/rob_slice.func.sdc $(R14_SLICE_SDC_WORK)/rob_slice.shift.sdc &: $(R14_SLICE_RESULTS)/6_final.def \
  $(wildcard $(GRADE_CONSTRAINTS)/rob_slice_133*.sdc) scripts/standalone_sdc.py scripts/clock_arrivals.tcl scripts/layout_parasitics.tcl
	$(call standalone_sdcs,rob_slice,$(R14_SLICE_RESULTS)/6_final.def,$(GRADE_CONSTRAINTS)/rob_slice_133,$(R14_SLICE_SDC_WORK))

$(R14_TOP_SDC_WORK)/rob_top.func.sdc $(R14_TOP_SDC_WORK)/rob_top.shift.sdc &: CLEAR_TOP_SLICE_VIEWS = $(R14_SLICE_VIEWS)
$(R14_TOP_SDC_WORK)/rob_top.func.sdc $(R14_TOP_SDC_WORK)/rob_top.shift.sdc &: $(R14_TOP_RESULTS)/6_final.def \
  $(wildcard $(GRADE_CONSTRAINTS)/rob_top_133*.sdc) \
  $(addprefix $(R14_SLICE_VIEWS)/,$(GRADE_SLICE_VIEW_FILES)) scripts/standalone_sdc.py scripts/clock_arrivals.tcl scripts/layout_parasitics.tcl
	$(call standalone_sdcs,rob_top,$(R14_TOP_RESULTS)/6_final.def,$(GRADE_CONSTRAINTS)/rob_top_133,$(R14_TOP_SDC_WORK))

# Collection into build/views/r14, named as the released views
R14_VIEWS_OUT := $(BUILD)/views/r14
R14_SLICE_HANDOFF = $(R14_SLICE_RESULTS)/6_final.gds:rob_slice.gds $(R14_SLICE_RESULTS)/rob_slice.lef:rob_slice.lef \
  $(R14_SLICE_RESULTS)/6_final.v:rob_slice.v \
  $(foreach corner,$(GRADE_VIEW_CORNERS),$(R14_SLICE_RESULTS)/rob_slice_$(corner).lib:rob_slice_$(corner).lib \
    $(R14_SLICE_RESULTS)/rob_slice_$(corner).spef:rob_slice_$(corner).spef) \
  $(foreach mode,func shift,$(R14_SLICE_SDC_WORK)/rob_slice.$(mode).sdc:rob_slice.$(mode).sdc)
R14_TOP_HANDOFF = $(R14_TOP_RESULTS)/6_final.gds:rob_top.gds $(R14_TOP_RESULTS)/rob_top.lef:rob_top.lef \
  $(R14_TOP_RESULTS)/6_final.v:rob_top.v \
  $(foreach corner,$(GRADE_VIEW_CORNERS),$(R14_TOP_RESULTS)/rob_top_$(corner).lib:rob_top_$(corner).lib \
    $(R14_TOP_RESULTS)/rob_top_$(corner).spef:rob_top_$(corner).spef) \
  $(foreach mode,func shift,$(R14_TOP_SDC_WORK)/rob_top.$(mode).sdc:rob_top.$(mode).sdc)

.PHONY: views-top-14 views-14
views-top-14: $(foreach corner,$(GRADE_VIEW_CORNERS),$(R14_TOP_RESULTS)/rob_top_$(corner).lib) $(R14_TOP_RESULTS)/rob_top.lef ## 1.4 top LEF and Liberty of each corner on its own SPEF

views-14: views-slice-14 views-top-14 $(R14_SLICE_SDC_WORK)/rob_slice.func.sdc $(R14_TOP_SDC_WORK)/rob_top.func.sdc ## 1.4 hand-off views of both levels, built as needed, collected into build/views/r14
	$(call clear_collect,rob_slice,$(R14_VIEWS_OUT)/rob_slice,$(R14_SLICE_HANDOFF))
	$(call clear_collect,rob_top,$(R14_VIEWS_OUT)/rob_top,$(R14_TOP_HANDOFF))

# Four-state check of 1.4's top after reset, run by poppy as xcheck-top
R14_XCHECK_DIR := $(BUILD)/owncheck/r14/xcheck
.PHONY: xcheck-14

$(R14_XCHECK_DIR)/files.f: designs/rob_top_14.json $(R14_SRC)/patched
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/rob_top_14.json"))["files"]))' > $@
	@for model in $(XCHECK_MODELS) tb/xcheck/rob_top_xcheck.sv; do echo $$model; done >> $@

xcheck-14: $(R14_XCHECK_DIR)/files.f ## no control output of 1.4's rob_top unknown after reset, in four states
	@$(XCHECK_SIM) -f $< > $(R14_XCHECK_DIR)/run.log 2>&1; status=$$?; \
	grep -E '^FIGURE|unknown:' $(R14_XCHECK_DIR)/run.log; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(R14_XCHECK_DIR)/run.log; then echo "xcheck-14: PASS"; \
	else tail -n 5 $(R14_XCHECK_DIR)/run.log; echo "xcheck-14: FAIL (exit $$status), log in $(R14_XCHECK_DIR)/run.log"; exit 1; fi
