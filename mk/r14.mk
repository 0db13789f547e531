# Release 1.4: 1.3's design with two mends, the fast path after another arrival of the
# head's command and the reset of one domain seen by the other, laid out anew at both
# levels on 1.3's settings. The RTL and bench are 1.3's with 1.4's patches (r14/*.patch).
R14_PATCHES := $(wildcard r14/*.patch)
R14_BENCH_PATCHES := $(wildcard r14/bench_*.patch)

.PHONY: sources-14

sources-14: $(R14_SRC)/patched ## 1.4's RTL and bench: 1.3's sources with 1.4's patches applied to a copy
	@true

$(R14_SRC)/patched: $(R13_SRC)/patched $(R14_PATCHES)
	rm -rf $(R14_SRC)/rtl $(R14_SRC)/tb
	mkdir -p $(R14_SRC)
	cp -r $(R13_SRC)/rtl $(R13_SRC)/tb $(R14_SRC)/
	for patch in $(R14_PATCHES); do patch -s -d $(R14_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# 1.3's RTL under 1.4's bench, for the runs that must fail before the mends
$(R14_OLD_SRC)/patched: $(R13_SRC)/patched $(R14_BENCH_PATCHES)
	rm -rf $(R14_OLD_SRC)
	mkdir -p $(R14_OLD_SRC)
	cp -r $(R13_SRC)/rtl $(R13_SRC)/tb $(R14_OLD_SRC)/
	for patch in $(R14_BENCH_PATCHES); do patch -s -d $(R14_OLD_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Bench runs in the simulator at 7.50 ns
# Every run of rob_top_14 as sign-off starts it, on 1.4's RTL, and the same bench on
# 1.3's RTL, where the runs of 1.4's new cases must fail.
R14_SIM_DIR := $(R14_DIR)/tb
R14_BENCH_KEY = python3 -c 'import json, sys; print(" ".join(json.load(open("designs/rob_top_14.json"))["bench"][sys.argv[1]]))'

.PHONY: sim-14 sim-14-on-13

sim-14: BENCH_KEY = $(R14_BENCH_KEY)
sim-14: SIM_PERIOD_NS = 7.50
sim-14: $(R14_SRC)/patched ## Build 1.4's testbench and run every run of rob_top_14 at 7.50 ns (logs in build/r14/tb/runs)
	@mkdir -p $(R14_SIM_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(R14_SIM_DIR)/obj $(SIM_MODELS) $(shell $(R14_BENCH_KEY) files) > $(R14_SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(R14_SIM_DIR)/build.log; exit 1; }
	$(call run_bench,$(R14_SIM_DIR)/obj,$(R14_SIM_DIR)/runs)

# Parasitics of both routed levels, from the open extraction as in 1.2
r14_lefs_rob_slice = $(grade_lefs_rob_slice)
r14_lefs_rob_top = $(grade_lefs_rob_slice) $(abspath $(R14_SLICE_VIEWS))/rob_slice.lef

# r14_spefs LEVEL RESULTS: one SPEF a corner of a routed level
define r14_spefs
	env PARASITICS_LEFS="$(r14_lefs_$(1))" PARASITICS_DEF=$(2)/6_final.def PARASITICS_RULES=$(abspath $(CLEAR_RC_RULES)) \
	  PARASITICS_OUT=$(2)/$(1) $(CLEAR_OPENROAD) scripts/layout_parasitics.tcl > $(2)/7_spef_corners.log 2>&1 \
	  || { tail -n 20 $(2)/7_spef_corners.log; exit 1; }
	ls -l $(2)/$(1)_slow.spef $(2)/$(1)_typ.spef $(2)/$(1)_fast.spef
endef

$(R14_SLICE_RESULTS)/rob_slice_typ.spef: $(R14_SLICE_RESULTS)/6_final.def scripts/layout_parasitics.tcl flow/scripts/spef_scale.tcl
	$(call r14_spefs,rob_slice,$(R14_SLICE_RESULTS))

$(R14_SLICE_RESULTS)/rob_slice_slow.spef $(R14_SLICE_RESULTS)/rob_slice_fast.spef: $(R14_SLICE_RESULTS)/rob_slice_typ.spef

$(R14_TOP_RESULTS)/rob_top_typ.spef: $(R14_TOP_RESULTS)/6_final.def $(R14_SLICE_VIEWS)/rob_slice.lef scripts/layout_parasitics.tcl flow/scripts/spef_scale.tcl
	$(call r14_spefs,rob_top,$(R14_TOP_RESULTS))

$(R14_TOP_RESULTS)/rob_top_slow.spef $(R14_TOP_RESULTS)/rob_top_fast.spef: $(R14_TOP_RESULTS)/rob_top_typ.spef

.PHONY: spef-slice-14 spef-top-14
spef-slice-14: $(R14_SLICE_RESULTS)/rob_slice_typ.spef ## 1.4 slice parasitics at the slow, typical and fast corners

spef-top-14: $(R14_TOP_RESULTS)/rob_top_typ.spef ## 1.4 top parasitics at the slow, typical and fast corners

# Own checks on 1.4
# 1.3's checks on 1.4's layouts and sign-off runs, with their work in a folder of
# their own, and the utilization of the slice judged at the specification's 53%.
R14_OWNCHECK_DIR := $(BUILD)/owncheck/r14
R14_SLICE_RUN ?= $(BUILD)/signoff/rob_slice_14
R14_TOP_RUN ?= $(BUILD)/signoff/rob_top_14
R14_OWN = $(MAKE) --no-print-directory OWNCHECK_DIR=$(R14_OWNCHECK_DIR) \
  SLICE_LAYOUT_DEF=$(R14_SLICE_RESULTS)/6_final.def TOP_LAYOUT_DEF=$(R14_TOP_RESULTS)/6_final.def \
  SCAN_SLICE_LEF=$(R14_SLICE_VIEWS)/rob_slice.lef PASSTHROUGH_NETLIST=$(R14_TOP_RESULTS)/6_final.v \
  SLICE_REPORT=$(R14_SLICE_RUN)/report.json TOP_REPORT=$(R14_TOP_RUN)/report.json \
  FLAT_SLICE_RUN=$(R14_SLICE_RUN) FLAT_TOP_RUN=$(R14_TOP_RUN) FLAT_SDC_STEM=grade133/rob_top_133

.PHONY: check-banned-14 check-utilization-14 check-utilization-14-fails check-hold-buffers-14 check-channels-14 \
  check-passthrough-14 check-ir-sum-14 scan-shift-14 flat-timing-14 check-antenna-strict-14 \
  check-standalone-sdc-top-14 check-standalone-sdc-slice-14 owncheck-14

check-banned-14: kit-update ## no instance of a banned cell in any netlist or DEF that 1.4 delivers
	$(ECO_BANNED) $(R14_SLICE_SYNTH)/rob_slice.v $(R14_TOP_SYNTH)/rob_top.v \
	  $(R14_SLICE_RESULTS)/6_final.v $(R14_SLICE_RESULTS)/6_final.def \
	  $(R14_TOP_RESULTS)/6_final.v $(R14_TOP_RESULTS)/6_final.def \
	  $(R14_VIEWS_OUT)/rob_slice/rob_slice.v $(R14_VIEWS_OUT)/rob_top/rob_top.v

# Standard cells over the core less the SRAMs, at the specification's 53%
R14_UTILIZATION = python3 eco/check_utilization.py --config flow/rob_slice/config.mk --limit 53.0 \
  --lef $(OWN_CELL_LEF) $(OWN_SRAM_LEFS)

check-utilization-14: ## 1.4 slice's standard cells within 53.0% of its core less the SRAMs
	@$(R14_UTILIZATION) --def $(R14_SLICE_RESULTS)/6_final.def

# The bad input is 1.4's routed slice with every plain buffer made a delay cell,
# about 15,000 um2 more.
check-utilization-14-fails: ## the 1.4 utilization check rejects 1.4's slice with its buffers made delay cells
	@mkdir -p $(OWNCHECK_DIR)
	@python3 tests/cases/hold_heavy_def.py $(R14_SLICE_RESULTS)/6_final.def $(OWNCHECK_DIR)/heavy_slice.def
	@$(call expect_fail,$(R14_UTILIZATION) --def $(OWNCHECK_DIR)/heavy_slice.def,utilization_133)
	@grep -q -E '^utilization: .*, FAIL$$' $(OWNCHECK_DIR)/utilization_133.log

check-hold-buffers-14: ## hold buffers under 10% of the standard-cell area of the 1.4 slice and top
	@$(R14_OWN) check-hold-buffers

check-channels-14: ## plain channels between the 1.4 top's slices no wider than 80 um
	@$(R14_OWN) check-channels

check-passthrough-14: ## two flops and only buffers from pt_in to pt_out in the 1.4 top's netlist
	@$(R14_OWN) check-passthrough

check-ir-sum-14: ## static IR drop of the 1.4 slice and top added within 3% on each rail
	@$(R14_OWN) check-ir-sum

scan-shift-14: ## shift through each chain of the 1.4 slice and the 21 chains of the 1.4 top
	@$(R14_OWN) scan-shift-slice
	@$(R14_OWN) scan-shift-top

flat-timing-14: ## the 1.4 top and its slices timed flat at the raised capacitance, both modes, slow and fast
	@$(R14_OWN) flat-timing

check-antenna-strict-14: ## no antenna marker in the 1.4 top's merged GDS by the strict copy of the kit's deck
	@$(R14_OWN) check-antenna-strict ANTENNA_TOP_GDS=$(R14_TOP_RESULTS)/6_final.gds

check-standalone-sdc-top-14: ## 1.4's top constraints in plain sta give the port slacks of its sign-off run
	@$(MAKE) --no-print-directory check-standalone-sdc STANDALONE_LEVEL=rob_top STANDALONE_SIGNOFF=$(R14_TOP_RUN) \
	  STANDALONE_SDC_DIR=$(R14_VIEWS_OUT)/rob_top STANDALONE_SLICE_VIEWS=$(R14_SLICE_VIEWS) \
	  STANDALONE_WORK=$(R14_DIR)/standalone_check/rob_top

check-standalone-sdc-slice-14: ## 1.4's slice constraints in plain sta give the port slacks of its sign-off run
	@$(MAKE) --no-print-directory check-standalone-sdc STANDALONE_LEVEL=rob_slice STANDALONE_SIGNOFF=$(R14_SLICE_RUN) \
	  STANDALONE_SDC_DIR=$(R14_VIEWS_OUT)/rob_slice STANDALONE_WORK=$(R14_DIR)/standalone_check/rob_slice

# Every 1.4 check, in the summary loop of the frozen checks
R14_OWNCHECK_TARGETS := check-release-inputs check-release-inputs-fails check-release-inputs-133r check-release-inputs-133r-fails \
  check-release-make-133r check-release-make-133r-fails check-release-inputs-14 check-release-inputs-14-fails \
  check-release-make-14 check-release-make-14-fails sim-latency-14 sim-latency-14-fails sim-reset-skew-14 sim-reset-skew-14-fails \
  sim-apb-skew-14 sim-apb-skew-14-fails \
  xcheck-14 check-banned-14 check-utilization-14 check-utilization-14-fails \
  check-hold-buffers-14 check-channels-14 check-passthrough-14 check-ir-sum-14 \
  scan-shift-14 flat-timing-14 check-antenna-strict-14 check-standalone-sdc-top-14 check-standalone-sdc-slice-14 \
  check-power-14 check-power-14-fails check-insertion-14 check-insertion-14-fails drc-edges-14 drc-edges-14-fails

owncheck-14: ## every own check of release 1.4, with a summary
	@$(MAKE) --no-print-directory owncheck OWNCHECK_DIR=$(R14_OWNCHECK_DIR) OWNCHECK_TARGETS="$(R14_OWNCHECK_TARGETS)"

# Power by level
# Sign-off's workload power of each level against 1.2's recorded figures; the top's
# own cells are the top's figure less four slices, so that growth at the top cannot
# hide behind the slices' savings.
R14_POWER = python3 scripts/power_levels.py --before 1.2:rob_slice_133,rob_top_133 --after 1.4:$(R14_SLICE_RUN),$(R14_TOP_RUN)

.PHONY: check-power-14 check-power-14-fails
check-power-14: ## power of the 1.4 slice and of the top's own cells below 1.2's, with both clock trees' share
	@$(R14_POWER) --record runs/signoff.csv

# A copy of the record in which 1.2's top drew 2 mW less must fail on the top's own cells.
check-power-14-fails: ## the power check rejects a record whose 1.2 top drew less
	@mkdir -p $(OWNCHECK_DIR)
	@awk -F, -v OFS=, '$$1 == "rob_top_133" && $$2 == "power_mw" { $$3 = $$3 - 2 } { print }' runs/signoff.csv > $(OWNCHECK_DIR)/lower_power.csv
	@! cmp -s runs/signoff.csv $(OWNCHECK_DIR)/lower_power.csv
	@$(call expect_fail,$(R14_POWER) --record $(OWNCHECK_DIR)/lower_power.csv,power_133)
	@grep -q "^top's own cells: 1.4 is not below 1.2$$" $(OWNCHECK_DIR)/power_133.log

# Clock insertion that the slow models state
# The top's clk may not grow past 1.2's 2.50 ns; pclk and the slice's clk are reported.
R14_INSERTION = python3 scripts/model_insertion.py

.PHONY: check-insertion-14 check-insertion-14-fails
check-insertion-14: ## clk insertion of the 1.4 top's slow model within 1.2's 2.50 ns, with pclk's and the slice's
	@$(R14_INSERTION) $(R14_VIEWS_OUT)/rob_top/rob_top_slow.lib --pin clk=2.50 --pin pclk
	@$(R14_INSERTION) $(R14_VIEWS_OUT)/rob_slice/rob_slice_slow.lib --pin clk

# A copy of the top's model with clk's first tree path entry at 2.51 ns must fail.
check-insertion-14-fails: ## the insertion check rejects a top model whose clk tree path is 2.51 ns
	@mkdir -p $(OWNCHECK_DIR)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index("max_clock_tree_path"); values = text.index("values", start); quote = text.index("\"", values) + 1; \
	  end = min(text.index(",", quote), text.index("\"", quote)); open(sys.argv[2], "w").write(text[:quote] + "2.51" + text[end:])' \
	  $(R14_VIEWS_OUT)/rob_top/rob_top_slow.lib $(OWNCHECK_DIR)/late_clock.lib
	@$(call expect_fail,$(R14_INSERTION) $(OWNCHECK_DIR)/late_clock.lib --pin clk=2.50,insertion_133)
	@grep -q '^clk: 2.510 ns (at most 2.50, FAIL)$$' $(OWNCHECK_DIR)/insertion_133.log

# Final timing of both levels, each corner in a session of its own, as 1.2's
R14_FINAL_DIR ?= $(R14_DIR)/final_timing
r14_final_sdc_rob_slice = $(GRADE_CONSTRAINTS)/rob_slice_133.sdc
r14_final_sdc_rob_top = $(R14_TOP_SDC)
r14_results_rob_slice = $(R14_SLICE_RESULTS)
r14_results_rob_top = $(R14_TOP_RESULTS)

# r14_final_run LEVEL CORNER: one session
r14_final_run = env FINAL_LIBERTY="$(call clear_libs_$(1),$(2))" FINAL_NETLIST=$(r14_results_$(1))/6_final.v \
  FINAL_DESIGN=$(1) FINAL_CORNER=$(2) FINAL_SPEF=$(r14_results_$(1))/$(1)_$(2).spef FINAL_SDC=$(r14_final_sdc_$(1)) \
  $(CLEAR_STA) scripts/final_timing.tcl > $(R14_FINAL_DIR)/$(1)_$(2).log 2>&1

.PHONY: report-final-14
report-final-14: CLEAR_TOP_SLICE_VIEWS = $(R14_SLICE_VIEWS)
report-final-14: $(R14_SLICE_RESULTS)/rob_slice_typ.spef $(R14_TOP_RESULTS)/rob_top_typ.spef ## final timing of the 1.4 slice and top at the slow and fast corners, on each corner's own parasitics
	@mkdir -p $(R14_FINAL_DIR)
	@$(foreach level,rob_slice rob_top,$(foreach corner,slow fast,$(call r14_final_run,$(level),$(corner)) &)) wait
	@for level in rob_slice rob_top; do for corner in slow fast; do \
	  log=$(R14_FINAL_DIR)/$${level}_$$corner.log; \
	  grep -q '^worst setup not from' $$log || { tail -n 5 $$log; echo "report-final-14: no result in $$log"; exit 1; }; \
	  echo "$$level $$corner: $$(grep -E '^(tns|worst slack)' $$log | tr '\n' ' ')"; \
	  grep '^worst setup not from' $$log; \
	done; done

# Whole 1.4 build and sign-off
# From a clean checkout this builds 1.4 from synthesis to its hand-off views, runs
# the sign-off command on both levels (SIGNOFF_FLAGS passes --record or --release),
# every own check of 1.4 (power by level among them) and the flow's final timing.
R14_SUMMARY := $(BUILD)/signoff/summary_14.txt

.PHONY: signoff-14
signoff-14: ## 1.4 built to GDS and views, then the sign-off command on rob_slice_14 and rob_top_14 and every own check of 1.4
	$(MAKE) --no-print-directory views-14
	mkdir -p $(dir $(R14_SUMMARY)); rm -f $(R14_SUMMARY); status=0; \
	for config in rob_slice_14 rob_top_14; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$config.log 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/signoff/$$config.log | tee -a $(R14_SUMMARY); \
	done; \
	$(MAKE) --no-print-directory owncheck-14 || status=1; \
	$(MAKE) --no-print-directory report-final-14 > $(BUILD)/signoff/final_timing_14.log 2>&1 || status=1; \
	echo "sign-off verdicts:"; cat $(R14_SUMMARY); \
	exit $$status

# Landing checks of 1.4: lock and design of both configurations, and the early
# constraints of both levels on their synthesized netlists
.PHONY: signoff-design-14 early-14
signoff-design-14: sources-14 kit-update ## lock and design checks of both 1.4 configurations
	signoff run signoff/rob_slice_14.toml --only lock,design --out $(BUILD)/signoff/ci_slice_14 -j $(SIGNOFF_J)
	signoff run signoff/rob_top_14.toml --only lock,design --out $(BUILD)/signoff/ci_top_14 -j $(SIGNOFF_J)

early-14: synth-slice-14 synth-top-14 ## early sign-off of both 1.4 levels' constraints on their synthesized netlists
	signoff run signoff/rob_slice_14.toml --early $(R14_SLICE_SYNTH)/rob_slice.v --out $(BUILD)/signoff/ci_early_slice_14 -j $(SIGNOFF_J)
	signoff run signoff/rob_top_14.toml --early $(R14_TOP_SYNTH)/rob_top.v --out $(BUILD)/signoff/ci_early_top_14 -j $(SIGNOFF_J)

# Picture of the routed 1.4 top for the documents
.PHONY: image-14
image-14: ## picture of the routed 1.4 top with its slices
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(R14_TOP_RESULTS)/6_final.def \
	  TOP_SLICE_LEF=$(abspath $(R14_SLICE_VIEWS))/rob_slice.lef IMAGE_FILE=doc/images/rob_top_14.png IMAGE_RESOLUTION=2.5 \
	  timeout 600 openroad -no_init -exit flow/scripts/top_route_image.tcl > $(R14_TOP_RESULTS)/6_image.log

# The uncontended latency with another sector of the head's command just ahead
# 1.4's bench run latency_spacing, on 1.4's RTL and on 1.3's, whose fast path it must
# find lost (22 and 23 cycles).
R14_FILES_13 = $(subst $(R14_SRC)/,$(R14_OLD_SRC)/,$(shell $(R14_BENCH_KEY) files))

# r14_bench_run FOLDER FILES TEST: build the bench from FILES and run one test at 7.50 ns
define r14_bench_run
	mkdir -p $(1)
	verilator $(VERILATOR_FLAGS) --Mdir $(1)/obj $(SIM_MODELS) $(2) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
	$(1)/obj/Vrob_tb +test=$(3) +verilator+rand+reset+2 +verilator+quiet +period_ns=7.50 > $(1)/$(3).log 2>&1; \
	grep -E '^FIGURE|BENCH' $(1)/$(3).log | tail -n 4
endef

.PHONY: sim-latency-14 sim-latency-14-fails
sim-latency-14: $(R14_SRC)/patched ## 1.4's head leaves within 14 cycles with another sector of its command 0 to 16 cycles ahead
	$(call r14_bench_run,$(R14_SIM_DIR)/spacing,$(shell $(R14_BENCH_KEY) files),latency_spacing)
	test "$$(grep -v '^- ' $(R14_SIM_DIR)/spacing/latency_spacing.log | tail -n 1)" = "BENCH PASS"

sim-latency-14-fails: $(R14_OLD_SRC)/patched ## the same run fails on 1.3's RTL, whose head waits for the scanner
	$(call r14_bench_run,$(R14_SIM_DIR)/spacing_13,$(R14_FILES_13),latency_spacing)
	! grep -q '^BENCH PASS' $(R14_SIM_DIR)/spacing_13/latency_spacing.log
	grep -q -E '^FIGURE release_latency_cycles (22|23)$$' $(R14_SIM_DIR)/spacing_13/latency_spacing.log

# A reset of one domain against the command FIFO, with reset tree skew
# r14/rob_reset_skew_tb.sv holds the asynchronous reset of one group of the FIFO's
# flops back by 0 to 2 edges and asserts that no stale or mixed open is dispatched.
# A zero-delay run without skew cannot tell 1.3 from 1.4.
R14_SKEW_DIR := $(R14_DIR)/reset_skew
R14_SKEW_FILES_14 = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rob_top_14.json"))["files"]))')
R14_SKEW_FILES_13 = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rob_top_133r.json"))["files"]))')

# r14_skew_run FOLDER FILES: build the skew bench on FILES and run it on seeds 1 to 3
define r14_skew_run
	mkdir -p $(1)
	verilator $(subst --top-module rob_tb,--top-module rob_reset_skew_tb,$(VERILATOR_FLAGS)) +incdir+r14 --Mdir $(1)/obj $(SIM_MODELS) $(2) tb/rob_tb_pkg.sv r14/rob_reset_skew_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
	for seed in 1 2 3; do $(1)/obj/Vrob_reset_skew_tb +seed=$$seed +verilator+rand+reset+2 > $(1)/seed$$seed.log 2>&1; \
	  echo "seed $$seed: $$(grep '^RESET SKEW' $(1)/seed$$seed.log || echo 'no verdict')"; done
endef

.PHONY: sim-reset-skew-14 sim-reset-skew-14-fails
sim-reset-skew-14: $(R14_SRC)/patched r14/rob_reset_skew_tb.sv ## presetn alone with skewed FIFO resets dispatches no stale or mixed open on 1.4's RTL
	$(call r14_skew_run,$(R14_SKEW_DIR)/r14,$(R14_SKEW_FILES_14))
	test "$$(grep -l '^RESET SKEW PASS$$' $(R14_SKEW_DIR)/r14/seed*.log | wc -l)" = 3

sim-reset-skew-14-fails: $(R13_SRC)/patched r14/rob_reset_skew_tb.sv ## the same bench catches stale opens dispatched on 1.3's RTL
	$(call r14_skew_run,$(R14_SKEW_DIR)/r13,$(R14_SKEW_FILES_13))
	test "$$(grep -l '^RESET SKEW FAIL [1-9]' $(R14_SKEW_DIR)/r13/seed*.log | wc -l)" = 3
	grep -h -m 1 'STALE' $(R14_SKEW_DIR)/r13/seed1.log

# The kit's DRC rules across the edges where the 1.4 slices meet the top, by 1.3's
# edge check (mk/grade133r_drc.mk) on 1.4's merged top GDS
R14_TOP_GDS := $(R14_DIR)/rob_top/flow/results/ihp-sg13g2/rob_top/base/6_final.gds
R14_EDGES = $(MAKE) --no-print-directory R13_TOP_GDS=$(R14_TOP_GDS) R13_EDGE_DIR=$(R14_DIR)/drc_edges

.PHONY: drc-edges-14 drc-edges-14-fails
drc-edges-14: ## the kit's DRC rules across the edges where the 1.4 slices meet the top
	@$(R14_EDGES) drc-edges-133r

drc-edges-14-fails: ## the edge check rejects 1.4's band with a Metal2 square on a slice's edge
	@$(R14_EDGES) drc-edges-133r-fails

# Reset skew inside the APB register file
# r14/apb_skew.py writes a copy of the register file whose response registers
# (pready, pslverr, prdata) take the named inputs 0.3 ns later than its control
# registers, or the other way round, and r14/rob_apb_skew_tb.sv drops rst_n just
# before a pclk edge of a counter wait or of a setup phase and asserts that every
# access ends. The inputs are those that rst_n changes at any phase of pclk.
R14_APB_SKEW_DIR := $(R14_DIR)/apb_skew
R14_APB_SKEW_13_INPUTS := open_ready,open_full

# r14_apb_skew_run FOLDER REGISTER_FILE INPUTS FILES: the skewed copy, the bench
# built on FILES with it, and a run with and without skew
define r14_apb_skew_run
	mkdir -p $(1)
	python3 r14/apb_skew.py $(2) $(1)/rob_apb_regs.sv --late $(3) > $(1)/skew_copy.log
	verilator $(subst --top-module rob_tb,--top-module rob_apb_skew_tb,$(VERILATOR_FLAGS)) +incdir+r14 --Mdir $(1)/obj $(SIM_MODELS) \
	  $(subst $(2),$(1)/rob_apb_regs.sv,$(4)) tb/rob_tb_pkg.sv r14/rob_apb_skew_tb.sv > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
	$(1)/obj/Vrob_apb_skew_tb +verilator+rand+reset+2 +skew_ns=0.3 > $(1)/skew.log 2>&1; true
	$(1)/obj/Vrob_apb_skew_tb +verilator+rand+reset+2 +skew_ns=0 > $(1)/no_skew.log 2>&1; true
	echo "skew 0.3 ns: $$(grep '^APB SKEW' $(1)/skew.log || echo 'no verdict')"; echo "no skew: $$(grep '^APB SKEW' $(1)/no_skew.log || echo 'no verdict')"
	grep -q '^APB SKEW PASS$$' $(1)/no_skew.log
endef

.PHONY: sim-apb-skew-14 sim-apb-skew-14-fails
sim-apb-skew-14: $(R14_SRC)/patched r14/apb_skew.py r14/rob_apb_skew_tb.sv ## rst_n just before a pclk edge never hangs 1.4's APB register file, with its inputs skewed
	$(call r14_apb_skew_run,$(R14_APB_SKEW_DIR)/r14,$(R14_SRC)/rtl/rob_apb_regs.sv,core_alive,$(R14_SKEW_FILES_14))
	grep -q '^APB SKEW PASS$$' $(R14_APB_SKEW_DIR)/r14/skew.log

sim-apb-skew-14-fails: $(R13_SRC)/patched r14/apb_skew.py r14/rob_apb_skew_tb.sv ## the same model hangs 1.3's register file, whose FIFO write side rst_n clears at once
	$(call r14_apb_skew_run,$(R14_APB_SKEW_DIR)/r13,$(R13_SRC)/rtl/rob_apb_regs.sv,$(R14_APB_SKEW_13_INPUTS),$(R14_SKEW_FILES_13))
	grep -q -E '^APB SKEW FAIL [1-9][0-9]* hung of 120$$' $(R14_APB_SKEW_DIR)/r13/skew.log

# The kit's extra DRC rules on 1.4's GDS, by 1.3's targets (mk/grade133r_drc.mk): a
# sign-off drc run of a copy of each configuration with the extra rules on. The whole
# top's latch-up group needs R13_DRC_PATIENCE=2 and the machine to itself.
R14_DRC_CONFIGS ?= rob_slice_14 rob_top_14

.PHONY: drc-extra-14
drc-extra-14: ## the kit's extra DRC rules on 1.4's slice and top GDS, a sign-off drc run each (R14_DRC_CONFIGS picks them)
	@$(MAKE) --no-print-directory drc-extra-133r R13_DRC_CONFIGS="$(R14_DRC_CONFIGS)" R13_DRC_DIR=$(R14_DIR)/drc

# The latency case on 1.3's netlists
# Sign-off's bench and gate-level checks of a copy of rob_top_133r whose bench is
# 1.4's run latency_spacing alone; it needs 1.3's layout (make views-133r) and must
# fail on its synthesized and final netlists as on its RTL.
R14_SPACING_13 := $(R14_DIR)/spacing_13

.PHONY: sim-latency-14-fails-netlists
sim-latency-14-fails-netlists: $(R14_OLD_SRC)/patched ## the latency case fails on 1.3's synthesized and final netlists (needs make views-133r)
	@mkdir -p $(R14_SPACING_13)
	@python3 -c 'import json, sys; design = json.load(open("designs/rob_top_133r.json")); \
	  design["bench"]["files"] = [name.replace(sys.argv[1] + "/", sys.argv[2] + "/") for name in design["bench"]["files"]]; \
	  design["bench"]["plusargs"] = ["+test=latency_spacing"]; json.dump(design, open(sys.argv[3], "w"), indent=1)' \
	  $(R13_SRC) $(R14_OLD_SRC) $(R14_SPACING_13)/design.json
	@sed 's|^design = "designs/rob_top_133r.json"$$|design = "$(R14_SPACING_13)/design.json"|' signoff/rob_top_133r.toml > $(R14_SPACING_13)/rob_top_13_spacing.toml
	@grep -q '^design = "$(R14_SPACING_13)/design.json"$$' $(R14_SPACING_13)/rob_top_13_spacing.toml
	@signoff run $(R14_SPACING_13)/rob_top_13_spacing.toml --only bench,gatesim --out $(R14_SPACING_13)/run -j $(SIGNOFF_J) > $(R14_SPACING_13)/run.log 2>&1; true
	@grep -E '^(PASS|FAIL) +(bench|gatesim)' $(R14_SPACING_13)/run.log
	@test "$$(grep -c -E '^FAIL +(bench|gatesim)' $(R14_SPACING_13)/run.log)" = 2
	@test "$$(grep -c -E 'fail (run|synth|final)/test=latency_spacing: .*22 cycles at spacing 1, 23 cycles at spacing 9' $(R14_SPACING_13)/run.log)" = 3

# Metal4 landings at the slices' pins
# The whole-top run of the extra rules reads the slices as black boxes, and its
# M4.d (Metal4 area) marks ten Metal4 pin shapes of the slices on their east edge,
# each 0.061 or 0.104 um2, whose metal goes on inside the slice. This measures
# each shape in the merged GDS, slices included; the bad input is the same GDS with
# its slices taken out, where nothing is left at those points.
R14_METAL_AREA_POINTS := --point 1429.440,979.020 --point 1429.440,971.880 --point 1428.960,939.005 \
  --point 1429.440,975.660 --point 1429.440,981.120 --point 1429.440,980.280 --point 1429.440,984.480 \
  --point 1429.440,966.000 --point 1429.440,961.800 --point 1429.440,969.360

.PHONY: check-metal-area-14 check-metal-area-14-fails
check-metal-area-14: ## the ten Metal4 landings at the slices' pins that the whole top's extra rules mark hold 0.144 um2 in 1.4's merged GDS
	@$(METAL_AREA) $(R14_TOP_GDS) $(R14_METAL_AREA_POINTS)

check-metal-area-14-fails: ## the same shapes fail in 1.4's top GDS with its slices taken out
	@mkdir -p $(R14_DIR)/metal_area
	@$(SPINE_CUT) --count 4 $(R14_TOP_GDS) $(R14_DIR)/metal_area/rob_top_spine.gds > $(R14_DIR)/metal_area/cut.log 2>&1 \
	  || { tail -n 5 $(R14_DIR)/metal_area/cut.log; exit 1; }
	@if $(METAL_AREA) $(R14_DIR)/metal_area/rob_top_spine.gds $(R14_METAL_AREA_POINTS) > $(R14_DIR)/metal_area/spine.log 2>&1; then \
	  cat $(R14_DIR)/metal_area/spine.log; echo "check-metal-area-14: passed the top without its slices"; exit 1; fi
	@test "$$(grep -c '^metal area at .*: FAIL' $(R14_DIR)/metal_area/spine.log)" = 10
	@echo "check-metal-area-14-fails: rejected as it should be"; tail -n 1 $(R14_DIR)/metal_area/spine.log
