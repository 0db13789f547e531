# Kit-update ECO of the routed slice, run by the router
KIT_UPDATE := $(BUILD)/kit_update
ECO_SLICE_WORK := $(BUILD)/rob_slice/eco
ECO_SLICE_RESULTS = $(abspath $(ECO_SLICE_WORK))/results/ihp-sg13g2/rob_slice/base
ECO_THREADS ?= 4

.PHONY: eco-slice eco-slice-gds eco-slice-spef eco-slice-views

# The slice's own flow settings with a work folder of the ECO's, so that the frozen
# results are only read. The raised rules replace the platform's for the final report.
ECO_SLICE_MAKE = $(call flow_make,rob_slice,$(ECO_SLICE_WORK),$(ECO_THREADS)) \
  SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) \
  SLICE_SDC=$(abspath $(SLICE_SDC)) \
  RCX_RULES=$(abspath $(KIT_UPDATE))/rcx_patterns.rules \
  ECO_START=$(SLICE_RESULTS) \
  ECO_KIT=$(abspath $(KIT_UPDATE)) \
  ECO_EXCEPT=$(abspath $(ECO_SLICE_WORK))/frozen_except.toml

eco-slice: kit-update ## banned cells replaced in the routed slice, repaired and routed again at the raised capacitance
	mkdir -p $(ECO_SLICE_RESULTS)
	$(ECO_SLICE_MAKE) run RUN_SCRIPT=$(abspath eco/slice_eco.tcl) RUN_LOG_NAME_STEM=6_eco > /dev/null
	$(ECO_SLICE_MAKE) do-6_report > /dev/null
	cat $(abspath $(ECO_SLICE_WORK))/reports/ihp-sg13g2/rob_slice/base/eco.rpt

eco-slice-gds: eco-slice ## merged GDS of the ECO slice
	$(ECO_SLICE_MAKE) do-gds > /dev/null
	ls -l $(ECO_SLICE_RESULTS)/6_final.gds

# Parasitics and views as the frozen flow makes them, each corner's view in a
# session of its own, here from the raised rules
eco-slice-spef: eco-slice-gds ## parasitics of the ECO slice at the slow, typical and fast corners
	$(ECO_SLICE_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/spef_corners.tcl) RUN_LOG_NAME_STEM=7_spef_corners > /dev/null
	ls -l $(ECO_SLICE_RESULTS)/rob_slice_slow.spef $(ECO_SLICE_RESULTS)/rob_slice_typ.spef $(ECO_SLICE_RESULTS)/rob_slice_fast.spef

ECO_VIEW_SDC = $(ECO_SLICE_RESULTS)/rob_slice.views.sdc
ECO_VIEW = $(ECO_SLICE_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/slice_views.tcl) SLICE_VIEW_SDC=$(ECO_VIEW_SDC)

eco-slice-views: eco-slice-spef ## LEF and Liberty views of the ECO slice at the slow, typical and fast corners
	grep -v '^set_driving_cell' $(SLICE_SDC) > $(ECO_VIEW_SDC)
	$(ECO_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow > /dev/null
	$(ECO_VIEW) CORNERS=typ RUN_LOG_NAME_STEM=7_views_typ SLICE_VIEW_LEF=$(ECO_SLICE_RESULTS)/rob_slice.lef > /dev/null
	$(ECO_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast > /dev/null
	ls -l $(ECO_SLICE_RESULTS)/rob_slice.lef $(ECO_SLICE_RESULTS)/rob_slice_slow.lib \
	  $(ECO_SLICE_RESULTS)/rob_slice_typ.lib $(ECO_SLICE_RESULTS)/rob_slice_fast.lib

# Kit-update ECO of the routed top, run by the router
ECO_TOP_WORK := $(BUILD)/rob_top/eco
ECO_TOP_RESULTS = $(abspath $(ECO_TOP_WORK))/results/ihp-sg13g2/rob_top/base
ECO_TOP_VIEWS := $(ECO_TOP_WORK)/slice_views
ECO_TOP_SLICE_FILES := rob_slice.lef rob_slice_slow.lib rob_slice_typ.lib rob_slice_fast.lib 6_final.gds
ECO_TOP_START := $(BUILD)/rob_top/flow/results/ihp-sg13g2/rob_top/base

.PHONY: eco-top eco-top-gds eco-top-spef eco-top-views

# The top's own flow settings with a work folder of the ECO's, reading the ECO
# slice's views in place of the frozen slice's.
ECO_TOP_MAKE = $(call flow_make,rob_top,$(ECO_TOP_WORK),$(ECO_THREADS)) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
  TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_SLICE_LEF=$(abspath $(ECO_TOP_VIEWS))/rob_slice.lef \
  TOP_SLICE_SLOW_LIB=$(abspath $(ECO_TOP_VIEWS))/rob_slice_slow.lib \
  TOP_SLICE_FAST_LIB=$(abspath $(ECO_TOP_VIEWS))/rob_slice_fast.lib \
  TOP_SLICE_GDS=$(abspath $(ECO_TOP_VIEWS))/rob_slice_merge.gds \
  RCX_RULES=$(abspath $(KIT_UPDATE))/rcx_patterns.rules \
  ECO_START=$(abspath $(ECO_TOP_START)) \
  ECO_KIT=$(abspath $(KIT_UPDATE)) \
  ECO_EXCEPT=$(abspath $(ECO_TOP_WORK))/frozen_except.toml

# The ECO slice's views are copied, as the frozen top copies the slice's, and are
# built first where they are missing. So is the frozen top.
$(addprefix $(ECO_TOP_VIEWS)/,$(ECO_TOP_SLICE_FILES)): $(ECO_TOP_VIEWS)/%: $(ECO_SLICE_RESULTS)/%
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(ECO_SLICE_RESULTS)/,$(ECO_TOP_SLICE_FILES)) &:
	$(MAKE) --no-print-directory eco-slice-views

$(ECO_TOP_VIEWS)/rob_slice_merge.gds: $(ECO_TOP_VIEWS)/6_final.gds flow/scripts/top_slice_gds.py
	$${PYTHON_EXE:-python3} flow/scripts/top_slice_gds.py $< $@ $(TOP_KIT_GDS)

$(ECO_TOP_START)/6_final.odb $(ECO_TOP_START)/6_final.def &:
	$(MAKE) --no-print-directory gds-top

eco-top: kit-update check-eco-lef $(addprefix $(ECO_TOP_VIEWS)/,$(ECO_TOP_SLICE_FILES)) $(ECO_TOP_VIEWS)/rob_slice_merge.gds \
  $(ECO_TOP_START)/6_final.odb ## banned cells replaced in the routed top on the ECO slice, repaired and routed again at the raised capacitance
	mkdir -p $(ECO_TOP_RESULTS)
	$(ECO_TOP_MAKE) run RUN_SCRIPT=$(abspath eco/top_eco.tcl) RUN_LOG_NAME_STEM=6_eco > /dev/null
	$(ECO_TOP_MAKE) do-6_report > /dev/null
	cat $(abspath $(ECO_TOP_WORK))/reports/ihp-sg13g2/rob_top/base/eco.rpt

eco-top-gds: eco-top ## ECO top's GDS merged with the ECO slice's
	$(ECO_TOP_MAKE) do-gds > /dev/null
	ls -l $(ECO_TOP_RESULTS)/6_final.gds

eco-top-spef: eco-top-gds ## parasitics of the ECO top at the slow, typical and fast corners
	$(ECO_TOP_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/spef_corners.tcl) RUN_LOG_NAME_STEM=7_spef_corners > /dev/null
	ls -l $(ECO_TOP_RESULTS)/rob_top_slow.spef $(ECO_TOP_RESULTS)/rob_top_typ.spef $(ECO_TOP_RESULTS)/rob_top_fast.spef

ECO_TOP_VIEW_SDC = $(ECO_TOP_RESULTS)/rob_top.views.sdc
ECO_TOP_VIEW = $(ECO_TOP_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/top_views.tcl) TOP_VIEW_SDC=$(ECO_TOP_VIEW_SDC)

eco-top-views: eco-top-spef ## LEF and Liberty views of the ECO top at the slow, typical and fast corners
	{ grep -v '^set_driving_cell' constraints/rob_top.sdc; grep -v '^source ' $(TOP_SDC); } > $(ECO_TOP_VIEW_SDC)
	$(ECO_TOP_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow > /dev/null
	$(ECO_TOP_VIEW) CORNERS=typ ADDITIONAL_TYP_LIBS=$(abspath $(ECO_TOP_VIEWS))/rob_slice_typ.lib \
	  TOP_VIEW_LEF=$(ECO_TOP_RESULTS)/rob_top.lef RUN_LOG_NAME_STEM=7_views_typ > /dev/null
	$(ECO_TOP_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast > /dev/null
	ls -l $(ECO_TOP_RESULTS)/rob_top.lef $(ECO_TOP_RESULTS)/rob_top_slow.lib \
	  $(ECO_TOP_RESULTS)/rob_top_typ.lib $(ECO_TOP_RESULTS)/rob_top_fast.lib

# Split of the mux4 by the ECO's procedure on a small netlist, run by laypnr,
# and both netlists simulated by poppy on the kit's cell models
MUX4_SPLIT_ROUTER = $(ROUTER) -exit -no_init -threads 2
MUX4_SPLIT_SIM = poppy sim --timescale 1ns/1ps -nospecify --top mux4_split_tb --seed 1 --threads 1 --build-threads 2
