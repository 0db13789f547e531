# Release 1.3: synthesis (gatesyn) and layout (laypnr through the stock flow) of the
# 133 MHz grade with its area recovered, both levels from synthesis on the updated kit
# Folders, shared with mk/grade133r.mk, which make reads after this file
R13_DIR := $(BUILD)/grade133r
R13_SLICE_SYNTH := $(R13_DIR)/rob_slice/synth
R13_TOP_SYNTH := $(R13_DIR)/rob_top/synth
R13_SRC := $(R13_DIR)/src

.PHONY: synth-slice-133r synth-top-133r

synth-slice-133r: $(R13_SLICE_SYNTH)/rob_slice.v ## synthesize 1.3's slice at 7.50 ns with the updated kit's don't-use list

synth-top-133r: $(R13_TOP_SYNTH)/rob_top.v ## synthesize 1.3's top at 7.50 ns with the updated kit's don't-use list, slices as black boxes

# 1.3's sources (mk/grade133r.mk), with 1.2's constraints and synthesis script
$(R13_SLICE_SYNTH)/rob_slice.v: $(R13_SRC)/patched tools/synth.tcl designs/rob_slice_133r.json $(GRADE_CONSTRAINTS)/rob_slice_133.sdc | kit-update
	rm -rf $(@D)
	mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) $(GRADE_DONT_USE) gatesyn tools/synth.tcl rob_slice $(@D) $(GRADE_CONSTRAINTS)/rob_slice_133.sdc $(SYNTH_THREADS) "" \
	  $(call design_files,rob_slice_133r) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D)/cells.txt) | tee $(@D)/counts.txt
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log

$(R13_TOP_SYNTH)/rob_top.v: $(R13_SRC)/patched tools/synth.tcl designs/rob_top_133r.json $(GRADE_CONSTRAINTS)/rob_top_133.sdc $(GRADE_CONSTRAINTS)/rob_top_133.flow.sdc | kit-update
	rm -rf $(@D)
	mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) $(GRADE_DONT_USE) gatesyn tools/synth.tcl rob_top $(@D) $(GRADE_CONSTRAINTS)/rob_top_133.flow.sdc $(SYNTH_THREADS) rob_slice \
	  $(call design_files,rob_top_133r) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D)/cells.txt) | tee $(@D)/counts.txt
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# Layout
# Both levels run the stock flow on their 1.3 settings and on 1.2's platform of the
# updated kit. R13_SLICE_WORK and R13_TOP_WORK move a trial into a folder of its own.
R13_SLICE_WORK ?= $(R13_DIR)/rob_slice/flow
R13_SLICE_RESULTS = $(abspath $(R13_SLICE_WORK))/results/ihp-sg13g2/rob_slice/base
R13_SLICE_LOGS = $(abspath $(R13_SLICE_WORK))/logs/ihp-sg13g2/rob_slice/base
R13_SLICE_SDC := $(GRADE_CONSTRAINTS)/rob_slice_133.sdc
R13_SLICE_SETTINGS ?=

# The tree builder's flags, 1.2's, with the slew that the leaves aim at when one is
# given: r13_cts_args SLEW
r13_cts_args = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -sink_clustering_size $$(CTS_CLUSTER_SIZE) -distance_between_buffers $$(CTS_BUF_DISTANCE) -max_skew $$(GRADE_CTS_MAX_SKEW)$(if $(1), -max_slew $(1))'
R13_SLICE_CTS_SLEW ?=

R13_SLICE_MAKE = $(call flow_make,rob_slice_133r,$(R13_SLICE_WORK),$(THREADS)) \
  PLATFORM_DIR=$(abspath $(GRADE_PLATFORM)) \
  SLICE_NETLIST=$(abspath $(R13_SLICE_SYNTH))/rob_slice.v \
  SLICE_SDC=$(abspath $(R13_SLICE_SDC)) \
  $(call r13_cts_args,$(R13_SLICE_CTS_SLEW)) $(R13_SLICE_SETTINGS) \
  -o $(R13_SLICE_RESULTS)/1_2_yosys.v -o $(R13_SLICE_RESULTS)/1_2_yosys.sdc

$(R13_SLICE_RESULTS)/1_2_yosys.v: $(R13_SLICE_SYNTH)/rob_slice.v $(GRADE_PLATFORM)/kit_files flow/rob_slice_133r/config.mk
	mkdir -p $(@D)
	cp $< $@
	rm -f $(R13_SLICE_RESULTS)/1_synth.odb $(R13_SLICE_RESULTS)/1_synth.sdc

$(R13_SLICE_RESULTS)/1_2_yosys.sdc: $(R13_SLICE_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(R13_SLICE_RESULTS)/1_synth.odb $(R13_SLICE_RESULTS)/1_synth.sdc

.PHONY: floorplan-slice-133r place-slice-133r cts-slice-133r groute-slice-133r route-slice-133r gds-slice-133r
floorplan-slice-133r: $(R13_SLICE_RESULTS)/1_2_yosys.v $(R13_SLICE_RESULTS)/1_2_yosys.sdc ## 1.3 slice floorplan, macros, pins and power grid
	$(R13_SLICE_MAKE) floorplan
	$(call grade_save_def,$(R13_SLICE_RESULTS),2_floorplan)

place-slice-133r: floorplan-slice-133r ## 1.3 slice placement with scan chains and shared ties
	$(R13_SLICE_MAKE) place
	$(call grade_save_def,$(R13_SLICE_RESULTS),3_place)

cts-slice-133r: place-slice-133r ## 1.3 slice clock tree, then setup and hold repair against the tree
	$(R13_SLICE_MAKE) cts
	$(call grade_save_def,$(R13_SLICE_RESULTS),4_cts)

groute-slice-133r: cts-slice-133r ## 1.3 slice global route with timing repair and antenna diodes
	$(R13_SLICE_MAKE) grt
	$(call grade_save_def,$(R13_SLICE_RESULTS),5_1_grt)

route-slice-133r: groute-slice-133r ## 1.3 slice detailed route and fill cells
	$(R13_SLICE_MAKE) route
	$(call grade_save_def,$(R13_SLICE_RESULTS),5_route)

gds-slice-133r: route-slice-133r ## 1.3 slice final DEF, extraction and merged GDS
	$(R13_SLICE_MAKE) finish

$(addprefix $(R13_SLICE_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.def) &: $(R13_SLICE_RESULTS)/1_2_yosys.v $(R13_SLICE_RESULTS)/1_2_yosys.sdc
	$(MAKE) --no-print-directory gds-slice-133r

# Slice views, as 1.2's: each corner's Liberty in a session of its own on that
# corner's SPEF from the open extraction (mk/grade133r.mk)
R13_SLICE_VIEW_SDC = $(R13_SLICE_RESULTS)/rob_slice.views.sdc

.PHONY: views-slice-133r

$(R13_SLICE_VIEW_SDC): $(R13_SLICE_SDC) scripts/standalone_sdc.py
	mkdir -p $(@D)
	python3 scripts/standalone_sdc.py $< --drop set_driving_cell --drop set_input_delay --drop set_output_delay -o $@

$(R13_SLICE_RESULTS)/rob_slice_%.lib: $(R13_SLICE_RESULTS)/6_final.odb $(R13_SLICE_RESULTS)/rob_slice_%.spef $(R13_SLICE_VIEW_SDC) flow/scripts/corner_view.tcl
	$(call grade_corner_view,$(R13_SLICE_MAKE),$(R13_SLICE_RESULTS),rob_slice,$(R13_SLICE_WORK),$(R13_SLICE_VIEW_SDC))

$(R13_SLICE_RESULTS)/rob_slice.lef: $(R13_SLICE_RESULTS)/rob_slice_typ.lib
	test -s $@ || { rm -f $<; $(MAKE) --no-print-directory $<; }

views-slice-133r: $(foreach corner,$(GRADE_VIEW_CORNERS),$(R13_SLICE_RESULTS)/rob_slice_$(corner).lib) $(R13_SLICE_RESULTS)/rob_slice.lef ## 1.3 slice LEF and Liberty of each corner on its own SPEF

# Top layout on the 1.3 slices, from 1.2's top settings
R13_TOP_WORK ?= $(R13_DIR)/rob_top/flow
R13_TOP_RESULTS = $(abspath $(R13_TOP_WORK))/results/ihp-sg13g2/rob_top/base
R13_TOP_REPORTS = $(abspath $(R13_TOP_WORK))/reports/ihp-sg13g2/rob_top/base
R13_TOP_LOGS = $(abspath $(R13_TOP_WORK))/logs/ihp-sg13g2/rob_top/base
R13_TOP_SDC := $(GRADE_CONSTRAINTS)/rob_top_133.flow.sdc
R13_SLICE_VIEWS := $(R13_DIR)/rob_top/slice_views
R13_TOP_SETTINGS ?=

# The top's leaves aim at 120 ps, 80% of sign-off's 150 ps limit at register clock
# pins, where the libraries' pace gave 84 ps. Their smaller buffers took 0.9 mW off
# the top's own clock tree at the workload (run record of 1.3); an aim of 150 ps
# left 8 clock pins over the limit.
R13_TOP_CTS_SLEW ?= 0.12

R13_TOP_MAKE = $(call flow_make,rob_top_133r,$(R13_TOP_WORK),$(THREADS)) \
  PLATFORM_DIR=$(abspath $(GRADE_PLATFORM)) \
  TOP_NETLIST=$(abspath $(R13_TOP_SYNTH))/rob_top.v \
  TOP_SDC=$(R13_TOP_RESULTS)/1_2_yosys.sdc \
  TOP_SLICE_LEF=$(abspath $(R13_SLICE_VIEWS))/rob_slice.lef \
  TOP_SLICE_SLOW_LIB=$(abspath $(R13_SLICE_VIEWS))/rob_slice_slow.lib \
  TOP_SLICE_FAST_LIB=$(abspath $(R13_SLICE_VIEWS))/rob_slice_fast.lib \
  TOP_SLICE_GDS=$(abspath $(R13_SLICE_VIEWS))/rob_slice_merge.gds \
  $(call r13_cts_args,$(R13_TOP_CTS_SLEW)) $(R13_TOP_SETTINGS) \
  -o $(R13_TOP_RESULTS)/1_2_yosys.v -o $(R13_TOP_RESULTS)/1_2_yosys.sdc

$(addprefix $(R13_SLICE_VIEWS)/,$(GRADE_SLICE_VIEW_FILES)): $(R13_SLICE_VIEWS)/%: $(R13_SLICE_RESULTS)/%
	mkdir -p $(@D)
	cp $< $@

$(R13_SLICE_VIEWS)/rob_slice_merge.gds: $(R13_SLICE_VIEWS)/6_final.gds flow/scripts/top_slice_gds.py
	$${PYTHON_EXE:-python3} flow/scripts/top_slice_gds.py $< $@ $(TOP_KIT_GDS)

$(R13_TOP_RESULTS)/1_2_yosys.v: $(R13_TOP_SYNTH)/rob_top.v $(addprefix $(R13_SLICE_VIEWS)/,$(GRADE_SLICE_VIEW_FILES)) \
  $(R13_SLICE_VIEWS)/rob_slice_merge.gds $(GRADE_PLATFORM)/kit_files flow/rob_top_133r/config.mk
	mkdir -p $(@D)
	cp $< $@
	rm -f $(R13_TOP_RESULTS)/1_synth.odb $(R13_TOP_RESULTS)/1_synth.sdc

$(R13_TOP_RESULTS)/1_2_yosys.sdc: $(R13_TOP_SDC) $(wildcard $(GRADE_CONSTRAINTS)/rob_top_133*.sdc)
	mkdir -p $(@D)
	echo 'source $(abspath $(R13_TOP_SDC))' > $@
	rm -f $(R13_TOP_RESULTS)/1_synth.odb $(R13_TOP_RESULTS)/1_synth.sdc

.PHONY: floorplan-top-133r place-top-133r cts-top-133r groute-top-133r route-top-133r gds-top-133r report-top-133r
floorplan-top-133r: $(R13_TOP_RESULTS)/1_2_yosys.v $(R13_TOP_RESULTS)/1_2_yosys.sdc ## 1.3 top floorplan: slices, pins, scan flops and power grid
	$(R13_TOP_MAKE) floorplan
	$(call grade_save_def,$(R13_TOP_RESULTS),2_floorplan)

place-top-133r: floorplan-top-133r ## 1.3 top placement with the top's scan chains
	$(R13_TOP_MAKE) place
	$(call grade_save_def,$(R13_TOP_RESULTS),3_place)

cts-top-133r: place-top-133r ## 1.3 top clock tree, then setup and hold repair against the tree
	$(R13_TOP_MAKE) cts
	$(call grade_save_def,$(R13_TOP_RESULTS),4_cts)

groute-top-133r: cts-top-133r ## 1.3 top global route with the slices' diodes and antenna repair
	$(R13_TOP_MAKE) grt
	$(call grade_save_def,$(R13_TOP_RESULTS),5_1_grt)
	cat $(R13_TOP_REPORTS)/5_1_spine.rpt

route-top-133r: groute-top-133r ## 1.3 top detailed route and fill cells
	$(R13_TOP_MAKE) route
	$(call grade_save_def,$(R13_TOP_RESULTS),5_route)

gds-top-133r: route-top-133r ## 1.3 top final DEF, extraction and GDS merged with the slices'
	$(R13_TOP_MAKE) finish

R13_TOP_STAGE ?= 5_1_grt
report-top-133r: ## timing of a stage of the 1.3 top (R13_TOP_STAGE, default 5_1_grt) at each corner
	for corner in slow fast; do \
	  $(R13_TOP_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/top_stage_timing.tcl) CORNERS=$$corner TOP_STAGE=$(R13_TOP_STAGE) \
	    RUN_LOG_NAME_STEM=$(R13_TOP_STAGE)_timing_$$corner > /dev/null || exit 1; \
	  grep -E '^(Corner|tns|wns|worst slack|clock arrival)' $(R13_TOP_LOGS)/$(R13_TOP_STAGE)_timing_$$corner.log; \
	done

$(addprefix $(R13_TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.def) &: $(R13_TOP_RESULTS)/1_2_yosys.v $(R13_TOP_RESULTS)/1_2_yosys.sdc
	$(MAKE) --no-print-directory gds-top-133r

# Top views
R13_TOP_VIEW_SDC = $(R13_TOP_RESULTS)/rob_top.views.sdc

$(R13_TOP_VIEW_SDC): $(R13_TOP_SDC) $(wildcard $(GRADE_CONSTRAINTS)/rob_top_133*.sdc) scripts/standalone_sdc.py
	mkdir -p $(@D)
	python3 scripts/standalone_sdc.py $< --drop set_driving_cell --drop set_input_delay --drop set_output_delay -o $@

$(R13_TOP_RESULTS)/rob_top_%.lib: $(R13_TOP_RESULTS)/6_final.odb $(R13_TOP_RESULTS)/rob_top_%.spef $(R13_TOP_VIEW_SDC) \
  $(R13_SLICE_VIEWS)/rob_slice_%.lib flow/scripts/corner_view.tcl
	$(call grade_corner_view,$(R13_TOP_MAKE),$(R13_TOP_RESULTS),rob_top,$(R13_TOP_WORK),$(R13_TOP_VIEW_SDC),ADDITIONAL_TYP_LIBS=$(abspath $(R13_SLICE_VIEWS))/rob_slice_typ.lib)

$(R13_TOP_RESULTS)/rob_top.lef: $(R13_TOP_RESULTS)/rob_top_typ.lib
	test -s $@ || { rm -f $<; $(MAKE) --no-print-directory $<; }

# Standalone constraints, as 1.2's, measured on an open extraction of each routed DEF
R13_SLICE_SDC_WORK := $(R13_DIR)/rob_slice/sdc
R13_TOP_SDC_WORK := $(R13_DIR)/rob_top/sdc

$(R13_SLICE_SDC_WORK)/rob_slice.func.sdc $(R13_SLICE_SDC_WORK)/rob_slice.shift.sdc &: $(R13_SLICE_RESULTS)/6_final.def \
  $(wildcard $(GRADE_CONSTRAINTS)/rob_slice_133*.sdc) scripts/standalone_sdc.py scripts/clock_arrivals.tcl scripts/layout_parasitics.tcl
	$(call standalone_sdcs,rob_slice,$(R13_SLICE_RESULTS)/6_final.def,$(GRADE_CONSTRAINTS)/rob_slice_133,$(R13_SLICE_SDC_WORK))

$(R13_TOP_SDC_WORK)/rob_top.func.sdc $(R13_TOP_SDC_WORK)/rob_top.shift.sdc &: CLEAR_TOP_SLICE_VIEWS = $(R13_SLICE_VIEWS)
$(R13_TOP_SDC_WORK)/rob_top.func.sdc $(R13_TOP_SDC_WORK)/rob_top.shift.sdc &: $(R13_TOP_RESULTS)/6_final.def \
  $(wildcard $(GRADE_CONSTRAINTS)/rob_top_133*.sdc) \
  $(addprefix $(R13_SLICE_VIEWS)/,$(GRADE_SLICE_VIEW_FILES)) scripts/standalone_sdc.py scripts/clock_arrivals.tcl scripts/layout_parasitics.tcl
	$(call standalone_sdcs,rob_top,$(R13_TOP_RESULTS)/6_final.def,$(GRADE_CONSTRAINTS)/rob_top_133,$(R13_TOP_SDC_WORK))

# Collection into build/views/grade133r, named as the released views
R13_VIEWS_OUT := $(BUILD)/views/grade133r
R13_SLICE_HANDOFF = $(R13_SLICE_RESULTS)/6_final.gds:rob_slice.gds $(R13_SLICE_RESULTS)/rob_slice.lef:rob_slice.lef \
  $(R13_SLICE_RESULTS)/6_final.v:rob_slice.v \
  $(foreach corner,$(GRADE_VIEW_CORNERS),$(R13_SLICE_RESULTS)/rob_slice_$(corner).lib:rob_slice_$(corner).lib \
    $(R13_SLICE_RESULTS)/rob_slice_$(corner).spef:rob_slice_$(corner).spef) \
  $(foreach mode,func shift,$(R13_SLICE_SDC_WORK)/rob_slice.$(mode).sdc:rob_slice.$(mode).sdc)
R13_TOP_HANDOFF = $(R13_TOP_RESULTS)/6_final.gds:rob_top.gds $(R13_TOP_RESULTS)/rob_top.lef:rob_top.lef \
  $(R13_TOP_RESULTS)/6_final.v:rob_top.v \
  $(foreach corner,$(GRADE_VIEW_CORNERS),$(R13_TOP_RESULTS)/rob_top_$(corner).lib:rob_top_$(corner).lib \
    $(R13_TOP_RESULTS)/rob_top_$(corner).spef:rob_top_$(corner).spef) \
  $(foreach mode,func shift,$(R13_TOP_SDC_WORK)/rob_top.$(mode).sdc:rob_top.$(mode).sdc)

.PHONY: views-top-133r views-133r
views-top-133r: $(foreach corner,$(GRADE_VIEW_CORNERS),$(R13_TOP_RESULTS)/rob_top_$(corner).lib) $(R13_TOP_RESULTS)/rob_top.lef ## 1.3 top LEF and Liberty of each corner on its own SPEF

views-133r: views-slice-133r views-top-133r $(R13_SLICE_SDC_WORK)/rob_slice.func.sdc $(R13_TOP_SDC_WORK)/rob_top.func.sdc ## 1.3 hand-off views of both levels, built as needed, collected into build/views/grade133r
	$(call clear_collect,rob_slice,$(R13_VIEWS_OUT)/rob_slice,$(R13_SLICE_HANDOFF))
	$(call clear_collect,rob_top,$(R13_VIEWS_OUT)/rob_top,$(R13_TOP_HANDOFF))

# Four-state check of 1.3's top after reset, run by poppy as xcheck-top
R13_XCHECK_DIR := $(BUILD)/owncheck/grade133r/xcheck
.PHONY: xcheck-133r

$(R13_XCHECK_DIR)/files.f: designs/rob_top_133r.json $(R13_SRC)/patched
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/rob_top_133r.json"))["files"]))' > $@
	@for model in $(XCHECK_MODELS) tb/xcheck/rob_top_xcheck.sv; do echo $$model; done >> $@

xcheck-133r: $(R13_XCHECK_DIR)/files.f ## no control output of 1.3's rob_top unknown after reset, in four states
	@$(XCHECK_SIM) -f $< > $(R13_XCHECK_DIR)/run.log 2>&1; status=$$?; \
	grep -E '^FIGURE|unknown:' $(R13_XCHECK_DIR)/run.log; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(R13_XCHECK_DIR)/run.log; then echo "xcheck-133r: PASS"; \
	else tail -n 5 $(R13_XCHECK_DIR)/run.log; echo "xcheck-133r: FAIL (exit $$status), log in $(R13_XCHECK_DIR)/run.log"; exit 1; fi
