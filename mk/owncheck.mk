# The project's own checks, beyond those of sign-off
OWNCHECK_DIR := $(BUILD)/owncheck
OWN_KIT := $${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
OWN_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
OWN_SRAM_LEFS := --lef $(OWN_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                 --lef $(OWN_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
OWN_CELL_LIB := $(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Latest layout of each level
OWN_SLICE_BASE := $(BUILD)/rob_slice/flow/results/ihp-sg13g2/rob_slice/base
OWN_TOP_BASE := $(BUILD)/rob_top/flow/results/ihp-sg13g2/rob_top/base
latest_def = $(firstword $(wildcard $(addprefix $(1)/,6_final.def 5_route.def 5_1_grt.def 4_cts.def 3_place.def)) $(1)/3_place.def)
SLICE_LAYOUT_DEF ?= $(call latest_def,$(OWN_SLICE_BASE))
TOP_LAYOUT_DEF ?= $(call latest_def,$(OWN_TOP_BASE))

.PHONY: owncheck owncheck-fails check-hold-buffers check-channels check-passthrough check-ir-sum

# Hold buffers
HOLD_CHECK = python3 scripts/check_hold_buffers.py --lef $(OWN_CELL_LEF) $(OWN_SRAM_LEFS) --block rob_slice

check-hold-buffers: ## hold buffers under 10% of the standard-cell area of each level's latest layout
	@echo "rob_slice: $(SLICE_LAYOUT_DEF)"; $(HOLD_CHECK) --def $(SLICE_LAYOUT_DEF); slice=$$?; \
	echo "rob_top: $(TOP_LAYOUT_DEF)"; $(HOLD_CHECK) --def $(TOP_LAYOUT_DEF); top=$$?; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]

# Channels between slices
# Regions are made just before global placement, so a floorplan DEF has none and
# every channel in it counts as plain.
CHANNEL_DEF ?= $(TOP_LAYOUT_DEF)
CHANNEL_CHECK = python3 scripts/check_channels.py --partition-def $(SLICE_LAYOUT_DEF)

check-channels: ## plain channels between the top's slices no wider than 80 um
	@echo "rob_top: $(CHANNEL_DEF)"
	@$(CHANNEL_CHECK) --def $(CHANNEL_DEF)

# Passthrough
# The routed netlist once there is one, else the synthesized one
PASSTHROUGH_NETLIST ?= $(firstword $(wildcard $(OWN_TOP_BASE)/6_final.v) $(BUILD)/rob_top/synth/rob_top.v)
PASSTHROUGH_CHECK = python3 scripts/check_passthrough.py --liberty $(OWN_CELL_LIB)

check-passthrough: ## exactly two flops on clk and only buffers on each bit from pt_in to pt_out
	@echo "rob_top: $(PASSTHROUGH_NETLIST)"
	@$(PASSTHROUGH_CHECK) --netlist $(PASSTHROUGH_NETLIST)

# IR drop of both levels
SLICE_REPORT ?= $(BUILD)/signoff/rob_slice/report.json
TOP_REPORT ?= $(BUILD)/signoff/rob_top/report.json

check-ir-sum: ## static IR drop of slice and top added within 3% on each rail
	@python3 scripts/check_ir_sum.py rob_slice=$(SLICE_REPORT) rob_top=$(TOP_REPORT)

# Each check must reject its bad input
expect_fail = if $(1) > $(OWNCHECK_DIR)/$(2).log 2>&1; then echo "$(2): passed a bad input"; cat $(OWNCHECK_DIR)/$(2).log; exit 1; \
  else echo "$(2): rejected as it should be"; tail -n 1 $(OWNCHECK_DIR)/$(2).log; fi

owncheck-fails: xcheck-top-fails scan-shift-slice-fails check-antenna-strict-fails ## every own check rejects a generated bad input
	@mkdir -p $(OWNCHECK_DIR)
	@python3 tests/cases/hold_heavy_def.py $(SLICE_LAYOUT_DEF) $(OWNCHECK_DIR)/hold_heavy.def
	@$(call expect_fail,$(HOLD_CHECK) --def $(OWNCHECK_DIR)/hold_heavy.def,hold_heavy)
	@python3 tests/cases/wide_channel_def.py $(CHANNEL_DEF) $(OWNCHECK_DIR)/wide_channel.def 40
	@$(call expect_fail,$(CHANNEL_CHECK) --def $(OWNCHECK_DIR)/wide_channel.def,wide_channel)
	@python3 tests/cases/passthrough_faults.py $(PASSTHROUGH_NETLIST) $(OWNCHECK_DIR)/passthrough_faults.v
	@$(call expect_fail,$(PASSTHROUGH_CHECK) --netlist $(OWNCHECK_DIR)/passthrough_faults.v,passthrough_faults)
	@python3 scripts/check_ir_sum.py rob_slice=tests/cases/ir_sum/slice_pass.json rob_top=tests/cases/ir_sum/top_pass.json
	@$(call expect_fail,python3 scripts/check_ir_sum.py rob_slice=tests/cases/ir_sum/slice_pass.json rob_top=tests/cases/ir_sum/top_fail.json,ir_sum_over)
	@$(call expect_fail,python3 scripts/check_ir_sum.py rob_slice=tests/cases/ir_sum/slice_rails.json rob_top=tests/cases/ir_sum/top_fail.json,ir_sum_rail_over)
	@$(call expect_fail,python3 scripts/check_ir_sum.py rob_slice=tests/cases/ir_sum/slice_pass.json rob_top=tests/cases/ir_sum/top_no_figure.json,ir_sum_no_figure)

# Scan shift
# The netlist is written from the layout, and cell models come from the kit's
# Liberty at run time. The clock gate has no function there, so its model is our own.
OWNCHECK_THREADS ?= 3
SCAN_DIR := $(OWNCHECK_DIR)/scan
SCAN_SLICE_DEF ?= $(SLICE_LAYOUT_DEF)
SCAN_TOP_DEF ?= $(TOP_LAYOUT_DEF)
SCAN_SLICE_LEF ?= $(TOP_SLICE_LEF)
SCAN_LIBERTY := --liberty $(OWN_CELL_LIB) \
  --liberty $(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  --liberty $(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
SCAN_SRAM := $(OWN_KIT)/sg13g2_sram/verilog
SCAN_MODELS := $(SCAN_DIR)/cells.v tb/sg13g2_slgcp_1.sv \
  $(SCAN_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SCAN_SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
  $(SCAN_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_VERILATOR = verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j $(OWNCHECK_THREADS) --top-module scan_shift_tb

.PHONY: scan-shift-slice scan-shift-slice-fails scan-shift-top

$(SCAN_DIR)/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

# Netlist of a layout: $(1) DEF, $(2) netlist, $(3) LEFs of hardened blocks
def_netlist = @mkdir -p $(dir $(2)); test -f $(1) || { echo "missing input $(1)"; exit 1; }; \
  PDK_ROOT=$${PDK_ROOT:-/opt/pdk} FLOW_HOME=$(FLOW_HOME) DEF=$(1) NETLIST=$(2) BLOCK_LEFS="$(3)" \
  openroad -no_init -exit -threads $(OWNCHECK_THREADS) scripts/def_netlist.tcl > $(2).log 2>&1 \
  || { tail -n 5 $(2).log; echo "no netlist from $(1)"; exit 1; }

# Trace, bench, build and shift: $(1) folder, $(2) netlists, $(3) top, $(4) chains, $(5) bench options.
# The trace's verdict is kept, so that a broken chain is also shown shifting.
define scan_shift
	@python3 scripts/scan_chains.py $(addprefix --netlist ,$(2)) $(SCAN_LIBERTY) --top $(3) --chains $(4) \
	  --lengths $(1)/lengths.json > $(1)/chains.log; echo $$? > $(1)/chains.status; tail -n 1 $(1)/chains.log
	@python3 scripts/scan_bench.py $(addprefix --netlist ,$(2)) --top $(3) --chains $(4) --lengths $(1)/lengths.json \
	  $(5) --output $(1)/scan_shift_tb.sv
	@$(SCAN_VERILATOR) --Mdir $(1)/obj $(SCAN_MODELS) $(2) $(1)/scan_shift_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; echo "scan shift: FAIL, the bench did not build"; exit 1; }
	@$(1)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+1 > $(1)/run.log 2>&1; \
	grep -E '^chain|^FIGURE' $(1)/run.log; \
	broken=$$(sed -n 's/^FIGURE scan_chains_failed //p' $(1)/run.log); \
	if grep -q '^SCAN PASS' $(1)/run.log && [ "$$(cat $(1)/chains.status)" = 0 ]; then echo "scan shift $(3): $$broken chains failed, PASS"; \
	else echo "scan shift $(3): FAIL, $${broken:-no count of} chains failed, logs in $(1)"; exit 1; fi
endef

scan-shift-slice: $(SCAN_DIR)/cells.v ## shift 0101, 0011 and a walking one through each chain of the slice's latest layout
	@echo "rob_slice: $(SCAN_SLICE_DEF)"
	$(call def_netlist,$(SCAN_SLICE_DEF),$(SCAN_DIR)/slice/rob_slice.v)
	$(call scan_shift,$(SCAN_DIR)/slice,$(SCAN_DIR)/slice/rob_slice.v,rob_slice,4)

scan-shift-slice-fails: $(SCAN_DIR)/cells.v ## the scan shift rejects the slice with one flop's scan input cut
	$(call def_netlist,$(SCAN_SLICE_DEF),$(SCAN_DIR)/slice/rob_slice.v)
	@mkdir -p $(SCAN_DIR)/cut
	@python3 tests/cases/cut_scan_input.py $(SCAN_DIR)/slice/rob_slice.v $(SCAN_DIR)/cut/rob_slice.v 1500
	@if $(MAKE) --no-print-directory scan-shift-run SCAN_RUN_DIR=$(SCAN_DIR)/cut \
	  SCAN_RUN_NETLISTS=$(SCAN_DIR)/cut/rob_slice.v SCAN_RUN_TOP=rob_slice SCAN_RUN_CHAINS=4; then \
	  echo "scan shift: passed a slice with a cut chain"; exit 1; fi
	@grep -q broken $(SCAN_DIR)/cut/chains.log && grep -q '^SCAN FAIL' $(SCAN_DIR)/cut/run.log \
	  && echo "scan-shift-slice-fails: trace and shift both rejected the cut chain"

.PHONY: scan-shift-run
scan-shift-run:
	$(call scan_shift,$(SCAN_RUN_DIR),$(SCAN_RUN_NETLISTS),$(SCAN_RUN_TOP),$(SCAN_RUN_CHAINS),$(SCAN_RUN_OPTIONS))

# The top's chains run through the slices, so both netlists are read, and pclk
# shifts with clk.
scan-shift-top: $(SCAN_DIR)/cells.v ## shift through the 21 chains of the top and its slices
	@echo "rob_top: $(SCAN_TOP_DEF) with rob_slice: $(SCAN_SLICE_DEF)"
	@test -f $(SCAN_SLICE_LEF) || { echo "scan shift rob_top: FAIL, missing input $(SCAN_SLICE_LEF)"; exit 1; }
	$(call def_netlist,$(SCAN_SLICE_DEF),$(SCAN_DIR)/slice/rob_slice.v)
	$(call def_netlist,$(SCAN_TOP_DEF),$(SCAN_DIR)/top/rob_top.v,$(abspath $(SCAN_SLICE_LEF)))
	$(call scan_shift,$(SCAN_DIR)/top,$(SCAN_DIR)/top/rob_top.v $(SCAN_DIR)/slice/rob_slice.v,rob_top,21,--clock clk --clock pclk --reset rst_n --reset presetn)

# Flat timing across the hierarchy
# Each level's routed netlist and extracted parasitics from its sign-off run, one
# session a mode and corner. The slice's parasitics are read once for each instance.
FLAT_DIR := $(OWNCHECK_DIR)/flat
FLAT_SLICE_RUN ?= $(BUILD)/signoff/rob_slice
FLAT_TOP_RUN ?= $(BUILD)/signoff/rob_top
FLAT_SDC_STEM ?= rob_top
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
flat_corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
FLAT_INPUTS = $(FLAT_SLICE_RUN)/layout/final.v $(FLAT_TOP_RUN)/layout/final.v \
  $(foreach corner,$(FLAT_CORNERS),$(FLAT_SLICE_RUN)/parasitics/$(call flat_corner_name,$(corner)).spef \
  $(FLAT_TOP_RUN)/parasitics/$(call flat_corner_name,$(corner)).spef)

.PHONY: flat-timing
flat-timing: ## setup and hold of the top and its slices timed flat, both modes, slow and fast
	@missing=0; for file in $(FLAT_INPUTS); do \
	  if [ ! -f $$file ]; then echo "missing input $$file"; missing=1; fi; done; \
	if [ $$missing -ne 0 ]; then echo "flat timing: FAIL, both levels must be routed and extracted"; exit 1; fi
	@mkdir -p $(FLAT_DIR); failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  case $$corner in slow) name=slow_1p08V_125C ;; *) name=fast_1p32V_m40C ;; esac; \
	  PDK_ROOT=$${PDK_ROOT:-/opt/pdk} FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/$(FLAT_SDC_STEM).$$mode.sdc \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_RUN)/layout/final.v FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
	  FLAT_SLICE_SPEF=$(FLAT_SLICE_RUN)/parasitics/$$name.spef FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$$name.spef \
	  sta -no_init -no_splash -threads $(OWNCHECK_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$mode.$$corner.log 2>&1; \
	  status=$$?; \
	  grep '^flat timing' $(FLAT_DIR)/$$mode.$$corner.log || { tail -n 5 $(FLAT_DIR)/$$mode.$$corner.log; \
	    echo "flat timing $$mode $$corner: FAIL, no result (exit $$status)"; }; \
	  [ $$status -eq 0 ] || failed=1; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL, logs in $(FLAT_DIR)"; exit 1; fi

# Antennas across the slices' edge
# The router sees a slice only through its abstract, so the merged GDS is checked
# by a stricter copy of the kit's deck, which counts a diode only from the layer
# where it is joined. A routed top takes 15 to 50 minutes on one core.
ANTENNA_DECK := $${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS ?= 1
ANTENNA_DIR = $(OWNCHECK_DIR)/antenna
ANTENNA_TOP_GDS ?= $(OWN_TOP_BASE)/6_final.gds
ANTENNA_WORK ?= $(ANTENNA_DIR)/rob_top
ANTENNA_SCRIPT = python3 scripts/check_antenna_strict.py --threads $(ANTENNA_THREADS)
ANTENNA_CHECK = $(ANTENNA_SCRIPT) $(ANTENNA_DECK)

.PHONY: check-antenna-strict check-antenna-strict-fails

check-antenna-strict: ## no antenna marker in the routed top's merged GDS by the strict copy of the kit's deck
	@echo "rob_top: $(ANTENNA_TOP_GDS)"
	@$(ANTENNA_CHECK) $(ANTENNA_TOP_GDS) rob_top $(ANTENNA_WORK)

# The kit's deck passes the inverter whose diode only Metal3 joins, which is shown
# but not judged.
ANTENNA_CASES = $(ANTENNA_DIR)/cases

check-antenna-strict-fails: ## the strict antenna check rejects a long gate wire without a diode or with one joined above it
	@mkdir -p $(ANTENNA_CASES)
	@$${PYTHON_EXE:-python3} tests/cases/antenna_gate_wire.py $(ANTENNA_CASES)
	@$(call expect_fail,$(ANTENNA_CHECK) --plain $(ANTENNA_CASES)/bare.gds antenna_case $(ANTENNA_CASES)/bare_plain,antenna_bare_plain)
	@$(call expect_fail,$(ANTENNA_CHECK) $(ANTENNA_CASES)/bare.gds antenna_case $(ANTENNA_CASES)/bare,antenna_bare)
	@printf 'antenna_high_diode by the kit deck, not judged: '; \
	  $(ANTENNA_CHECK) --plain $(ANTENNA_CASES)/high_diode.gds antenna_case $(ANTENNA_CASES)/high_diode_plain | tail -n 1
	@$(call expect_fail,$(ANTENNA_CHECK) $(ANTENNA_CASES)/high_diode.gds antenna_case $(ANTENNA_CASES)/high_diode,antenna_high_diode)
	@$(ANTENNA_CHECK) $(ANTENNA_CASES)/low_diode.gds antenna_case $(ANTENNA_CASES)/low_diode > $(OWNCHECK_DIR)/antenna_low_diode.log 2>&1 \
	  || { cat $(OWNCHECK_DIR)/antenna_low_diode.log; echo "antenna_low_diode: rejected a good input"; exit 1; }
	@echo "antenna_low_diode: passed as it should be"; tail -n 1 $(OWNCHECK_DIR)/antenna_low_diode.log
	@sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' $(ANTENNA_DECK) > $(ANTENNA_CASES)/changed.drc
	@$(call expect_fail,$(ANTENNA_SCRIPT) $(ANTENNA_CASES)/changed.drc $(ANTENNA_CASES)/bare.gds antenna_case $(ANTENNA_CASES)/changed,antenna_changed_deck)
	@grep -q 'no strict deck was made' $(OWNCHECK_DIR)/antenna_changed_deck.log

# All own checks
# Each runs even when an earlier one fails, and the summary lists every verdict.
OWNCHECK_TARGETS := xcheck-top scan-shift-slice scan-shift-top check-passthrough check-hold-buffers \
  check-channels check-ir-sum flat-timing check-antenna-strict

owncheck: ## every own check in order, with a summary
	@mkdir -p $(OWNCHECK_DIR); rm -f $(OWNCHECK_DIR)/summary.txt; \
	for target in $(OWNCHECK_TARGETS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target > $(OWNCHECK_DIR)/$$target.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	  figure=$$(grep -E ': (PASS|FAIL)|PASS$$|FAIL$$|FAIL,' $(OWNCHECK_DIR)/$$target.log | grep -v '^make' | tail -n 1); \
	  printf '%-18s %-4s %5d s  %s\n' $$target $$verdict $$seconds "$$figure" | tee -a $(OWNCHECK_DIR)/summary.txt; \
	done; \
	! grep -q '^[a-z-]* *FAIL' $(OWNCHECK_DIR)/summary.txt

.PHONY: report-spine-top
report-spine-top: ## routed track use across the top's spine, from the final DEF
	python3 scripts/spine_tracks.py $(TOP_RESULTS)/6_final.def

# Own checks on the kit-update ECO
# The same checks and scripts as above, on the ECO's layouts and sign-off runs,
# with their work in a folder of their own.
ECO_OWNCHECK_DIR := $(BUILD)/owncheck/eco
ECO_SLICE_RUN ?= $(BUILD)/signoff/rob_slice_eco
ECO_TOP_RUN ?= $(BUILD)/signoff/rob_top_eco
ECO_OWN = $(MAKE) --no-print-directory OWNCHECK_DIR=$(ECO_OWNCHECK_DIR) \
  SLICE_LAYOUT_DEF=$(ECO_SLICE_RESULTS)/6_final.def TOP_LAYOUT_DEF=$(ECO_TOP_RESULTS)/6_final.def \
  SCAN_SLICE_LEF=$(ECO_TOP_VIEWS)/rob_slice.lef PASSTHROUGH_NETLIST=$(ECO_TOP_RESULTS)/6_final.v \
  SLICE_REPORT=$(ECO_SLICE_RUN)/report.json TOP_REPORT=$(ECO_TOP_RUN)/report.json \
  FLAT_SLICE_RUN=$(ECO_SLICE_RUN) FLAT_TOP_RUN=$(ECO_TOP_RUN)

.PHONY: check-hold-buffers-eco check-channels-eco check-passthrough-eco check-ir-sum-eco flat-timing-eco \
  scan-shift-slice-eco scan-shift-top-eco check-antenna-strict-eco check-utilization-eco check-utilization-eco-fails \
  owncheck-eco

check-hold-buffers-eco: ## hold buffers under 10% of the standard-cell area of the ECO slice and top
	@$(ECO_OWN) check-hold-buffers

check-channels-eco: ## plain channels between the ECO top's slices no wider than 80 um
	@$(ECO_OWN) check-channels

check-passthrough-eco: ## two flops and only buffers from pt_in to pt_out in the ECO top's netlist
	@$(ECO_OWN) check-passthrough

check-ir-sum-eco: ## static IR drop of the ECO slice and top added within 3% on each rail
	@$(ECO_OWN) check-ir-sum

flat-timing-eco: ## the ECO top and its ECO slices timed flat at the raised capacitance, both modes, slow and fast
	@$(ECO_OWN) flat-timing

scan-shift-slice-eco: ## shift through each chain of the ECO slice's netlist
	@$(ECO_OWN) scan-shift-slice

scan-shift-top-eco: ## shift through the 21 chains of the ECO top and its ECO slices
	@$(ECO_OWN) scan-shift-top

check-antenna-strict-eco: ## no antenna marker in the ECO top's merged GDS by the strict copy of the kit's deck
	@$(ECO_OWN) check-antenna-strict ANTENNA_TOP_GDS=$(ECO_TOP_RESULTS)/6_final.gds

# Utilization
# The slice is sized for 53% at RTL freeze, and the plan lets the ECO add 2% of
# cell area to it, which makes 54.1%.
ECO_UTILIZATION = python3 eco/check_utilization.py --config flow/rob_slice/config.mk --limit 54.1 \
  --lef $(OWN_CELL_LEF) $(OWN_SRAM_LEFS)

check-utilization-eco: ## ECO slice's cells over its core less the SRAMs, within the 53% of the plan and the ECO's 2%
	@$(ECO_UTILIZATION) --def $(ECO_SLICE_RESULTS)/6_final.def

check-utilization-eco-fails: ## the utilization check rejects the ECO slice with every buffer turned into a delay cell
	@mkdir -p $(ECO_OWNCHECK_DIR)
	@python3 tests/cases/hold_heavy_def.py $(ECO_SLICE_RESULTS)/6_final.def $(ECO_OWNCHECK_DIR)/utilization_heavy.def
	@$(call expect_fail,$(ECO_UTILIZATION) --def $(ECO_OWNCHECK_DIR)/utilization_heavy.def,utilization_heavy)

# Every ECO check, in the summary loop of the frozen checks
ECO_OWNCHECK_TARGETS := check-eco-lef check-eco-banned check-utilization-eco check-hold-buffers-eco check-channels-eco \
  check-passthrough-eco check-ir-sum-eco scan-shift-slice-eco scan-shift-top-eco flat-timing-eco \
  check-antenna-strict-eco

owncheck-eco: ## every own check on the ECO's layouts and sign-off runs, with a summary
	@$(MAKE) --no-print-directory owncheck OWNCHECK_DIR=$(ECO_OWNCHECK_DIR) OWNCHECK_TARGETS="$(ECO_OWNCHECK_TARGETS)"
