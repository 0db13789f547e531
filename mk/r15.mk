# Release 1.5: 1.4's design with the two idle terms of the APB counter start taken out
# and the bench holding an access right after presetn to its one wait state. The top
# is laid out anew on 1.4's settings; the slice is 1.4's, unchanged. The RTL and bench
# are 1.4's with 1.5's patches (r15/*.patch).
R15_PATCHES := $(wildcard r15/*.patch)

.PHONY: sources-15

sources-15: $(R15_SRC)/patched ## 1.5's RTL and bench: 1.4's sources with 1.5's patches applied to a copy
	@true

$(R15_SRC)/patched: $(R14_SRC)/patched $(R15_PATCHES)
	rm -rf $(R15_SRC)/rtl $(R15_SRC)/tb
	mkdir -p $(R15_SRC)
	cp -r $(R14_SRC)/rtl $(R14_SRC)/tb $(R15_SRC)/
	for patch in $(R15_PATCHES); do patch -s -d $(R15_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Bench runs in the simulator at 7.50 ns
R15_SIM_DIR := $(R15_DIR)/tb
R15_BENCH_KEY = python3 -c 'import json, sys; print(" ".join(json.load(open("designs/rob_top_15.json"))["bench"][sys.argv[1]]))'

.PHONY: sim-15

sim-15: BENCH_KEY = $(R15_BENCH_KEY)
sim-15: SIM_PERIOD_NS = 7.50
sim-15: $(R15_SRC)/patched ## Build 1.5's testbench and run every run of rob_top_15 at 7.50 ns (logs in build/r15/tb/runs)
	@mkdir -p $(R15_SIM_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(R15_SIM_DIR)/obj $(SIM_MODELS) $(shell $(R15_BENCH_KEY) files) > $(R15_SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(R15_SIM_DIR)/build.log; exit 1; }
	$(call run_bench,$(R15_SIM_DIR)/obj,$(R15_SIM_DIR)/runs)

# An access in the second pclk cycle after presetn
# The bench's reset_apb run holds an access whose setup phase ends at the second pclk
# edge after presetn rises to exactly one wait state. The bad input is 1.5's RTL with
# the first stage of the APB side's reset synchronizer never reset, which lets that
# side out of reset one edge early, so that the access ends with none.
R15_EARLY_DIR := $(R15_DIR)/apb_release
R15_FILES = $(shell $(R15_BENCH_KEY) files)

.PHONY: sim-apb-release-15-fails
sim-apb-release-15-fails: $(R15_SRC)/patched tests/cases/apb_sync_stage1_no_reset.py ## the reset_apb run fails on 1.5's RTL with the APB reset synchronizer's first stage never reset
	rm -rf $(R15_EARLY_DIR)/src
	mkdir -p $(R15_EARLY_DIR)/src
	cp -r $(R15_SRC)/rtl $(R15_EARLY_DIR)/src/
	python3 tests/cases/apb_sync_stage1_no_reset.py $(R15_SRC)/rtl $(R15_EARLY_DIR)/src/rtl
	$(call r14_bench_run,$(R15_EARLY_DIR),$(subst $(R15_SRC)/rtl/,$(R15_EARLY_DIR)/src/rtl/,$(R15_FILES)),reset_apb)
	! grep -q '^BENCH PASS' $(R15_EARLY_DIR)/reset_apb.log
	grep -m 1 'first pclk cycle after presetn .* took 0 wait states, expected exactly 1' $(R15_EARLY_DIR)/reset_apb.log

# 1.4's new cases on 1.5's RTL
# Each must pass here; the same runs on 1.3's RTL are 1.4's -fails targets.
R15_SKEW_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rob_top_15.json"))["files"]))')

.PHONY: sim-latency-15 sim-reset-skew-15 sim-apb-skew-15
sim-latency-15: $(R15_SRC)/patched ## 1.5's head leaves within 14 cycles with another sector of its command 0 to 16 cycles ahead
	$(call r14_bench_run,$(R15_SIM_DIR)/spacing,$(R15_FILES),latency_spacing)
	test "$$(grep -v '^- ' $(R15_SIM_DIR)/spacing/latency_spacing.log | tail -n 1)" = "BENCH PASS"

sim-reset-skew-15: $(R15_SRC)/patched r14/rob_reset_skew_tb.sv ## presetn alone with skewed FIFO resets dispatches no stale or mixed open on 1.5's RTL
	$(call r14_skew_run,$(R15_DIR)/reset_skew,$(R15_SKEW_FILES))
	test "$$(grep -l '^RESET SKEW PASS$$' $(R15_DIR)/reset_skew/seed*.log | wc -l)" = 3

sim-apb-skew-15: $(R15_SRC)/patched r14/apb_skew.py r14/rob_apb_skew_tb.sv ## rst_n just before a pclk edge never hangs 1.5's APB register file, with its inputs skewed
	$(call r14_apb_skew_run,$(R15_DIR)/apb_skew,$(R15_SRC)/rtl/rob_apb_regs.sv,core_alive,$(R15_SKEW_FILES))
	grep -q '^APB SKEW PASS$$' $(R15_DIR)/apb_skew/skew.log

# Parasitics of the routed top, from the open extraction as in 1.4
$(R15_TOP_RESULTS)/rob_top_typ.spef: $(R15_TOP_RESULTS)/6_final.def $(R14_SLICE_VIEWS)/rob_slice.lef scripts/layout_parasitics.tcl flow/scripts/spef_scale.tcl
	$(call r14_spefs,rob_top,$(R15_TOP_RESULTS))

$(R15_TOP_RESULTS)/rob_top_slow.spef $(R15_TOP_RESULTS)/rob_top_fast.spef: $(R15_TOP_RESULTS)/rob_top_typ.spef

.PHONY: spef-top-15
spef-top-15: $(R15_TOP_RESULTS)/rob_top_typ.spef ## 1.5 top parasitics at the slow, typical and fast corners

# Own checks on 1.5
# 1.4's checks on the 1.4 slice and the 1.5 top and their 1.5 sign-off runs, with
# their work in a folder of their own
R15_OWNCHECK_DIR := $(BUILD)/owncheck/r15
R15_SLICE_RUN ?= $(BUILD)/signoff/rob_slice_15
R15_TOP_RUN ?= $(BUILD)/signoff/rob_top_15
R15_OWN = $(MAKE) --no-print-directory OWNCHECK_DIR=$(R15_OWNCHECK_DIR) \
  SLICE_LAYOUT_DEF=$(R14_SLICE_RESULTS)/6_final.def TOP_LAYOUT_DEF=$(R15_TOP_RESULTS)/6_final.def \
  SCAN_SLICE_LEF=$(R14_SLICE_VIEWS)/rob_slice.lef PASSTHROUGH_NETLIST=$(R15_TOP_RESULTS)/6_final.v \
  SLICE_REPORT=$(R15_SLICE_RUN)/report.json TOP_REPORT=$(R15_TOP_RUN)/report.json \
  FLAT_SLICE_RUN=$(R15_SLICE_RUN) FLAT_TOP_RUN=$(R15_TOP_RUN) FLAT_SDC_STEM=grade133/rob_top_133

.PHONY: check-banned-15 check-utilization-15 check-hold-buffers-15 check-channels-15 check-passthrough-15 \
  check-ir-sum-15 scan-shift-15 flat-timing-15 check-antenna-strict-15 check-standalone-sdc-top-15 \
  check-standalone-sdc-slice-15 owncheck-15

check-banned-15: kit-update ## no instance of a banned cell in any netlist or DEF that 1.5 delivers
	$(ECO_BANNED) $(R14_SLICE_SYNTH)/rob_slice.v $(R15_TOP_SYNTH)/rob_top.v \
	  $(R14_SLICE_RESULTS)/6_final.v $(R14_SLICE_RESULTS)/6_final.def \
	  $(R15_TOP_RESULTS)/6_final.v $(R15_TOP_RESULTS)/6_final.def \
	  $(R15_VIEWS_OUT)/rob_slice/rob_slice.v $(R15_VIEWS_OUT)/rob_top/rob_top.v

check-utilization-15: ## 1.5 slice's standard cells within 53.0% of its core less the SRAMs
	@$(R14_UTILIZATION) --def $(R14_SLICE_RESULTS)/6_final.def

check-hold-buffers-15: ## hold buffers under 10% of the standard-cell area of the 1.5 slice and top
	@$(R15_OWN) check-hold-buffers

check-channels-15: ## plain channels between the 1.5 top's slices no wider than 80 um
	@$(R15_OWN) check-channels

check-passthrough-15: ## two flops and only buffers from pt_in to pt_out in the 1.5 top's netlist
	@$(R15_OWN) check-passthrough

check-ir-sum-15: ## static IR drop of the 1.5 slice and top added within 3% on each rail
	@$(R15_OWN) check-ir-sum

scan-shift-15: ## shift through each chain of the 1.5 slice and the 21 chains of the 1.5 top
	@$(R15_OWN) scan-shift-slice
	@$(R15_OWN) scan-shift-top

flat-timing-15: ## the 1.5 top and its slices timed flat at the raised capacitance, both modes, slow and fast
	@$(R15_OWN) flat-timing

check-antenna-strict-15: ## no antenna marker in the 1.5 top's merged GDS by the strict copy of the kit's deck
	@$(R15_OWN) check-antenna-strict ANTENNA_TOP_GDS=$(R15_TOP_RESULTS)/6_final.gds

check-standalone-sdc-top-15: ## 1.5's top constraints in plain sta give the port slacks of its sign-off run
	@$(MAKE) --no-print-directory check-standalone-sdc STANDALONE_LEVEL=rob_top STANDALONE_SIGNOFF=$(R15_TOP_RUN) \
	  STANDALONE_SDC_DIR=$(R15_VIEWS_OUT)/rob_top STANDALONE_SLICE_VIEWS=$(R14_SLICE_VIEWS) \
	  STANDALONE_WORK=$(R15_DIR)/standalone_check/rob_top

check-standalone-sdc-slice-15: ## 1.5's slice constraints in plain sta give the port slacks of its sign-off run
	@$(MAKE) --no-print-directory check-standalone-sdc STANDALONE_LEVEL=rob_slice STANDALONE_SIGNOFF=$(R15_SLICE_RUN) \
	  STANDALONE_SDC_DIR=$(R15_VIEWS_OUT)/rob_slice STANDALONE_WORK=$(R15_DIR)/standalone_check/rob_slice

# Power by level and clock insertion, against 1.2's recorded figures as in 1.4
R15_POWER = python3 scripts/power_levels.py --before 1.2:rob_slice_133,rob_top_133 --after 1.5:$(R15_SLICE_RUN),$(R15_TOP_RUN)

.PHONY: check-power-15 check-power-15-fails check-insertion-15 check-insertion-15-fails
check-power-15: ## power of the 1.5 slice and of the top's own cells below 1.2's, with both clock trees' share
	@$(R15_POWER) --record runs/signoff.csv

# A copy of the record in which 1.2's top drew 2 mW less must fail on the top's own cells.
check-power-15-fails: ## the 1.5 power check rejects a record whose 1.2 top drew less
	@mkdir -p $(OWNCHECK_DIR)
	@awk -F, -v OFS=, '$$1 == "rob_top_133" && $$2 == "power_mw" { $$3 = $$3 - 2 } { print }' runs/signoff.csv > $(OWNCHECK_DIR)/lower_power_15.csv
	@! cmp -s runs/signoff.csv $(OWNCHECK_DIR)/lower_power_15.csv
	@$(call expect_fail,$(R15_POWER) --record $(OWNCHECK_DIR)/lower_power_15.csv,power_15)
	@grep -q "^top's own cells: 1.5 is not below 1.2$$" $(OWNCHECK_DIR)/power_15.log

check-insertion-15: ## clk insertion of the 1.5 top's slow model within 1.2's 2.50 ns, with pclk's and the slice's
	@$(R14_INSERTION) $(R15_VIEWS_OUT)/rob_top/rob_top_slow.lib --pin clk=2.50 --pin pclk
	@$(R14_INSERTION) $(R15_VIEWS_OUT)/rob_slice/rob_slice_slow.lib --pin clk

# 1.4's bad input, a copy of the top's model with clk's first tree path entry at
# 2.51 ns, made from 1.5's model
check-insertion-15-fails: ## the insertion check rejects a 1.5 top model whose clk tree path is 2.51 ns
	@$(MAKE) --no-print-directory R14_VIEWS_OUT=$(R15_VIEWS_OUT) check-insertion-14-fails

# The kit's DRC rules across the edges where the slices meet the 1.5 top
R15_TOP_GDS := $(R15_DIR)/rob_top/flow/results/ihp-sg13g2/rob_top/base/6_final.gds

.PHONY: drc-edges-15 drc-edges-15-fails
drc-edges-15: ## the kit's DRC rules across the edges where the slices meet the 1.5 top
	@$(MAKE) --no-print-directory R13_TOP_GDS=$(R15_TOP_GDS) R13_EDGE_DIR=$(R15_DIR)/drc_edges drc-edges-133r

drc-edges-15-fails: ## the edge check rejects 1.5's band with a Metal2 square on a slice's edge
	@$(MAKE) --no-print-directory R13_TOP_GDS=$(R15_TOP_GDS) R13_EDGE_DIR=$(R15_DIR)/drc_edges drc-edges-133r-fails

# Every 1.5 check, in the summary loop of the frozen checks. The -fails cases of
# 1.4's checks that read only 1.3's RTL or the 1.4 slice, which 1.5 builds, are
# 1.4's targets.
R15_OWNCHECK_TARGETS := check-release-inputs check-release-inputs-fails check-release-inputs-133r check-release-inputs-133r-fails \
  check-release-make-133r check-release-make-133r-fails check-release-inputs-14 check-release-inputs-14-fails \
  check-release-make-14 check-release-make-14-fails check-release-inputs-15 check-release-inputs-15-fails \
  check-release-make-15 check-release-make-15-fails sim-apb-release-15-fails \
  sim-latency-15 sim-latency-14-fails sim-reset-skew-15 sim-reset-skew-14-fails sim-apb-skew-15 sim-apb-skew-14-fails \
  xcheck-15 check-banned-15 check-utilization-15 check-utilization-14-fails \
  check-hold-buffers-15 check-channels-15 check-passthrough-15 check-ir-sum-15 \
  scan-shift-15 flat-timing-15 check-antenna-strict-15 check-standalone-sdc-top-15 check-standalone-sdc-slice-15 \
  check-power-15 check-power-15-fails check-insertion-15 check-insertion-15-fails drc-edges-15 drc-edges-15-fails

owncheck-15: ## every own check of release 1.5, with a summary
	@$(MAKE) --no-print-directory owncheck OWNCHECK_DIR=$(R15_OWNCHECK_DIR) OWNCHECK_TARGETS="$(R15_OWNCHECK_TARGETS)"

# Final timing of both levels, each corner in a session of its own
R15_FINAL_DIR ?= $(R15_DIR)/final_timing
r15_final_sdc_rob_slice = $(GRADE_CONSTRAINTS)/rob_slice_133.sdc
r15_final_sdc_rob_top = $(R15_TOP_SDC)
r15_results_rob_slice = $(R14_SLICE_RESULTS)
r15_results_rob_top = $(R15_TOP_RESULTS)

# r15_final_run LEVEL CORNER: one session
r15_final_run = env FINAL_LIBERTY="$(call clear_libs_$(1),$(2))" FINAL_NETLIST=$(r15_results_$(1))/6_final.v \
  FINAL_DESIGN=$(1) FINAL_CORNER=$(2) FINAL_SPEF=$(r15_results_$(1))/$(1)_$(2).spef FINAL_SDC=$(r15_final_sdc_$(1)) \
  $(CLEAR_STA) scripts/final_timing.tcl > $(R15_FINAL_DIR)/$(1)_$(2).log 2>&1

.PHONY: report-final-15
report-final-15: CLEAR_TOP_SLICE_VIEWS = $(R14_SLICE_VIEWS)
report-final-15: $(R14_SLICE_RESULTS)/rob_slice_typ.spef $(R15_TOP_RESULTS)/rob_top_typ.spef ## final timing of the 1.5 slice and top at the slow and fast corners, on each corner's own parasitics
	@mkdir -p $(R15_FINAL_DIR)
	@$(foreach level,rob_slice rob_top,$(foreach corner,slow fast,$(call r15_final_run,$(level),$(corner)) &)) wait
	@for level in rob_slice rob_top; do for corner in slow fast; do \
	  log=$(R15_FINAL_DIR)/$${level}_$$corner.log; \
	  grep -q '^worst setup not from' $$log || { tail -n 5 $$log; echo "report-final-15: no result in $$log"; exit 1; }; \
	  echo "$$level $$corner: $$(grep -E '^(tns|worst slack)' $$log | tr '\n' ' ')"; \
	  grep '^worst setup not from' $$log; \
	done; done

# Whole 1.5 build and sign-off
# From a clean checkout this builds 1.5 from synthesis to its hand-off views (the
# slice as 1.4's), runs the sign-off command on both levels (SIGNOFF_FLAGS passes
# --record or --release), every own check of 1.5 and the flow's final timing.
R15_SUMMARY := $(BUILD)/signoff/summary_15.txt

.PHONY: signoff-15
signoff-15: ## 1.5 built to GDS and views, then the sign-off command on rob_slice_15 and rob_top_15 and every own check of 1.5
	$(MAKE) --no-print-directory views-15
	mkdir -p $(dir $(R15_SUMMARY)); rm -f $(R15_SUMMARY); status=0; \
	for config in rob_slice_15 rob_top_15; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$config.log 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/signoff/$$config.log | tee -a $(R15_SUMMARY); \
	done; \
	$(MAKE) --no-print-directory owncheck-15 || status=1; \
	$(MAKE) --no-print-directory report-final-15 > $(BUILD)/signoff/final_timing_15.log 2>&1 || status=1; \
	echo "sign-off verdicts:"; cat $(R15_SUMMARY); \
	exit $$status

# Landing checks of 1.5: lock and design of both configurations with the top's bench,
# and the early constraints of both levels on their synthesized netlists
.PHONY: signoff-design-15 early-15
signoff-design-15: sources-15 kit-update ## lock and design checks of both 1.5 configurations, and the top's bench
	signoff run signoff/rob_slice_15.toml --only lock,design --out $(BUILD)/signoff/ci_slice_15 -j $(SIGNOFF_J)
	signoff run signoff/rob_top_15.toml --only lock,design,bench --out $(BUILD)/signoff/ci_top_15 -j $(SIGNOFF_J)

early-15: synth-slice-14 synth-top-15 ## early sign-off of both 1.5 levels' constraints on their synthesized netlists
	signoff run signoff/rob_slice_15.toml --early $(R14_SLICE_SYNTH)/rob_slice.v --out $(BUILD)/signoff/ci_early_slice_15 -j $(SIGNOFF_J)
	signoff run signoff/rob_top_15.toml --early $(R15_TOP_SYNTH)/rob_top.v --out $(BUILD)/signoff/ci_early_top_15 -j $(SIGNOFF_J)

# Top mutants on the sources alone, before any layout
.PHONY: mutants-top-15
mutants-top-15: sources-15 kit-update ## the sign-off command's bench and mutant checks of rob_top_15 on its sources
	signoff run signoff/rob_top_15.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants_top_15 -j $(SIGNOFF_J)

# Picture of the routed 1.5 top for the documents
.PHONY: image-15
image-15: ## picture of the routed 1.5 top with its slices
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(R15_TOP_RESULTS)/6_final.def \
	  TOP_SLICE_LEF=$(abspath $(R14_SLICE_VIEWS))/rob_slice.lef IMAGE_FILE=doc/images/rob_top_15.png IMAGE_RESOLUTION=2.5 \
	  timeout 600 openroad -no_init -exit flow/scripts/top_route_image.tcl > $(R15_TOP_RESULTS)/6_image.log

# The kit's extra DRC rules on 1.5's top GDS, by 1.3's target (mk/grade133r_drc.mk):
# a sign-off drc run of a copy of the configuration with the extra rules on. The
# slice is 1.4's, which passes them alone. The whole top's latch-up group needs
# R13_DRC_PATIENCE=2.
R15_DRC_CONFIGS ?= rob_top_15

.PHONY: drc-extra-15
drc-extra-15: ## the kit's extra DRC rules on 1.5's top GDS, a sign-off drc run (R15_DRC_CONFIGS picks the configurations)
	@$(MAKE) --no-print-directory drc-extra-133r R13_DRC_CONFIGS="$(R15_DRC_CONFIGS)" R13_DRC_DIR=$(R15_DIR)/drc

# Metal4 landings at the slices' pins in 1.5's merged GDS, the shapes that the
# whole 1.4 top's extra rules marked with the slices read as black boxes (mk/r14.mk)
.PHONY: check-metal-area-15 check-metal-area-15-fails
check-metal-area-15: ## the ten Metal4 landings at the slices' pins hold 0.144 um2 in 1.5's merged top GDS
	@$(METAL_AREA) $(R15_TOP_GDS) $(R14_METAL_AREA_POINTS)

check-metal-area-15-fails: ## the same shapes fail in 1.5's top GDS with its slices taken out
	@mkdir -p $(R15_DIR)/metal_area
	@$(SPINE_CUT) --count 4 $(R15_TOP_GDS) $(R15_DIR)/metal_area/rob_top_spine.gds > $(R15_DIR)/metal_area/cut.log 2>&1 \
	  || { tail -n 5 $(R15_DIR)/metal_area/cut.log; exit 1; }
	@if $(METAL_AREA) $(R15_DIR)/metal_area/rob_top_spine.gds $(R14_METAL_AREA_POINTS) > $(R15_DIR)/metal_area/spine.log 2>&1; then \
	  cat $(R15_DIR)/metal_area/spine.log; echo "check-metal-area-15: passed the top without its slices"; exit 1; fi
	@test "$$(grep -c '^metal area at .*: FAIL' $(R15_DIR)/metal_area/spine.log)" = 10
	@echo "check-metal-area-15-fails: rejected as it should be"; tail -n 1 $(R15_DIR)/metal_area/spine.log
