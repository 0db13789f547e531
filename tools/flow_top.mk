# Top layout through global routing: the stock flow, run by laypnr

FLOW_HOME ?= /opt/orfs/flow
ROUTER ?= /usr/local/bin/laypnr
TOP_NETLIST ?= $(BUILD)/rob_top/synth/rob_top.v
TOP_SDC ?= constraints/rob_top.flow.sdc
TOP_SLICE_LEF ?= $(BUILD)/rob_slice/flow/results/ihp-sg13g2/rob_slice/base/rob_slice.lef
TOP_SLICE_SLOW_LIB ?=
TOP_SLICE_FAST_LIB ?=
TOP_WORK ?= $(BUILD)/rob_top/flow
TOP_RESULTS = $(abspath $(TOP_WORK))/results/ihp-sg13g2/rob_top/base
TOP_REPORTS = $(abspath $(TOP_WORK))/reports/ihp-sg13g2/rob_top/base

# The netlist is copied in by hand and make is told that it and the constraints
# are old, so that the flow never starts a synthesis of its own. The constraints
# file sources its neighbours, so the flow gets a one-line file that sources it
# where it stands. A new netlist, abstract or setting drops the stage databases
# behind it.
TOP_MAKE = env HOME=$${HOME:-/tmp} $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/rob_top/config.mk) \
  WORK_HOME=$(abspath $(TOP_WORK)) \
  OPENROAD_EXE=$(ROUTER) \
  NUM_CORES=$(THREADS) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
  TOP_SDC=$(TOP_RESULTS)/1_2_yosys.sdc \
  TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
  TOP_SLICE_SLOW_LIB=$(if $(TOP_SLICE_SLOW_LIB),$(abspath $(TOP_SLICE_SLOW_LIB))) \
  TOP_SLICE_FAST_LIB=$(if $(TOP_SLICE_FAST_LIB),$(abspath $(TOP_SLICE_FAST_LIB))) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_SAVE_DEF = STAGE_DB=$(TOP_RESULTS)/$(1).odb STAGE_DEF=$(TOP_RESULTS)/$(1).def \
  $(ROUTER) -exit -no_init -threads $(THREADS) flow/scripts/top_save_def.tcl > $(TOP_RESULTS)/$(1).def.log

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SLICE_LEF) flow/rob_top/config.mk $(wildcard flow/scripts/top_*.tcl)
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $@
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC) $(wildcard constraints/rob_top*.sdc)
	mkdir -p $(@D)
	echo 'source $(abspath $(TOP_SDC))' > $@
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc

.PHONY: floorplan-top place-top groute-top clean-top
floorplan-top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc ## top floorplan: slices, pins and power grid
	$(TOP_MAKE) floorplan
	$(call TOP_SAVE_DEF,2_floorplan)

place-top: floorplan-top ## top global and detailed placement
	$(TOP_MAKE) place
	$(call TOP_SAVE_DEF,3_place)

groute-top: place-top ## top clock tree and global routing, with the spine's congestion report
	$(TOP_MAKE) grt
	$(call TOP_SAVE_DEF,5_1_grt)
	cat $(TOP_REPORTS)/5_1_spine.rpt

clean-top:
	rm -rf $(TOP_WORK)
