# Release 1.5: synthesis (gatesyn) and layout (laypnr through the stock flow) of 1.4's
# top with its counter start reduced, on four 1.4 slices, which 1.5 takes unchanged
# Folders, shared with mk/r15.mk, which make reads after this file
R15_DIR := $(BUILD)/r15
R15_TOP_SYNTH := $(R15_DIR)/rob_top/synth
R15_SRC := $(R15_DIR)/src

.PHONY: synth-top-15

synth-top-15: $(R15_TOP_SYNTH)/rob_top.v ## synthesize 1.5's top at 7.50 ns with the updated kit's don't-use list, slices as black boxes

# Digest of what the top's synthesis reads, written again only when it differs
.PHONY: r15-synth-digests
r15-synth-digests:

$(R15_DIR)/rob_top/synth_inputs.sha256: $(R15_SRC)/patched r15-synth-digests | kit-update
	mkdir -p $(@D)
	python3 -c 'import hashlib, json, sys; design = json.load(open(sys.argv[1])); \
	  lines = ["top " + design["top"]] + [hashlib.sha256(open(name, "rb").read()).hexdigest() + "  " + name for name in design["files"] + sys.argv[2:]]; \
	  print("\n".join(lines))' designs/rob_top_15.json tools/synth.tcl $(wildcard $(GRADE_CONSTRAINTS)/rob_top_133*.sdc) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(R15_TOP_SYNTH)/rob_top.v: $(R15_DIR)/rob_top/synth_inputs.sha256 | kit-update
	rm -rf $(@D)
	mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) $(GRADE_DONT_USE) gatesyn tools/synth.tcl rob_top $(@D) $(GRADE_CONSTRAINTS)/rob_top_133.flow.sdc $(SYNTH_THREADS) rob_slice \
	  $(call design_files,rob_top_15) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D)/cells.txt) | tee $(@D)/counts.txt
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# Top layout on the 1.4 slices' views (tools/r14.mk), from 1.4's top settings
R15_TOP_WORK ?= $(R15_DIR)/rob_top/flow
R15_TOP_RESULTS = $(abspath $(R15_TOP_WORK))/results/ihp-sg13g2/rob_top/base
R15_TOP_REPORTS = $(abspath $(R15_TOP_WORK))/reports/ihp-sg13g2/rob_top/base
R15_TOP_LOGS = $(abspath $(R15_TOP_WORK))/logs/ihp-sg13g2/rob_top/base
R15_TOP_SDC := $(GRADE_CONSTRAINTS)/rob_top_133.flow.sdc
R15_TOP_SETTINGS ?=

R15_TOP_MAKE = $(call flow_make,rob_top_15,$(R15_TOP_WORK),$(THREADS)) \
  PLATFORM_DIR=$(abspath $(GRADE_PLATFORM)) \
  TOP_NETLIST=$(abspath $(R15_TOP_SYNTH))/rob_top.v \
  TOP_SDC=$(R15_TOP_RESULTS)/1_2_yosys.sdc \
  TOP_SLICE_LEF=$(abspath $(R14_SLICE_VIEWS))/rob_slice.lef \
  TOP_SLICE_SLOW_LIB=$(abspath $(R14_SLICE_VIEWS))/rob_slice_slow.lib \
  TOP_SLICE_FAST_LIB=$(abspath $(R14_SLICE_VIEWS))/rob_slice_fast.lib \
  TOP_SLICE_GDS=$(abspath $(R14_SLICE_VIEWS))/rob_slice_merge.gds \
  $(call r14_cts_args, -max_slew $$(TOP_CTS_LEAF_SLEW) -sink_clustering_buffer $$(TOP_CTS_LEAF_CELL)) $(R15_TOP_SETTINGS) \
  -o $(R15_TOP_RESULTS)/1_2_yosys.v -o $(R15_TOP_RESULTS)/1_2_yosys.sdc

$(R15_TOP_RESULTS)/1_2_yosys.v: $(R15_TOP_SYNTH)/rob_top.v $(addprefix $(R14_SLICE_VIEWS)/,$(GRADE_SLICE_VIEW_FILES)) \
  $(R14_SLICE_VIEWS)/rob_slice_merge.gds $(GRADE_PLATFORM)/kit_files flow/rob_top_15/config.mk flow/rob_top_14/config.mk
	mkdir -p $(@D)
	cp $< $@
	rm -f $(R15_TOP_RESULTS)/1_synth.odb $(R15_TOP_RESULTS)/1_synth.sdc

$(R15_TOP_RESULTS)/1_2_yosys.sdc: $(R15_TOP_SDC) $(wildcard $(GRADE_CONSTRAINTS)/rob_top_133*.sdc)
	mkdir -p $(@D)
	echo 'source $(abspath $(R15_TOP_SDC))' > $@
	rm -f $(R15_TOP_RESULTS)/1_synth.odb $(R15_TOP_RESULTS)/1_synth.sdc

.PHONY: floorplan-top-15 place-top-15 cts-top-15 groute-top-15 route-top-15 gds-top-15 report-top-15
floorplan-top-15: $(R15_TOP_RESULTS)/1_2_yosys.v $(R15_TOP_RESULTS)/1_2_yosys.sdc ## 1.5 top floorplan: slices, pins, scan flops and power grid
	$(R15_TOP_MAKE) floorplan
	$(call grade_save_def,$(R15_TOP_RESULTS),2_floorplan)

place-top-15: floorplan-top-15 ## 1.5 top placement with the top's scan chains
	$(R15_TOP_MAKE) place
	$(call grade_save_def,$(R15_TOP_RESULTS),3_place)

cts-top-15: place-top-15 ## 1.5 top clock tree, then setup and hold repair against the tree
	$(R15_TOP_MAKE) cts
	$(call grade_save_def,$(R15_TOP_RESULTS),4_cts)

groute-top-15: cts-top-15 ## 1.5 top global route with the slices' diodes and antenna repair
	$(R15_TOP_MAKE) grt
	$(call grade_save_def,$(R15_TOP_RESULTS),5_1_grt)
	cat $(R15_TOP_REPORTS)/5_1_spine.rpt

route-top-15: groute-top-15 ## 1.5 top detailed route and fill cells
	$(R15_TOP_MAKE) route
	$(call grade_save_def,$(R15_TOP_RESULTS),5_route)

gds-top-15: route-top-15 ## 1.5 top final DEF, extraction and GDS merged with the slices'
	$(R15_TOP_MAKE) finish

R15_TOP_STAGE ?= 5_1_grt
report-top-15: ## timing of a stage of the 1.5 top (R15_TOP_STAGE, default 5_1_grt) at each corner
	for corner in slow fast; do \
	  $(R15_TOP_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/top_stage_timing.tcl) CORNERS=$$corner TOP_STAGE=$(R15_TOP_STAGE) \
	    RUN_LOG_NAME_STEM=$(R15_TOP_STAGE)_timing_$$corner > /dev/null || exit 1; \
	  grep -E '^(Corner|tns|wns|worst slack|clock arrival)' $(R15_TOP_LOGS)/$(R15_TOP_STAGE)_timing_$$corner.log; \
	done

$(addprefix $(R15_TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.def) &: $(R15_TOP_RESULTS)/1_2_yosys.v $(R15_TOP_RESULTS)/1_2_yosys.sdc
	$(MAKE) --no-print-directory gds-top-15

# Top views, each corner's Liberty in a session of its own on that corner's SPEF
R15_TOP_VIEW_SDC = $(R15_TOP_RESULTS)/rob_top.views.sdc

$(R15_TOP_VIEW_SDC): $(R15_TOP_SDC) $(wildcard $(GRADE_CONSTRAINTS)/rob_top_133*.sdc) scripts/standalone_sdc.py
	mkdir -p $(@D)
	python3 scripts/standalone_sdc.py $< --drop set_driving_cell --drop set_input_delay --drop set_output_delay -o $@

$(R15_TOP_RESULTS)/rob_top_%.lib: $(R15_TOP_RESULTS)/6_final.odb $(R15_TOP_RESULTS)/rob_top_%.spef $(R15_TOP_VIEW_SDC) \
  $(R14_SLICE_VIEWS)/rob_slice_%.lib flow/scripts/corner_view.tcl
	$(call grade_corner_view,$(R15_TOP_MAKE),$(R15_TOP_RESULTS),rob_top,$(R15_TOP_WORK),$(R15_TOP_VIEW_SDC),ADDITIONAL_TYP_LIBS=$(abspath $(R14_SLICE_VIEWS))/rob_slice_typ.lib)

$(R15_TOP_RESULTS)/rob_top.lef: $(R15_TOP_RESULTS)/rob_top_typ.lib
	test -s $@ || { rm -f $<; $(MAKE) --no-print-directory $<; }

# Standalone constraints of the top, measured on an open extraction of its routed DEF
R15_TOP_SDC_WORK := $(R15_DIR)/rob_top/sdc

$(R15_TOP_SDC_WORK)/rob_top.func.sdc $(R15_TOP_SDC_WORK)/rob_top.shift.sdc &: CLEAR_TOP_SLICE_VIEWS = $(R14_SLICE_VIEWS)
$(R15_TOP_SDC_WORK)/rob_top.func.sdc $(R15_TOP_SDC_WORK)/rob_top.shift.sdc &: $(R15_TOP_RESULTS)/6_final.def \
  $(wildcard $(GRADE_CONSTRAINTS)/rob_top_133*.sdc) \
  $(addprefix $(R14_SLICE_VIEWS)/,$(GRADE_SLICE_VIEW_FILES)) scripts/standalone_sdc.py scripts/clock_arrivals.tcl scripts/layout_parasitics.tcl
	$(call standalone_sdcs,rob_top,$(R15_TOP_RESULTS)/6_final.def,$(GRADE_CONSTRAINTS)/rob_top_133,$(R15_TOP_SDC_WORK))

# Collection into build/views/r15: the 1.4 slice's views and the 1.5 top's
R15_VIEWS_OUT := $(BUILD)/views/r15
R15_TOP_HANDOFF = $(R15_TOP_RESULTS)/6_final.gds:rob_top.gds $(R15_TOP_RESULTS)/rob_top.lef:rob_top.lef \
  $(R15_TOP_RESULTS)/6_final.v:rob_top.v \
  $(foreach corner,$(GRADE_VIEW_CORNERS),$(R15_TOP_RESULTS)/rob_top_$(corner).lib:rob_top_$(corner).lib \
    $(R15_TOP_RESULTS)/rob_top_$(corner).spef:rob_top_$(corner).spef) \
  $(foreach mode,func shift,$(R15_TOP_SDC_WORK)/rob_top.$(mode).sdc:rob_top.$(mode).sdc)

.PHONY: views-top-15 views-15
views-top-15: $(foreach corner,$(GRADE_VIEW_CORNERS),$(R15_TOP_RESULTS)/rob_top_$(corner).lib) $(R15_TOP_RESULTS)/rob_top.lef ## 1.5 top LEF and Liberty of each corner on its own SPEF

views-15: views-slice-14 views-top-15 $(R14_SLICE_SDC_WORK)/rob_slice.func.sdc $(R15_TOP_SDC_WORK)/rob_top.func.sdc ## 1.5 hand-off views, the 1.4 slice's and the 1.5 top's, built as needed, collected into build/views/r15
	$(call clear_collect,rob_slice,$(R15_VIEWS_OUT)/rob_slice,$(R14_SLICE_HANDOFF))
	$(call clear_collect,rob_top,$(R15_VIEWS_OUT)/rob_top,$(R15_TOP_HANDOFF))

# Four-state check of 1.5's top after reset, run by poppy as xcheck-top
R15_XCHECK_DIR := $(BUILD)/owncheck/r15/xcheck
.PHONY: xcheck-15

$(R15_XCHECK_DIR)/files.f: designs/rob_top_15.json $(R15_SRC)/patched
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/rob_top_15.json"))["files"]))' > $@
	@for model in $(XCHECK_MODELS) tb/xcheck/rob_top_xcheck.sv; do echo $$model; done >> $@

xcheck-15: $(R15_XCHECK_DIR)/files.f ## no control output of 1.5's rob_top unknown after reset, in four states
	@$(XCHECK_SIM) -f $< > $(R15_XCHECK_DIR)/run.log 2>&1; status=$$?; \
	grep -E '^FIGURE|unknown:' $(R15_XCHECK_DIR)/run.log; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(R15_XCHECK_DIR)/run.log; then echo "xcheck-15: PASS"; \
	else tail -n 5 $(R15_XCHECK_DIR)/run.log; echo "xcheck-15: FAIL (exit $$status), log in $(R15_XCHECK_DIR)/run.log"; exit 1; fi
