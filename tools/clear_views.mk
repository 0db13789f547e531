# Release 1.1: hand-off views, written by laypnr through the stock flow, and
# mode constraints that stand alone, measured and checked in openroad and sta
CLEAR_VIEW_THREADS := 4
CLEAR_VIEW_CORNERS := slow typ fast
CLEAR_VIEW_MODES := func shift
CLEAR_VIEWS ?= $(BUILD)/clear/slice_views
CLEAR_SLICE_LAYOUT ?= $(BUILD)/rob_slice/eco/results/ihp-sg13g2/rob_slice/base
CLEAR_SLICE_CONSTRAINTS := constraints/rob_slice
CLEAR_RC_RULES ?= $(BUILD)/kit_update/rcx_patterns.rules
CLEAR_OPENROAD = env HOME= openroad -no_init -no_splash -threads $(CLEAR_VIEW_THREADS) -exit
CLEAR_STA = env HOME= /usr/local/bin/sta -no_init -exit
CLEAR_KIT = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
CLEAR_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# Liberty and LEF of each level for the open tools, by corner
CLEAR_CELL_CORNER_slow := slow_1p08V_125C
CLEAR_CELL_CORNER_typ := typ_1p20V_25C
CLEAR_CELL_CORNER_fast := fast_1p32V_m40C
CLEAR_SRAM_CORNER_slow := slow_1p08V_125C
CLEAR_SRAM_CORNER_typ := typ_1p20V_25C
CLEAR_SRAM_CORNER_fast := fast_1p32V_m55C
clear_cell_lib = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(CLEAR_CELL_CORNER_$(1)).lib
clear_libs_rob_slice = $(call clear_cell_lib,$(1)) \
  $(foreach macro,$(CLEAR_MACROS),$(CLEAR_KIT)/sg13g2_sram/lib/$(macro)_$(CLEAR_SRAM_CORNER_$(1)).lib)
clear_libs_rob_top = $(call clear_cell_lib,$(1)) $(abspath $(CLEAR_TOP_SLICE_VIEWS))/rob_slice_$(1).lib
clear_lefs_rob_slice = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(CLEAR_MACROS),$(CLEAR_KIT)/sg13g2_sram/lef/$(macro).lef)
clear_lefs_rob_top = $(clear_lefs_rob_slice) $(abspath $(CLEAR_TOP_SLICE_VIEWS))/rob_slice.lef

# Slice views
# 1.1 takes the released kit-update slice as it is. Its LEF, GDS and netlist are
# copied and must equal the released views byte for byte; its Liberty is written
# again, each corner in a session of its own on that corner's SPEF.
CLEAR_SLICE_VIEW_FILES := rob_slice.lef 6_final.gds rob_slice.v rob_slice_slow.lib rob_slice_typ.lib rob_slice_fast.lib
CLEAR_SLICE_VIEW_WORK := $(BUILD)/clear/slice_view_work
CLEAR_SLICE_VIEW_SDC := $(CLEAR_SLICE_VIEW_WORK)/rob_slice.views.sdc
CLEAR_RELEASED_SLICE = $(VIEWS_ECO)/rob_slice

.PHONY: clear-slice-views clear-top-views check-standalone-sdc check-standalone-sdc-fails

clear-slice-views: $(addprefix $(CLEAR_VIEWS)/,$(CLEAR_SLICE_VIEW_FILES)) ## 1.1's slice views: the released kit-update slice's LEF, GDS and netlist, and Liberty of each corner on its own SPEF
	@for lib in rob_slice_slow.lib rob_slice_typ.lib rob_slice_fast.lib; do \
	  if cmp -s $(CLEAR_VIEWS)/$$lib $(CLEAR_RELEASED_SLICE)/$$lib; then same="the same as"; else same="differs from"; fi; \
	  echo "$(CLEAR_VIEWS)/$$lib $$same the released $$lib"; \
	done
	ls -l $(addprefix $(CLEAR_VIEWS)/,$(CLEAR_SLICE_VIEW_FILES))

# clear_copy FROM TO RELEASED: a copy that must equal both its source and the released view
define clear_copy
	mkdir -p $(dir $(2))
	cp $(1) $(2)
	cmp $(1) $(2)
	cmp $(2) $(3)
endef

$(CLEAR_VIEWS)/rob_slice.lef: $(CLEAR_SLICE_LAYOUT)/rob_slice.lef
	$(call clear_copy,$<,$@,$(CLEAR_RELEASED_SLICE)/rob_slice.lef)

$(CLEAR_VIEWS)/6_final.gds: $(CLEAR_SLICE_LAYOUT)/6_final.gds
	$(call clear_copy,$<,$@,$(CLEAR_RELEASED_SLICE)/rob_slice.gds)

$(CLEAR_VIEWS)/rob_slice.v: $(CLEAR_SLICE_LAYOUT)/6_final.v
	$(call clear_copy,$<,$@,$(CLEAR_RELEASED_SLICE)/rob_slice.v)

# The views are timed on the flow's constraints without the driving cell, which
# would be counted into every arc, and without port delays, which no model holds.
$(CLEAR_SLICE_VIEW_SDC): $(CLEAR_SLICE_CONSTRAINTS).sdc scripts/standalone_sdc.py
	mkdir -p $(@D)
	python3 scripts/standalone_sdc.py $< --drop set_driving_cell --drop set_input_delay --drop set_output_delay -o $@

CLEAR_SLICE_VIEW = $(call flow_make,rob_slice,$(CLEAR_SLICE_VIEW_WORK),$(CLEAR_VIEW_THREADS)) \
  SLICE_NETLIST=$(abspath $(CLEAR_SLICE_LAYOUT))/6_final.v \
  SLICE_SDC=$(abspath $(CLEAR_SLICE_VIEW_SDC)) \
  run RUN_SCRIPT=$(abspath flow/scripts/corner_view.tcl) \
  VIEW_DATABASE=$(abspath $(CLEAR_SLICE_LAYOUT))/6_final.odb \
  VIEW_SDC=$(abspath $(CLEAR_SLICE_VIEW_SDC))

$(CLEAR_VIEWS)/rob_slice_%.lib: $(CLEAR_SLICE_LAYOUT)/6_final.odb $(CLEAR_SLICE_LAYOUT)/rob_slice_%.spef $(CLEAR_SLICE_VIEW_SDC) flow/scripts/corner_view.tcl
	mkdir -p $(@D)
	$(CLEAR_SLICE_VIEW) CORNERS=$* VIEW_SPEF=$(abspath $(CLEAR_SLICE_LAYOUT))/rob_slice_$*.spef \
	  VIEW_LIBERTY=$(abspath $@) RUN_LOG_NAME_STEM=7_view_$* > /dev/null
	grep -E '^worst slack' $(CLEAR_SLICE_VIEW_WORK)/logs/ihp-sg13g2/rob_slice/base/7_view_$*.log

# Constraints that stand alone
# The budget helper of the sign-off installation is replaced by the register
# clock pin that it would pick at each corner. The pins are measured in the open
# timer on an open extraction of the routed DEF, so that they are sign-off's own.
# standalone_sdcs LEVEL DEF CONSTRAINTS WORK
define standalone_sdcs
	rm -rf $(4)
	mkdir -p $(4)
	env PARASITICS_LEFS="$(clear_lefs_$(1))" PARASITICS_DEF=$(abspath $(2)) PARASITICS_RULES=$(abspath $(CLEAR_RC_RULES)) \
	  PARASITICS_OUT=$(abspath $(4))/$(1) $(CLEAR_OPENROAD) scripts/layout_parasitics.tcl > $(4)/parasitics.log 2>&1 \
	  || { tail -n 20 $(4)/parasitics.log; exit 1; }
	for mode in $(CLEAR_VIEW_MODES); do \
	  python3 scripts/standalone_sdc.py $(3).$$mode.sdc -o $(4)/$(1).$$mode.pretree.sdc || exit 1; \
	  $(foreach corner,$(CLEAR_VIEW_CORNERS),env ARRIVAL_LIBERTY="$(call clear_libs_$(1),$(corner))" \
	    ARRIVAL_NETLIST=$(4)/$(1).v ARRIVAL_DESIGN=$(1) ARRIVAL_SPEF=$(4)/$(1)_$(corner).spef \
	    ARRIVAL_SDC=$(4)/$(1).$$mode.pretree.sdc ARRIVAL_OUT=$(4)/$$mode.$(corner).arrivals \
	    $(CLEAR_STA) scripts/clock_arrivals.tcl > $(4)/$$mode.$(corner).log 2>&1 \
	    || { tail -n 20 $(4)/$$mode.$(corner).log; exit 1; };) \
	  python3 scripts/standalone_sdc.py $(3).$$mode.sdc $(foreach corner,$(CLEAR_VIEW_CORNERS),--arrivals $(corner)=$(4)/$$mode.$(corner).arrivals) \
	    --title "# Written by scripts/standalone_sdc.py from $(3).$$mode.sdc and $(2)" -o $(4)/$(1).$$mode.sdc || exit 1; \
	done
	grep -h -A2 '^#   clock' $(4)/$(1).func.sdc
endef

CLEAR_SLICE_SDC_WORK := $(BUILD)/clear/slice_sdc
$(CLEAR_SLICE_SDC_WORK)/rob_slice.func.sdc $(CLEAR_SLICE_SDC_WORK)/rob_slice.shift.sdc &: $(CLEAR_SLICE_LAYOUT)/6_final.def \
  $(wildcard $(CLEAR_SLICE_CONSTRAINTS)*.sdc) scripts/standalone_sdc.py scripts/clock_arrivals.tcl scripts/layout_parasitics.tcl
	$(call standalone_sdcs,rob_slice,$(CLEAR_SLICE_LAYOUT)/6_final.def,$(CLEAR_SLICE_CONSTRAINTS),$(CLEAR_SLICE_SDC_WORK))

# Top views
# Results of 1.1's top after its ECO. For a trial on another build, give
# CLEAR_TOP_LAYOUT, CLEAR_TOP_SLICE_VIEWS (the slice views it was built on),
# CLEAR_TOP_CONSTRAINTS (the stem of its mode files), CLEAR_TOP_WORK and
# CLEAR_VIEWS_OUT.
CLEAR_TOP_LAYOUT ?= $(BUILD)/clear/eco/results/ihp-sg13g2/rob_top/base
CLEAR_TOP_SLICE_VIEWS ?= $(CLEAR_VIEWS)
CLEAR_TOP_CONSTRAINTS ?= constraints/rob_top_clear
CLEAR_TOP_WORK ?= $(BUILD)/clear/top_views
CLEAR_VIEWS_OUT ?= $(BUILD)/views/clear
CLEAR_TOP_VIEW_SDC = $(CLEAR_TOP_WORK)/rob_top.views.sdc

# The top's layout and its SPEF come from its own stages (clear-eco-spef for 1.1)
$(CLEAR_TOP_LAYOUT)/%:
	@echo "no $@: the top's layout and SPEF are built first (make clear-eco-spef for 1.1)"; exit 1

$(CLEAR_TOP_VIEW_SDC): $(CLEAR_TOP_CONSTRAINTS).flow.sdc $(wildcard constraints/rob_top*.sdc) scripts/standalone_sdc.py
	mkdir -p $(@D)
	python3 scripts/standalone_sdc.py $< --drop set_driving_cell --drop set_input_delay --drop set_output_delay -o $@

CLEAR_TOP_VIEW = $(call flow_make,rob_top,$(CLEAR_TOP_WORK)/flow,$(CLEAR_VIEW_THREADS)) \
  TOP_NETLIST=$(abspath $(CLEAR_TOP_LAYOUT))/6_final.v \
  TOP_SDC=$(abspath $(CLEAR_TOP_VIEW_SDC)) \
  TOP_SLICE_LEF=$(abspath $(CLEAR_TOP_SLICE_VIEWS))/rob_slice.lef \
  TOP_SLICE_SLOW_LIB=$(abspath $(CLEAR_TOP_SLICE_VIEWS))/rob_slice_slow.lib \
  TOP_SLICE_FAST_LIB=$(abspath $(CLEAR_TOP_SLICE_VIEWS))/rob_slice_fast.lib \
  ADDITIONAL_TYP_LIBS=$(abspath $(CLEAR_TOP_SLICE_VIEWS))/rob_slice_typ.lib \
  run RUN_SCRIPT=$(abspath flow/scripts/corner_view.tcl) \
  VIEW_DATABASE=$(abspath $(CLEAR_TOP_LAYOUT))/6_final.odb \
  VIEW_SDC=$(abspath $(CLEAR_TOP_VIEW_SDC))

# The typical session writes the abstract too
$(CLEAR_TOP_WORK)/rob_top_%.lib: $(CLEAR_TOP_LAYOUT)/6_final.odb $(CLEAR_TOP_LAYOUT)/rob_top_%.spef $(CLEAR_TOP_VIEW_SDC) \
  $(CLEAR_TOP_SLICE_VIEWS)/rob_slice_%.lib flow/scripts/corner_view.tcl
	$(CLEAR_TOP_VIEW) CORNERS=$* VIEW_SPEF=$(abspath $(CLEAR_TOP_LAYOUT))/rob_top_$*.spef VIEW_LIBERTY=$(abspath $@) \
	  $(if $(filter typ,$*),VIEW_LEF=$(abspath $(CLEAR_TOP_WORK))/rob_top.lef) RUN_LOG_NAME_STEM=7_view_$* > /dev/null
	grep -E '^worst slack' $(CLEAR_TOP_WORK)/flow/logs/ihp-sg13g2/rob_top/base/7_view_$*.log

$(CLEAR_TOP_WORK)/rob_top.lef: $(CLEAR_TOP_WORK)/rob_top_typ.lib
	test -s $@ || { rm -f $<; $(MAKE) --no-print-directory $<; }

CLEAR_TOP_SDC_WORK = $(CLEAR_TOP_WORK)/sdc
$(CLEAR_TOP_SDC_WORK)/rob_top.func.sdc $(CLEAR_TOP_SDC_WORK)/rob_top.shift.sdc &: $(CLEAR_TOP_LAYOUT)/6_final.def \
  $(wildcard constraints/rob_top*.sdc) $(CLEAR_TOP_SLICE_VIEWS)/rob_slice.lef \
  $(addprefix $(CLEAR_TOP_SLICE_VIEWS)/,rob_slice_slow.lib rob_slice_typ.lib rob_slice_fast.lib) \
  scripts/standalone_sdc.py scripts/clock_arrivals.tcl scripts/layout_parasitics.tcl
	$(call standalone_sdcs,rob_top,$(CLEAR_TOP_LAYOUT)/6_final.def,$(CLEAR_TOP_CONSTRAINTS),$(CLEAR_TOP_SDC_WORK))

# Collection
# The names are those of the released views (view_files). A set with a missing or
# empty file, or with constraints that source a file or name /opt, is removed.
# clear_collect LEVEL FOLDER PAIRS, each pair FROM:NAME
define clear_collect
	rm -rf $(2)
	mkdir -p $(2)
	for pair in $(3); do cp $${pair%%:*} $(2)/$${pair#*:} || exit 1; done
	status=0; \
	for file in $(call view_files,$(1)); do \
	  test -s $(2)/$$file || { echo "missing or empty: $(2)/$$file"; status=1; }; \
	done; \
	if grep -n -E '(^|[;[{])[[:space:]]*source[[:space:]]|/opt|info script' $(2)/*.sdc; then \
	  echo "constraints lean on files outside them"; status=1; fi; \
	if test $$status -ne 0; then rm -rf $(2); exit 1; fi
	ls -l $(2)
endef

CLEAR_SLICE_HANDOFF = $(CLEAR_VIEWS)/6_final.gds:rob_slice.gds $(CLEAR_VIEWS)/rob_slice.lef:rob_slice.lef \
  $(CLEAR_VIEWS)/rob_slice.v:rob_slice.v \
  $(foreach corner,$(CLEAR_VIEW_CORNERS),$(CLEAR_VIEWS)/rob_slice_$(corner).lib:rob_slice_$(corner).lib \
    $(CLEAR_SLICE_LAYOUT)/rob_slice_$(corner).spef:rob_slice_$(corner).spef) \
  $(foreach mode,$(CLEAR_VIEW_MODES),$(CLEAR_SLICE_SDC_WORK)/rob_slice.$(mode).sdc:rob_slice.$(mode).sdc)
CLEAR_TOP_HANDOFF = $(CLEAR_TOP_LAYOUT)/6_final.gds:rob_top.gds $(CLEAR_TOP_WORK)/rob_top.lef:rob_top.lef \
  $(CLEAR_TOP_LAYOUT)/6_final.v:rob_top.v \
  $(foreach corner,$(CLEAR_VIEW_CORNERS),$(CLEAR_TOP_WORK)/rob_top_$(corner).lib:rob_top_$(corner).lib \
    $(CLEAR_TOP_LAYOUT)/rob_top_$(corner).spef:rob_top_$(corner).spef) \
  $(foreach mode,$(CLEAR_VIEW_MODES),$(CLEAR_TOP_SDC_WORK)/rob_top.$(mode).sdc:rob_top.$(mode).sdc)

clear-top-views: clear-slice-views $(CLEAR_SLICE_SDC_WORK)/rob_slice.func.sdc $(CLEAR_SLICE_SDC_WORK)/rob_slice.shift.sdc \
  $(foreach corner,$(CLEAR_VIEW_CORNERS),$(CLEAR_TOP_WORK)/rob_top_$(corner).lib) $(CLEAR_TOP_WORK)/rob_top.lef \
  $(CLEAR_TOP_SDC_WORK)/rob_top.func.sdc $(CLEAR_TOP_SDC_WORK)/rob_top.shift.sdc ## 1.1's top views after its ECO, each corner's Liberty on its own SPEF, and both levels' views with standalone constraints collected into build/views/clear
	$(call clear_collect,rob_slice,$(CLEAR_VIEWS_OUT)/rob_slice,$(CLEAR_SLICE_HANDOFF))
	$(call clear_collect,rob_top,$(CLEAR_VIEWS_OUT)/rob_top,$(CLEAR_TOP_HANDOFF))

# Standalone constraints against sign-off
# A plain sta session reads a level's standalone mode files with sign-off's own
# netlist and parasitics, and its port slacks must be within 1 ps of the run's.
# For 1.1's slice, give STANDALONE_LEVEL=rob_slice; the 1.0 kit-update builds are
# checked with STANDALONE_SIGNOFF, STANDALONE_SDC_DIR and, for a top,
# STANDALONE_SLICE_VIEWS naming that build's sign-off run and views.
STANDALONE_LEVEL ?= rob_top
STANDALONE_SIGNOFF ?= $(BUILD)/signoff/$(if $(filter rob_top,$(STANDALONE_LEVEL)),rob_top_clear,rob_slice_eco)
STANDALONE_SDC_DIR ?= $(CLEAR_VIEWS_OUT)/$(STANDALONE_LEVEL)
STANDALONE_SLICE_VIEWS ?= $(CLEAR_VIEWS)
STANDALONE_WORK ?= $(BUILD)/clear/standalone_check/$(STANDALONE_LEVEL)
STANDALONE_MODES ?=
STANDALONE_CHECK = python3 scripts/check_standalone_sdc.py --signoff $(STANDALONE_SIGNOFF) --design $(STANDALONE_LEVEL) \
  $(foreach corner,$(CLEAR_VIEW_CORNERS),$(foreach lib,$(call clear_libs_$(STANDALONE_LEVEL),$(corner)),--liberty $(corner)=$(lib))) \
  $(if $(STANDALONE_MODES),--modes $(STANDALONE_MODES))

check-standalone-sdc: CLEAR_TOP_SLICE_VIEWS = $(STANDALONE_SLICE_VIEWS)
check-standalone-sdc: ## a level's standalone mode constraints load in plain sta and give sign-off's port slacks within 1 ps (STANDALONE_LEVEL, STANDALONE_SIGNOFF, STANDALONE_SDC_DIR)
	$(STANDALONE_CHECK) --sdc-dir $(STANDALONE_SDC_DIR) --work $(STANDALONE_WORK)

# One copy has the first input delay of the functional mode 0.1 ns longer, and
# another sources the budget helper again.
check-standalone-sdc-fails: CLEAR_TOP_SLICE_VIEWS = $(STANDALONE_SLICE_VIEWS)
check-standalone-sdc-fails: ## the standalone constraints check rejects a copy with one input delay changed and one that sources a file
	rm -rf $(STANDALONE_WORK)/bad
	mkdir -p $(STANDALONE_WORK)/bad/delay $(STANDALONE_WORK)/bad/source
	cp $(STANDALONE_SDC_DIR)/$(STANDALONE_LEVEL).*.sdc $(STANDALONE_WORK)/bad/delay/
	cp $(STANDALONE_SDC_DIR)/$(STANDALONE_LEVEL).*.sdc $(STANDALONE_WORK)/bad/source/
	perl -i -pe 'if (!$$done && s/^(set_input_delay .* -max )([0-9.]+)/$$1 . ($$2 + 0.1)/e) { $$done = 1; print STDERR "changed: $$_" }' \
	  $(STANDALONE_WORK)/bad/delay/$(STANDALONE_LEVEL).func.sdc
	! cmp -s $(STANDALONE_SDC_DIR)/$(STANDALONE_LEVEL).func.sdc $(STANDALONE_WORK)/bad/delay/$(STANDALONE_LEVEL).func.sdc
	echo 'source /opt/signoff/sdc.tcl' >> $(STANDALONE_WORK)/bad/source/$(STANDALONE_LEVEL).shift.sdc
	if $(STANDALONE_CHECK) --modes func --sdc-dir $(STANDALONE_WORK)/bad/delay --work $(STANDALONE_WORK)/bad/delay/run \
	  > $(STANDALONE_WORK)/bad/delay.log 2>&1; then echo "check-standalone-sdc: passed a changed input delay"; exit 1; fi
	grep -E '^differs: func .* in setup' $(STANDALONE_WORK)/bad/delay.log | head -n 3
	if $(STANDALONE_CHECK) --sdc-dir $(STANDALONE_WORK)/bad/source --work $(STANDALONE_WORK)/bad/source/run \
	  > $(STANDALONE_WORK)/bad/source.log 2>&1; then echo "check-standalone-sdc: passed constraints that source a file"; exit 1; fi
	grep -E 'sources a file|names a path under /opt' $(STANDALONE_WORK)/bad/source.log
	tail -n 1 $(STANDALONE_WORK)/bad/delay.log $(STANDALONE_WORK)/bad/source.log
	@echo "check-standalone-sdc-fails: both copies rejected as they should be, PASS"
