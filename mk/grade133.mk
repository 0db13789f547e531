# Release 1.2: the 133 MHz speed grade, a new implementation of both levels
# Its RTL and bench are 1.1's: the patches of eco/clear applied to copies of rtl/
# and tb/, with 1.2's own change of the bench (grade133/*.patch) on top.
GRADE_PATCHES := $(wildcard eco/clear/*.patch) $(wildcard grade133/*.patch)

.PHONY: grade-sources

grade-sources: $(GRADE_SRC)/patched ## 1.2's RTL and bench: 1.1's patches and 1.2's applied to copies of rtl/ and tb/
	@true

$(GRADE_SRC)/patched: $(GRADE_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Updated kit as a platform
# The stock platform is mirrored by links, with the updated kit's layer RC, flow
# extraction rules, cell LEF and Liberty in place of the installed ones, so that
# every stage from the floorplan on estimates and extracts at the raised
# capacitance and no stage can pick a banned cell.
GRADE_STOCK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GRADE_KIT_FILES := setRC.tcl rcx_patterns.rules lef/sg13g2_stdcell.lef \
  lib/sg13g2_stdcell_slow_1p08V_125C.lib lib/sg13g2_stdcell_typ_1p20V_25C.lib lib/sg13g2_stdcell_fast_1p32V_m40C.lib

.PHONY: grade-platform

grade-platform: $(GRADE_PLATFORM)/kit_files ## the updated kit as a copy of the stock platform, for 1.2's layout

$(GRADE_PLATFORM)/kit_files: eco/kit_update.py
	python3 eco/kit_update.py --out $(KIT_UPDATE) > /dev/null
	rm -rf $(GRADE_PLATFORM)
	mkdir -p $(dir $(GRADE_PLATFORM))
	cp -rs $(GRADE_STOCK_PLATFORM) $(abspath $(GRADE_PLATFORM))
	for file in $(GRADE_KIT_FILES); do \
	  test -L $(GRADE_PLATFORM)/$$file || { echo "grade-platform: the stock platform has no $$file"; exit 1; }; \
	  rm $(GRADE_PLATFORM)/$$file; \
	  cp $(KIT_UPDATE)/$$(basename $$file) $(GRADE_PLATFORM)/$$file || exit 1; \
	done
	if grep -l -E 'sg13g2_(mux4_1|buf_1|inv_1|dlygate4sd1_1|dlygate4sd2_1)\b' $(GRADE_PLATFORM)/lef/sg13g2_stdcell.lef $(GRADE_PLATFORM)/lib/sg13g2_stdcell_*_1p*V_*C.lib \
	  | grep -v -E '1p(35|50|65)V'; then echo "grade-platform: a banned cell is left in the views above"; exit 1; fi
	printf '%s\n' $(GRADE_KIT_FILES) > $@

# Parasitics of both routed levels
# Every SPEF of 1.2, from which the slice's timing views and the flow's final timing
# are written, is the open extraction of the routed DEF (scripts/layout_parasitics.tcl),
# the one that sign-off times. On the same top the router's own extraction read the
# clock tree up to 0.09 ns faster (run record of 1.2).
grade_lefs_rob_slice = $(GRADE_PLATFORM)/lef/sg13g2_tech.lef $(GRADE_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(CLEAR_MACROS),$(CLEAR_KIT)/sg13g2_sram/lef/$(macro).lef)
grade_lefs_rob_top = $(grade_lefs_rob_slice) $(abspath $(GRADE_SLICE_VIEWS))/rob_slice.lef

# grade_spefs LEVEL RESULTS: one SPEF a corner of a routed level
define grade_spefs
	env PARASITICS_LEFS="$(grade_lefs_$(1))" PARASITICS_DEF=$(2)/6_final.def PARASITICS_RULES=$(abspath $(CLEAR_RC_RULES)) \
	  PARASITICS_OUT=$(2)/$(1) $(CLEAR_OPENROAD) scripts/layout_parasitics.tcl > $(2)/7_spef_corners.log 2>&1 \
	  || { tail -n 20 $(2)/7_spef_corners.log; exit 1; }
	ls -l $(2)/$(1)_slow.spef $(2)/$(1)_typ.spef $(2)/$(1)_fast.spef
endef

$(GRADE_SLICE_RESULTS)/rob_slice_typ.spef: $(GRADE_SLICE_RESULTS)/6_final.def scripts/layout_parasitics.tcl flow/scripts/spef_scale.tcl
	$(call grade_spefs,rob_slice,$(GRADE_SLICE_RESULTS))

$(GRADE_SLICE_RESULTS)/rob_slice_slow.spef $(GRADE_SLICE_RESULTS)/rob_slice_fast.spef: $(GRADE_SLICE_RESULTS)/rob_slice_typ.spef

$(GRADE_TOP_RESULTS)/rob_top_typ.spef: $(GRADE_TOP_RESULTS)/6_final.def $(GRADE_SLICE_VIEWS)/rob_slice.lef scripts/layout_parasitics.tcl flow/scripts/spef_scale.tcl
	$(call grade_spefs,rob_top,$(GRADE_TOP_RESULTS))

$(GRADE_TOP_RESULTS)/rob_top_slow.spef $(GRADE_TOP_RESULTS)/rob_top_fast.spef: $(GRADE_TOP_RESULTS)/rob_top_typ.spef

.PHONY: spef-slice-133 spef-top-133
spef-slice-133: $(GRADE_SLICE_RESULTS)/rob_slice_typ.spef ## 1.2 slice parasitics at the slow, typical and fast corners

spef-top-133: $(GRADE_TOP_RESULTS)/rob_top_typ.spef ## 1.2 top parasitics at the slow, typical and fast corners

# Frozen start of the 1.2 top
# The released 1.1 top cut down to its outline, rows, pins and slice instances,
# which is all that 1.2 keeps of it. It is committed, so that 1.2 builds without
# the 1.0 and 1.1 layouts; this target writes it again from a 1.1 build.
.PHONY: released-pins-133
released-pins-133: ## write flow/rob_top_133/released_pins.def again from the routed 1.1 top
	python3 scripts/released_pins.py $(CLEAR_RESULTS)/6_final.def -o flow/rob_top_133/released_pins.def \
	  --macro rob_slice --source "the routed top of release 1.1 (commit 59f1625)"

# 1.0 and 1.1 stay as released
# Every file that they build from must hold the content it had at commit 38f0952,
# where 1.2 starts. The lists are generated from that commit, the files under
# tools/ in a list of their own there:
#   python3 scripts/check_release_inputs.py tests/cases/release_inputs.sha256 tools/release_inputs.sha256 \
#     --write 38f0952 --part tools/=tools/release_inputs.sha256
RELEASE_INPUTS := tests/cases/release_inputs.sha256 tools/release_inputs.sha256
.PHONY: check-release-inputs check-release-inputs-fails

check-release-inputs: ## the files that 1.0 and 1.1 build from equal their content at the start of 1.2
	@python3 scripts/check_release_inputs.py $(RELEASE_INPUTS)

# A copy of the listed files with one byte added to one of them must fail.
check-release-inputs-fails: ## the release input check rejects a copy of the tree with one changed file
	@rm -rf $(GRADE_DIR)/release_inputs_bad
	@mkdir -p $(GRADE_DIR)/release_inputs_bad
	@awk '!/^#/ { print $$2 }' $(RELEASE_INPUTS) | tar -cf - -T - | tar -xf - -C $(GRADE_DIR)/release_inputs_bad
	@echo '#' >> $(GRADE_DIR)/release_inputs_bad/constraints/rob_top.sdc
	@$(call expect_fail,python3 scripts/check_release_inputs.py $(RELEASE_INPUTS) --root $(GRADE_DIR)/release_inputs_bad,release_inputs_changed)
	@grep -q '^changed: constraints/rob_top.sdc$$' $(OWNCHECK_DIR)/release_inputs_changed.log

# Own checks on 1.2
# The checks of 1.0 on 1.2's layouts and sign-off runs, with their work in a
# folder of their own.
GRADE_OWNCHECK_DIR := $(BUILD)/owncheck/grade133
GRADE_SLICE_RUN ?= $(BUILD)/signoff/rob_slice_133
GRADE_TOP_RUN ?= $(BUILD)/signoff/rob_top_133
GRADE_OWN = $(MAKE) --no-print-directory OWNCHECK_DIR=$(GRADE_OWNCHECK_DIR) \
  SLICE_LAYOUT_DEF=$(GRADE_SLICE_RESULTS)/6_final.def TOP_LAYOUT_DEF=$(GRADE_TOP_RESULTS)/6_final.def \
  SCAN_SLICE_LEF=$(GRADE_SLICE_VIEWS)/rob_slice.lef PASSTHROUGH_NETLIST=$(GRADE_TOP_RESULTS)/6_final.v \
  SLICE_REPORT=$(GRADE_SLICE_RUN)/report.json TOP_REPORT=$(GRADE_TOP_RUN)/report.json \
  FLAT_SLICE_RUN=$(GRADE_SLICE_RUN) FLAT_TOP_RUN=$(GRADE_TOP_RUN) FLAT_SDC_STEM=grade133/rob_top_133

.PHONY: check-banned-133 report-utilization-133 check-hold-buffers-133 check-channels-133 check-passthrough-133 \
  check-ir-sum-133 scan-shift-133 flat-timing-133 check-antenna-strict-133 check-standalone-sdc-top-133 \
  check-standalone-sdc-slice-133 owncheck-133

check-banned-133: kit-update ## no instance of a banned cell in any netlist or DEF that 1.2 delivers
	$(ECO_BANNED) $(GRADE_SLICE_SYNTH)/rob_slice.v $(GRADE_TOP_SYNTH)/rob_top.v \
	  $(GRADE_SLICE_RESULTS)/6_final.v $(GRADE_SLICE_RESULTS)/6_final.def \
	  $(GRADE_TOP_RESULTS)/6_final.v $(GRADE_TOP_RESULTS)/6_final.def \
	  $(GRADE_VIEWS_OUT)/rob_slice/rob_slice.v $(GRADE_VIEWS_OUT)/rob_top/rob_top.v

# The plan sizes the slice for 53% at RTL freeze, and the kit-update ECO was held to
# 54.1% (53% and 2% of cell area). 1.2 keeps the outline, so its figure follows from
# the netlist: it is reported beside both, and the README says why it is off 53%.
GRADE_UTILIZATION = python3 eco/check_utilization.py --config flow/rob_slice/config.mk --limit 54.1 \
  --lef $(OWN_CELL_LEF) $(OWN_SRAM_LEFS)

# The figure is reported, not judged, so the bar's verdict does not fail the
# target; a run that gives no figure does.
report-utilization-133: ## 1.2 slice's cells over its core less the SRAMs, beside the plan's 53% and the 54.1% bar of the kit-update ECO
	@figure=$$($(GRADE_UTILIZATION) --def $(GRADE_SLICE_RESULTS)/6_final.def 2>&1); echo "$$figure"; \
	echo "$$figure" | grep -q -E '^utilization: [0-9]+ cells, .*, (PASS|FAIL)$$'

check-hold-buffers-133: ## hold buffers under 10% of the standard-cell area of the 1.2 slice and top
	@$(GRADE_OWN) check-hold-buffers

check-channels-133: ## plain channels between the 1.2 top's slices no wider than 80 um
	@$(GRADE_OWN) check-channels

check-passthrough-133: ## two flops and only buffers from pt_in to pt_out in the 1.2 top's netlist
	@$(GRADE_OWN) check-passthrough

check-ir-sum-133: ## static IR drop of the 1.2 slice and top added within 3% on each rail
	@$(GRADE_OWN) check-ir-sum

scan-shift-133: ## shift through each chain of the 1.2 slice and the 21 chains of the 1.2 top
	@$(GRADE_OWN) scan-shift-slice
	@$(GRADE_OWN) scan-shift-top

flat-timing-133: ## the 1.2 top and its slices timed flat at the raised capacitance, both modes, slow and fast
	@$(GRADE_OWN) flat-timing

check-antenna-strict-133: ## no antenna marker in the 1.2 top's merged GDS by the strict copy of the kit's deck
	@$(GRADE_OWN) check-antenna-strict ANTENNA_TOP_GDS=$(GRADE_TOP_RESULTS)/6_final.gds

check-standalone-sdc-top-133: ## 1.2's top constraints in plain sta give the port slacks of its sign-off run
	@$(MAKE) --no-print-directory check-standalone-sdc STANDALONE_LEVEL=rob_top STANDALONE_SIGNOFF=$(GRADE_TOP_RUN) \
	  STANDALONE_SDC_DIR=$(GRADE_VIEWS_OUT)/rob_top STANDALONE_SLICE_VIEWS=$(GRADE_SLICE_VIEWS) \
	  STANDALONE_WORK=$(GRADE_DIR)/standalone_check/rob_top

check-standalone-sdc-slice-133: ## 1.2's slice constraints in plain sta give the port slacks of its sign-off run
	@$(MAKE) --no-print-directory check-standalone-sdc STANDALONE_LEVEL=rob_slice STANDALONE_SIGNOFF=$(GRADE_SLICE_RUN) \
	  STANDALONE_SDC_DIR=$(GRADE_VIEWS_OUT)/rob_slice STANDALONE_WORK=$(GRADE_DIR)/standalone_check/rob_slice

# Every 1.2 check, in the summary loop of the frozen checks
GRADE_OWNCHECK_TARGETS := check-release-inputs check-release-inputs-fails xcheck-133 check-banned-133 \
  check-hold-buffers-133 check-channels-133 check-passthrough-133 check-ir-sum-133 \
  scan-shift-133 flat-timing-133 check-antenna-strict-133 check-standalone-sdc-top-133 check-standalone-sdc-slice-133

owncheck-133: ## every own check of release 1.2, with a summary
	@$(MAKE) --no-print-directory owncheck OWNCHECK_DIR=$(GRADE_OWNCHECK_DIR) OWNCHECK_TARGETS="$(GRADE_OWNCHECK_TARGETS)"

# Counter clear at 7.50 ns
# The locked bench of 1.1 times its clear sweep in clk cycles with fixed leads (89, 89,
# 22, 21 and 21 cycles), which place the six steps around the clear only at 8.47 ns.
# The clear is taken 41 pclk cycles (820 ns) into the sweep, 97 clk cycles at 8.47 ns
# and 109 at 7.50 ns, so at 7.50 ns every event of the sweep lands before it.
# 1.2's bench (grade133/clear_sweep_leads.patch) counts the leads from the two periods.
# sim-clear-sweep-133 runs its clear test at 7.50 ns; the locked bench run the same
# way is the bad input that must fail.
GRADE_SWEEP_DIR := $(GRADE_DIR)/clear_sweep
GRADE_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rob_top_133.json"))["bench"]["files"]))')

.PHONY: sim-clear-sweep-133 sim-clear-sweep-133-fails

# grade_clear_run FOLDER BENCH: build the bench's files with BENCH for rob_tb.sv and run the clear test at 7.50 ns
define grade_clear_run
	mkdir -p $(1)
	verilator $(VERILATOR_FLAGS) --Mdir $(1)/obj $(SIM_MODELS) $(filter-out %/rob_tb.sv,$(GRADE_BENCH_FILES)) $(2) > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }
	$(1)/obj/Vrob_tb +test=clear +verilator+rand+reset+2 +verilator+quiet +period_ns=7.50 > $(1)/clear.log 2>&1; \
	grep -E 'events from sweep step|BENCH' $(1)/clear.log | tail -n 4
endef

# Every counter's boundary must fall inside the sweep, at step 1 to 5.
sim-clear-sweep-133: grade-sources ## 1.2's counter clear at 7.50 ns on 1.2's bench, each counter's boundary inside the sweep
	$(call grade_clear_run,$(GRADE_SWEEP_DIR)/grade,$(GRADE_SRC)/tb/rob_tb.sv)
	test "$$(grep -v '^- ' $(GRADE_SWEEP_DIR)/grade/clear.log | tail -n 1)" = "BENCH PASS"
	grep -q -E 'events from sweep step [1-5] [1-5] [1-5] [1-5] [1-5] ' $(GRADE_SWEEP_DIR)/grade/clear.log

sim-clear-sweep-133-fails: clear-sources ## the locked bench of 1.1 fails its clear test at 7.50 ns, every sweep ahead of the clear
	$(call grade_clear_run,$(GRADE_SWEEP_DIR)/locked,$(CLEAR_SRC)/tb/rob_tb.sv)
	! grep -q '^BENCH PASS' $(GRADE_SWEEP_DIR)/locked/clear.log
	grep -q 'events from sweep step -1 -1 -1 -1 -1' $(GRADE_SWEEP_DIR)/locked/clear.log

# 1.2's bench at 8.47 ns
# Every run of rob_top_clear, as sign-off starts it, must log on 1.2's bench what it
# logs on 1.1's, line for line. The simulator's own closing lines (marked '- ', with
# the line of $finish and the wall time) are left out of the comparison. The bad input
# is 1.2's patch with the last counter's lead one cycle shorter.
GRADE_LEADS_DIR := $(GRADE_DIR)/sweep_leads
GRADE_LEADS_PATCH := grade133/clear_sweep_leads.patch
CLEAR_BENCH_FILES = $(shell $(CLEAR_BENCH_KEY) files)
CLEAR_BENCH_RUNS = $(shell $(CLEAR_BENCH_KEY) plusargs)

.PHONY: sim-sweep-leads-118 sim-sweep-leads-118-fails

# grade_leads_bench FOLDER PATCH: 1.1's bench with PATCH applied to its rob_tb.sv, built in FOLDER
define grade_leads_bench
	rm -rf $(1)
	mkdir -p $(1)/tb
	cp $(CLEAR_SRC)/tb/rob_tb.sv $(1)/tb/
	patch -s -d $(1) -p1 --no-backup-if-mismatch < $(2)
	verilator $(VERILATOR_FLAGS) --Mdir $(1)/obj $(SIM_MODELS) $(filter-out %/rob_tb.sv,$(CLEAR_BENCH_FILES)) $(1)/tb/rob_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }
endef

# grade_leads_runs FOLDER: every run of rob_top_clear at 8.47 ns on the bench built in FOLDER,
# and the clear test once more with every sweep step logged
GRADE_LEADS_RUNS = $(CLEAR_BENCH_RUNS) +test=clear+verbose
grade_leads_runs = for run in $(GRADE_LEADS_RUNS); do echo $$run; done \
  | xargs -P $(THREADS) -I{} sh -c '$(1)/obj/Vrob_tb +verilator+seed+1 $$(echo {} | sed "s/+verbose$$/ +verbose/") +period_ns=8.47 > $(1)/run{}.log 2>&1'

# grade_leads_compare FOLDER: each run's log against 1.1's, line for line
grade_leads_compare = status=0; for run in $(GRADE_LEADS_RUNS); do \
  grep -q '^BENCH PASS$$' $(GRADE_LEADS_DIR)/locked/run$$run.log || { echo "$$run: 1.1's bench did not pass"; status=1; continue; }; \
  if diff <(grep -v '^- ' $(GRADE_LEADS_DIR)/locked/run$$run.log) <(grep -v '^- ' $(1)/run$$run.log) > $(1)/diff$$run.txt; \
  then echo "$$run: same log, $$(grep -v -c '^- ' $(1)/run$$run.log) lines"; \
  else echo "$$run: the logs differ"; head -n 6 $(1)/diff$$run.txt; status=1; fi; \
  done; test $$status = 0

$(GRADE_LEADS_DIR)/locked/runs.done: $(CLEAR_SRC)/patched
	rm -rf $(GRADE_LEADS_DIR)/locked
	mkdir -p $(GRADE_LEADS_DIR)/locked
	verilator $(VERILATOR_FLAGS) --Mdir $(GRADE_LEADS_DIR)/locked/obj $(SIM_MODELS) $(CLEAR_BENCH_FILES) > $(GRADE_LEADS_DIR)/locked/build.log 2>&1 \
	  || { tail -n 20 $(GRADE_LEADS_DIR)/locked/build.log; exit 1; }
	$(call grade_leads_runs,$(GRADE_LEADS_DIR)/locked)
	touch $@

sim-sweep-leads-118: SHELL := /bin/bash
sim-sweep-leads-118: $(GRADE_LEADS_DIR)/locked/runs.done ## every run of 1.1's top at 8.47 ns logs the same on 1.2's bench as on 1.1's
	$(call grade_leads_bench,$(GRADE_LEADS_DIR)/grade,$(GRADE_LEADS_PATCH))
	$(call grade_leads_runs,$(GRADE_LEADS_DIR)/grade)
	@$(call grade_leads_compare,$(GRADE_LEADS_DIR)/grade)

sim-sweep-leads-118-fails: SHELL := /bin/bash
sim-sweep-leads-118-fails: $(GRADE_LEADS_DIR)/locked/runs.done ## the comparison fails on 1.2's patch with one lead moved
	sed 's/^+  localparam int SWEEP_BACK\[COUNTERS\] = .{8, 8, 75, 76, 76};$$/+  localparam int SWEEP_BACK[COUNTERS] = '"'"'{8, 8, 75, 76, 77};/' \
	  $(GRADE_LEADS_PATCH) > $(GRADE_LEADS_DIR)/moved_lead.patch
	test "$$(diff $(GRADE_LEADS_PATCH) $(GRADE_LEADS_DIR)/moved_lead.patch | grep -c '^>')" = 1
	$(call grade_leads_bench,$(GRADE_LEADS_DIR)/moved,$(GRADE_LEADS_DIR)/moved_lead.patch)
	$(call grade_leads_runs,$(GRADE_LEADS_DIR)/moved)
	@if ( $(call grade_leads_compare,$(GRADE_LEADS_DIR)/moved) ) > $(GRADE_LEADS_DIR)/moved.log 2>&1; \
	then cat $(GRADE_LEADS_DIR)/moved.log; echo "sim-sweep-leads-118: passed a patch with one lead moved"; exit 1; fi
	grep -q '^+test=clear: the logs differ$$' $(GRADE_LEADS_DIR)/moved.log
	@echo "moved lead: $$(grep -c 'the logs differ' $(GRADE_LEADS_DIR)/moved.log) of $(words $(GRADE_LEADS_RUNS)) runs differ from 1.1's bench"

# Extra DRC rules on 1.2's GDS, latch-up group included, as drc-extra-clear does
# for 1.1: a copy of each configuration with the extra rules on (NAME-extra), so
# that a pending row can name its items alone. GRADE_DRC_CONFIGS picks the levels.
GRADE_DRC_DIR := $(GRADE_DIR)/drc
GRADE_DRC_CONFIGS ?= rob_slice_133 rob_top_133

.PHONY: drc-extra-133
drc-extra-133: ## the kit's extra DRC rules on 1.2's slice and top GDS, a sign-off drc run each
	@mkdir -p $(GRADE_DRC_DIR); status=0; \
	for config in $(GRADE_DRC_CONFIGS); do \
	  variant=$(GRADE_DRC_DIR)/$$config-extra.toml; \
	  sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$$config.toml > $$variant; \
	  grep -q '^extra_rules = true$$' $$variant || { echo "$$config: no extra_rules line to turn on"; exit 1; }; \
	  start=$$(date +%s); \
	  signoff run $$variant --only drc -j $(DRC_THREADS) --out $(GRADE_DRC_DIR)/$$config-extra \
	    > $(GRADE_DRC_DIR)/$$config-extra.log 2>&1 || status=1; \
	  echo "$$config-extra: $$(tail -n 1 $(GRADE_DRC_DIR)/$$config-extra.log), $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

# Failing endpoints by class and clock insertion, at each level and flat
# Timed in sta from each level's routed netlist and the parasitics of its sign-off
# run, in sign-off's order, func mode at the slow corner. The defaults are 1.2's;
# the table of the released databases at 7.50 ns is made with
#   make timing-table-133 TABLE_DIR=build/grade133/baseline \
#     TABLE_TOP_NETLIST=$(CLEAR_RESULTS)/6_final.v TABLE_SLICE_NETLIST=$(ECO_SLICE_RESULTS)/6_final.v \
#     TABLE_SLICE_LIB=build/clear/slice_views/rob_slice_slow.lib \
#     TABLE_TOP_RUN=build/signoff/base133_top TABLE_SLICE_RUN=build/signoff/base133_slice
# after the two runs of signoff/rob_*_133.toml with -D layout (and -D slice_views) on them.
TABLE_DIR ?= $(GRADE_DIR)/timing_table
TABLE_TOP_NETLIST ?= $(GRADE_TOP_RESULTS)/6_final.v
TABLE_SLICE_NETLIST ?= $(GRADE_SLICE_RESULTS)/6_final.v
TABLE_SLICE_LIB ?= $(GRADE_SLICE_VIEWS)/rob_slice_slow.lib
TABLE_TOP_RUN ?= $(GRADE_TOP_RUN)
TABLE_SLICE_RUN ?= $(GRADE_SLICE_RUN)
TABLE_SRAM_LIBS = $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,$(OWN_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
TABLE_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TABLE_STA = sta -no_init -no_splash -threads 4 -exit scripts/endpoint_slacks.tcl
TABLE_SPEF = parasitics/slow_1p08V_125C.spef
TABLE_SLACK_BELOW ?= 0.3
TABLE_CLASSES ?=

.PHONY: timing-table-133
timing-table-133: ## failing endpoints by class and clock insertion of a top and its slice at 7.50 ns, alone and flat
	@mkdir -p $(TABLE_DIR)
	@env ENDPOINT_LIBERTY="$(TABLE_CELL_LIB) $(TABLE_SRAM_LIBS) $(TABLE_SLICE_LIB)" ENDPOINT_NETLISTS=$(TABLE_TOP_NETLIST) \
	  ENDPOINT_DESIGN=rob_top ENDPOINT_SPEF=$(TABLE_TOP_RUN)/$(TABLE_SPEF) ENDPOINT_SDC=$(GRADE_CONSTRAINTS)/rob_top_133.func.sdc \
	  ENDPOINT_SLACK_BELOW=$(TABLE_SLACK_BELOW) ENDPOINT_OUT=$(TABLE_DIR)/top.tsv ENDPOINT_CLOCK_OUT=$(TABLE_DIR)/top.clock \
	  $(TABLE_STA) > $(TABLE_DIR)/top.log 2>&1 & \
	env ENDPOINT_LIBERTY="$(TABLE_CELL_LIB) $(TABLE_SRAM_LIBS)" ENDPOINT_NETLISTS=$(TABLE_SLICE_NETLIST) \
	  ENDPOINT_DESIGN=rob_slice ENDPOINT_SPEF=$(TABLE_SLICE_RUN)/$(TABLE_SPEF) ENDPOINT_SDC=$(GRADE_CONSTRAINTS)/rob_slice_133.func.sdc \
	  ENDPOINT_SLACK_BELOW=$(TABLE_SLACK_BELOW) ENDPOINT_OUT=$(TABLE_DIR)/slice.tsv ENDPOINT_CLOCK_OUT=$(TABLE_DIR)/slice.clock \
	  $(TABLE_STA) > $(TABLE_DIR)/slice.log 2>&1 & \
	env ENDPOINT_LIBERTY="$(TABLE_CELL_LIB) $(TABLE_SRAM_LIBS)" ENDPOINT_NETLISTS="$(TABLE_SLICE_NETLIST) $(TABLE_TOP_NETLIST)" \
	  ENDPOINT_DESIGN=rob_top ENDPOINT_SPEF=$(TABLE_TOP_RUN)/$(TABLE_SPEF) ENDPOINT_SLICE_SPEF=$(TABLE_SLICE_RUN)/$(TABLE_SPEF) \
	  ENDPOINT_SDC=$(GRADE_CONSTRAINTS)/rob_top_133.func.sdc ENDPOINT_SLACK_BELOW=$(TABLE_SLACK_BELOW) ENDPOINT_OUT=$(TABLE_DIR)/flat.tsv \
	  $(TABLE_STA) > $(TABLE_DIR)/flat.log 2>&1 & \
	wait
	@for run in top slice flat; do grep -q '^worst slack' $(TABLE_DIR)/$$run.log \
	  || { tail -n 5 $(TABLE_DIR)/$$run.log; echo "timing table: no result for $$run"; exit 1; }; \
	  echo "$$run: $$(grep -E '^(endpoints|worst)' $(TABLE_DIR)/$$run.log | tr '\n' ' ')"; done
	@python3 scripts/endpoint_classes.py $(TABLE_CLASSES) top=$(TABLE_DIR)/top.tsv slice=$(TABLE_DIR)/slice.tsv top_flat=$(TABLE_DIR)/flat.tsv
	@python3 scripts/clock_insertion.py top=$(TABLE_DIR)/top.clock slice=$(TABLE_DIR)/slice.clock

# Final timing of both levels, each corner in a session of its own
# The flow's final netlist and source constraints, on the open extraction's SPEF of the
# corner, in the open timer. The stock final report (6_finish.rpt) reads the router's
# nominal extraction at every corner, and the router's own timer, given these same
# files, took a port budget's reference register 0.25 ns off the mean (run record of 1.2).
FINAL_TIMING_DIR ?= $(GRADE_DIR)/final_timing
final_sdc_rob_slice = $(GRADE_CONSTRAINTS)/rob_slice_133.sdc
final_sdc_rob_top = $(GRADE_CONSTRAINTS)/rob_top_133.flow.sdc

# final_run LEVEL CORNER: one session
final_run = env FINAL_LIBERTY="$(call clear_libs_$(1),$(2))" FINAL_NETLIST=$(GRADE_DIR)/$(1)/flow/results/ihp-sg13g2/$(1)/base/6_final.v \
  FINAL_DESIGN=$(1) FINAL_CORNER=$(2) FINAL_SPEF=$(GRADE_DIR)/$(1)/flow/results/ihp-sg13g2/$(1)/base/$(1)_$(2).spef FINAL_SDC=$(final_sdc_$(1)) \
  $(CLEAR_STA) scripts/final_timing.tcl > $(FINAL_TIMING_DIR)/$(1)_$(2).log 2>&1

.PHONY: report-final-133
report-final-133: CLEAR_TOP_SLICE_VIEWS = $(GRADE_SLICE_VIEWS)
report-final-133: $(GRADE_SLICE_RESULTS)/rob_slice_typ.spef $(GRADE_TOP_RESULTS)/rob_top_typ.spef ## final timing of the 1.2 slice and top at the slow and fast corners, on each corner's own parasitics
	@mkdir -p $(FINAL_TIMING_DIR)
	@$(foreach level,rob_slice rob_top,$(foreach corner,slow fast,$(call final_run,$(level),$(corner)) &)) wait
	@for level in rob_slice rob_top; do for corner in slow fast; do \
	  log=$(FINAL_TIMING_DIR)/$${level}_$$corner.log; \
	  grep -q '^worst setup not from' $$log || { tail -n 5 $$log; echo "report-final-133: no result in $$log"; exit 1; }; \
	  echo "$$level $$corner: $$(grep -E '^(tns|worst slack)' $$log | tr '\n' ' ')"; \
	  grep '^worst setup not from' $$log; \
	done; done

# The flow's final timing against sign-off's, term by term
# Sign-off's and the flow's worst paths at each level, slow corner, timed under seven
# sets of inputs that go from the stock final report to sign-off's run one input at
# a time: the router's nominal extraction, the same capacitance scaled to the slow
# corner, the open extraction of the slow corner that the flow's final timing and the
# slice's views now read, sign-off's own extraction, the installed library in place
# of the updated kit's (cells taken out, no value changed), the constraints from
# their source in sign-off's order, and sign-off's func mode. Run after signoff-133.
TERMS_DIR ?= $(GRADE_DIR)/terms
TERMS_STA = sta -no_init -no_splash -threads 2 -exit scripts/timing_terms.tcl
TERMS_KIT_LIB = $(GRADE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TERMS_SETUPS := flow scaled open extraction library sdc_source signoff

# terms_inputs LEVEL SETUP: library, parasitics, constraints and order of one setup
terms_lib = $(if $(filter flow scaled open extraction,$(2)),$(TERMS_KIT_LIB),$(TABLE_CELL_LIB))
terms_run_dir = $(if $(filter rob_top,$(1)),$(GRADE_TOP_RUN),$(GRADE_SLICE_RUN))
terms_results = $(GRADE_DIR)/$(1)/flow/results/ihp-sg13g2/$(1)/base
terms_spef = $(if $(filter flow,$(2)),$(call terms_results,$(1))/6_final.spef,$(if $(filter scaled,$(2)),$(TERMS_DIR)/$(1)_scaled.spef,$(if $(filter open,$(2)),$(call terms_results,$(1))/$(1)_slow.spef,$(call terms_run_dir,$(1))/$(TABLE_SPEF))))
terms_sdc = $(if $(filter flow scaled open extraction library,$(2)),$(GRADE_DIR)/$(1)/flow/results/ihp-sg13g2/$(1)/base/6_1_fill.sdc,$(if $(filter sdc_source,$(2)),$(GRADE_CONSTRAINTS)/$(1)_133$(if $(filter rob_top,$(1)),.flow).sdc,$(GRADE_CONSTRAINTS)/$(1)_133.func.sdc))
terms_order = $(if $(filter flow scaled open extraction library,$(2)),flow,signoff)
terms_libs = $(call terms_lib,$(1),$(2)) $(TABLE_SRAM_LIBS) $(if $(filter rob_top,$(1)),$(GRADE_SLICE_VIEWS)/rob_slice_slow.lib)

# terms_run LEVEL SETUP PATHS: one session
terms_run = env TERMS_LIBERTY="$(call terms_libs,$(1),$(2))" TERMS_NETLIST=$(GRADE_DIR)/$(1)/flow/results/ihp-sg13g2/$(1)/base/6_final.v \
  TERMS_DESIGN=$(1) TERMS_ORDER=$(call terms_order,$(1),$(2)) TERMS_SDC=$(call terms_sdc,$(1),$(2)) \
  TERMS_SPEF=$(call terms_spef,$(1),$(2)) TERMS_PATHS=$(3) $(TERMS_STA) > $(TERMS_DIR)/$(1)_$(2).log 2>&1

.PHONY: timing-terms-133
timing-terms-133: ## the flow's final timing of both 1.2 levels against sign-off's, term by term, slow corner
	@mkdir -p $(TERMS_DIR)
	@$(foreach level,rob_slice rob_top,python3 -c 'import hashlib, json, sys; \
	  run = json.load(open(sys.argv[1] + "/report.json"))["inputs"].get(sys.argv[2]); \
	  now = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	  sys.exit(0 if run == now else f"timing terms: the sign-off run in {sys.argv[1]} judged another {sys.argv[2]}")' \
	  $(call terms_run_dir,$(level)) $(GRADE_DIR)/$(level)/flow/results/ihp-sg13g2/$(level)/base/6_final.def &&) true
	@for level in rob_slice rob_top; do \
	  sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(GRADE_DIR)/$$level/flow/results/ihp-sg13g2/$$level/base/6_final.spef > $(TERMS_DIR)/$${level}_scaled.spef; \
	  grep -q -m1 '^\*C_UNIT 1.12 PF$$' $(TERMS_DIR)/$${level}_scaled.spef || { echo "timing terms: $$level's SPEF has no C_UNIT of 1"; exit 1; }; \
	  : > $(TERMS_DIR)/none.paths; \
	done
	@$(call terms_run,rob_slice,flow,$(TERMS_DIR)/none.paths) & $(call terms_run,rob_slice,signoff,$(TERMS_DIR)/none.paths) & \
	$(call terms_run,rob_top,flow,$(TERMS_DIR)/none.paths) & $(call terms_run,rob_top,signoff,$(TERMS_DIR)/none.paths) & wait
	@for level in rob_slice rob_top; do \
	  python3 scripts/timing_terms.py flow=$(TERMS_DIR)/$${level}_flow.log signoff=$(TERMS_DIR)/$${level}_signoff.log \
	    --write-paths $(TERMS_DIR)/$$level.paths || exit 1; \
	done
	@$(foreach level,rob_slice rob_top,$(foreach setup,$(TERMS_SETUPS),$(call terms_run,$(level),$(setup),$(TERMS_DIR)/$(level).paths) &)) wait
	@cmp -s $(GRADE_SLICE_VIEWS)/rob_slice_slow.lib $(GRADE_SLICE_RESULTS)/rob_slice_slow.lib \
	  && echo "slice model at the top: the flow and sign-off read the 1.2 slice's own slow view" \
	  || { echo "timing terms: the top's slice view differs from the 1.2 slice's"; exit 1; }
	@for level in rob_slice rob_top; do echo "== $$level"; \
	  python3 scripts/timing_terms.py $(foreach setup,$(TERMS_SETUPS),$(setup)=$(TERMS_DIR)/$${level}_$(setup).log) || exit 1; done

# Whole 1.2 build and sign-off
# From a clean checkout this builds 1.2 from synthesis to its hand-off views, runs
# the sign-off command on both levels (SIGNOFF_FLAGS passes --record or --release),
# every own check of 1.2, the flow's final timing by corner and its terms against
# sign-off's; every failure is listed.
GRADE_SUMMARY := $(BUILD)/signoff/summary_133.txt

.PHONY: signoff-133
signoff-133: ## 1.2 built to GDS and views, then the sign-off command on rob_slice_133 and rob_top_133 and every own check of 1.2
	$(MAKE) --no-print-directory views-133
	mkdir -p $(dir $(GRADE_SUMMARY)); rm -f $(GRADE_SUMMARY); status=0; \
	for config in rob_slice_133 rob_top_133; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$config.log 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/signoff/$$config.log | tee -a $(GRADE_SUMMARY); \
	done; \
	$(MAKE) --no-print-directory owncheck-133 || status=1; \
	$(MAKE) --no-print-directory report-final-133 > $(BUILD)/signoff/final_timing_133.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory timing-terms-133 > $(BUILD)/signoff/timing_terms_133.log 2>&1 || status=1; \
	echo "sign-off verdicts:"; cat $(GRADE_SUMMARY); \
	exit $$status

# Landing checks of 1.2
# The locked bench fails at 7.50 ns on its clear sweep, so the landing checks of
# 1.2 stop short of the bench: lock and design, and the early constraints of both
# levels on their synthesized netlists.
.PHONY: signoff-design-133 early-133
signoff-design-133: grade-sources kit-update ## lock and design checks of both 1.2 configurations
	signoff run signoff/rob_slice_133.toml --only lock,design --out $(BUILD)/signoff/ci_slice_133 -j $(SIGNOFF_J)
	signoff run signoff/rob_top_133.toml --only lock,design --out $(BUILD)/signoff/ci_top_133 -j $(SIGNOFF_J)

early-133: synth-slice-133 synth-top-133 ## early sign-off of both 1.2 levels' constraints on their synthesized netlists
	signoff run signoff/rob_slice_133.toml --early $(GRADE_SLICE_SYNTH)/rob_slice.v --out $(BUILD)/signoff/ci_early_slice_133 -j $(SIGNOFF_J)
	signoff run signoff/rob_top_133.toml --early $(GRADE_TOP_SYNTH)/rob_top.v --out $(BUILD)/signoff/ci_early_top_133 -j $(SIGNOFF_J)

# Picture of the routed 1.2 top for the documents
.PHONY: image-133
image-133: ## picture of the routed 1.2 top with its slices
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(GRADE_TOP_RESULTS)/6_final.def \
	  TOP_SLICE_LEF=$(abspath $(GRADE_SLICE_VIEWS))/rob_slice.lef IMAGE_FILE=doc/images/rob_top_133.png IMAGE_RESOLUTION=2.5 \
	  timeout 600 openroad -no_init -exit flow/scripts/top_route_image.tcl > $(GRADE_TOP_RESULTS)/6_image.log
