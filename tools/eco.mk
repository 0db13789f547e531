# Kit-update ECO of the routed slice, run by the router
KIT_UPDATE := $(BUILD)/kit_update
ECO_SLICE_WORK := $(BUILD)/rob_slice/eco
ECO_SLICE_RESULTS = $(abspath $(ECO_SLICE_WORK))/results/ihp-sg13g2/rob_slice/base
ECO_THREADS ?= 4

.PHONY: eco-slice eco-slice-gds eco-slice-spef eco-slice-views

# The slice's own flow settings with a work folder of the ECO's, so that the frozen
# results are only read. The raised rules replace the platform's for the final report.
ECO_SLICE_MAKE = env HOME=$${HOME:-/tmp} $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/rob_slice/config.mk) \
  WORK_HOME=$(abspath $(ECO_SLICE_WORK)) \
  OPENROAD_EXE=$(ROUTER) \
  NUM_CORES=$(ECO_THREADS) \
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
