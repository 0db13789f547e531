# Release 1.3: the 133 MHz grade with its area recovered, a new layout of both levels
# The bench, constraints, platform and synthesis are 1.2's (tools/grade133r.mk), the
# layout settings flow/rob_slice_133r and flow/rob_top_133r. The RTL is 1.2's with
# 1.3's patches (grade133r/*.patch) on top.
R13_PATCHES := $(wildcard grade133r/*.patch)

.PHONY: sources-133r

sources-133r: $(R13_SRC)/patched ## 1.3's RTL and bench: 1.2's sources with 1.3's patches applied to a copy
	@true

$(R13_SRC)/patched: $(GRADE_SRC)/patched $(R13_PATCHES)
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(R13_SRC)/
	for patch in $(R13_PATCHES); do patch -s -d $(R13_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Parasitics of both routed levels, from the open extraction as in 1.2
r13_lefs_rob_slice = $(grade_lefs_rob_slice)
r13_lefs_rob_top = $(grade_lefs_rob_slice) $(abspath $(R13_SLICE_VIEWS))/rob_slice.lef

# r13_spefs LEVEL RESULTS: one SPEF a corner of a routed level
define r13_spefs
	env PARASITICS_LEFS="$(r13_lefs_$(1))" PARASITICS_DEF=$(2)/6_final.def PARASITICS_RULES=$(abspath $(CLEAR_RC_RULES)) \
	  PARASITICS_OUT=$(2)/$(1) $(CLEAR_OPENROAD) scripts/layout_parasitics.tcl > $(2)/7_spef_corners.log 2>&1 \
	  || { tail -n 20 $(2)/7_spef_corners.log; exit 1; }
	ls -l $(2)/$(1)_slow.spef $(2)/$(1)_typ.spef $(2)/$(1)_fast.spef
endef

$(R13_SLICE_RESULTS)/rob_slice_typ.spef: $(R13_SLICE_RESULTS)/6_final.def scripts/layout_parasitics.tcl flow/scripts/spef_scale.tcl
	$(call r13_spefs,rob_slice,$(R13_SLICE_RESULTS))

$(R13_SLICE_RESULTS)/rob_slice_slow.spef $(R13_SLICE_RESULTS)/rob_slice_fast.spef: $(R13_SLICE_RESULTS)/rob_slice_typ.spef

$(R13_TOP_RESULTS)/rob_top_typ.spef: $(R13_TOP_RESULTS)/6_final.def $(R13_SLICE_VIEWS)/rob_slice.lef scripts/layout_parasitics.tcl flow/scripts/spef_scale.tcl
	$(call r13_spefs,rob_top,$(R13_TOP_RESULTS))

$(R13_TOP_RESULTS)/rob_top_slow.spef $(R13_TOP_RESULTS)/rob_top_fast.spef: $(R13_TOP_RESULTS)/rob_top_typ.spef

.PHONY: spef-slice-133r spef-top-133r
spef-slice-133r: $(R13_SLICE_RESULTS)/rob_slice_typ.spef ## 1.3 slice parasitics at the slow, typical and fast corners

spef-top-133r: $(R13_TOP_RESULTS)/rob_top_typ.spef ## 1.3 top parasitics at the slow, typical and fast corners

# Own checks on 1.3
# 1.2's checks on 1.3's layouts and sign-off runs, with their work in a folder of
# their own, and the utilization of the slice judged at the specification's 53%.
R13_OWNCHECK_DIR := $(BUILD)/owncheck/grade133r
R13_SLICE_RUN ?= $(BUILD)/signoff/rob_slice_133r
R13_TOP_RUN ?= $(BUILD)/signoff/rob_top_133r
R13_OWN = $(MAKE) --no-print-directory OWNCHECK_DIR=$(R13_OWNCHECK_DIR) \
  SLICE_LAYOUT_DEF=$(R13_SLICE_RESULTS)/6_final.def TOP_LAYOUT_DEF=$(R13_TOP_RESULTS)/6_final.def \
  SCAN_SLICE_LEF=$(R13_SLICE_VIEWS)/rob_slice.lef PASSTHROUGH_NETLIST=$(R13_TOP_RESULTS)/6_final.v \
  SLICE_REPORT=$(R13_SLICE_RUN)/report.json TOP_REPORT=$(R13_TOP_RUN)/report.json \
  FLAT_SLICE_RUN=$(R13_SLICE_RUN) FLAT_TOP_RUN=$(R13_TOP_RUN) FLAT_SDC_STEM=grade133/rob_top_133

.PHONY: check-banned-133r check-utilization-133r check-utilization-133r-fails check-hold-buffers-133r check-channels-133r \
  check-passthrough-133r check-ir-sum-133r scan-shift-133r flat-timing-133r check-antenna-strict-133r \
  check-standalone-sdc-top-133r check-standalone-sdc-slice-133r owncheck-133r

check-banned-133r: kit-update ## no instance of a banned cell in any netlist or DEF that 1.3 delivers
	$(ECO_BANNED) $(R13_SLICE_SYNTH)/rob_slice.v $(R13_TOP_SYNTH)/rob_top.v \
	  $(R13_SLICE_RESULTS)/6_final.v $(R13_SLICE_RESULTS)/6_final.def \
	  $(R13_TOP_RESULTS)/6_final.v $(R13_TOP_RESULTS)/6_final.def \
	  $(R13_VIEWS_OUT)/rob_slice/rob_slice.v $(R13_VIEWS_OUT)/rob_top/rob_top.v

# Standard cells over the core less the SRAMs, at the specification's 53%
R13_UTILIZATION = python3 eco/check_utilization.py --config flow/rob_slice/config.mk --limit 53.0 \
  --lef $(OWN_CELL_LEF) $(OWN_SRAM_LEFS)

check-utilization-133r: ## 1.3 slice's standard cells within 53.0% of its core less the SRAMs
	@$(R13_UTILIZATION) --def $(R13_SLICE_RESULTS)/6_final.def

# The bad input is 1.3's routed slice with every plain buffer made a delay cell,
# about 15,000 um2 more.
check-utilization-133r-fails: ## the 1.3 utilization check rejects 1.3's slice with its buffers made delay cells
	@mkdir -p $(OWNCHECK_DIR)
	@python3 tests/cases/hold_heavy_def.py $(R13_SLICE_RESULTS)/6_final.def $(OWNCHECK_DIR)/heavy_slice.def
	@$(call expect_fail,$(R13_UTILIZATION) --def $(OWNCHECK_DIR)/heavy_slice.def,utilization_133)
	@grep -q -E '^utilization: .*, FAIL$$' $(OWNCHECK_DIR)/utilization_133.log

check-hold-buffers-133r: ## hold buffers under 10% of the standard-cell area of the 1.3 slice and top
	@$(R13_OWN) check-hold-buffers

check-channels-133r: ## plain channels between the 1.3 top's slices no wider than 80 um
	@$(R13_OWN) check-channels

check-passthrough-133r: ## two flops and only buffers from pt_in to pt_out in the 1.3 top's netlist
	@$(R13_OWN) check-passthrough

check-ir-sum-133r: ## static IR drop of the 1.3 slice and top added within 3% on each rail
	@$(R13_OWN) check-ir-sum

scan-shift-133r: ## shift through each chain of the 1.3 slice and the 21 chains of the 1.3 top
	@$(R13_OWN) scan-shift-slice
	@$(R13_OWN) scan-shift-top

flat-timing-133r: ## the 1.3 top and its slices timed flat at the raised capacitance, both modes, slow and fast
	@$(R13_OWN) flat-timing

check-antenna-strict-133r: ## no antenna marker in the 1.3 top's merged GDS by the strict copy of the kit's deck
	@$(R13_OWN) check-antenna-strict ANTENNA_TOP_GDS=$(R13_TOP_RESULTS)/6_final.gds

check-standalone-sdc-top-133r: ## 1.3's top constraints in plain sta give the port slacks of its sign-off run
	@$(MAKE) --no-print-directory check-standalone-sdc STANDALONE_LEVEL=rob_top STANDALONE_SIGNOFF=$(R13_TOP_RUN) \
	  STANDALONE_SDC_DIR=$(R13_VIEWS_OUT)/rob_top STANDALONE_SLICE_VIEWS=$(R13_SLICE_VIEWS) \
	  STANDALONE_WORK=$(R13_DIR)/standalone_check/rob_top

check-standalone-sdc-slice-133r: ## 1.3's slice constraints in plain sta give the port slacks of its sign-off run
	@$(MAKE) --no-print-directory check-standalone-sdc STANDALONE_LEVEL=rob_slice STANDALONE_SIGNOFF=$(R13_SLICE_RUN) \
	  STANDALONE_SDC_DIR=$(R13_VIEWS_OUT)/rob_slice STANDALONE_WORK=$(R13_DIR)/standalone_check/rob_slice

# Every 1.3 check, in the summary loop of the frozen checks
R13_OWNCHECK_TARGETS := check-release-inputs check-release-inputs-fails check-release-inputs-133r check-release-inputs-133r-fails \
  check-release-make-133r check-release-make-133r-fails prove-rtl-133r prove-rtl-133r-fails xcheck-133r check-banned-133r check-utilization-133r check-utilization-133r-fails \
  check-hold-buffers-133r check-channels-133r check-passthrough-133r check-ir-sum-133r \
  scan-shift-133r flat-timing-133r check-antenna-strict-133r check-standalone-sdc-top-133r check-standalone-sdc-slice-133r \
  check-power-133r check-power-133r-fails check-insertion-133r check-insertion-133r-fails

owncheck-133r: ## every own check of release 1.3, with a summary
	@$(MAKE) --no-print-directory owncheck OWNCHECK_DIR=$(R13_OWNCHECK_DIR) OWNCHECK_TARGETS="$(R13_OWNCHECK_TARGETS)"

# Power by level
# Sign-off's workload power of each level against 1.2's recorded figures; the top's
# own cells are the top's figure less four slices, so that growth at the top cannot
# hide behind the slices' savings.
R13_POWER = python3 scripts/power_levels.py --before 1.2:rob_slice_133,rob_top_133 --after 1.3:$(R13_SLICE_RUN),$(R13_TOP_RUN)

.PHONY: check-power-133r check-power-133r-fails
check-power-133r: ## power of the 1.3 slice and of the top's own cells below 1.2's, with both clock trees' share
	@$(R13_POWER) --record runs/signoff.csv

# A copy of the record in which 1.2's top drew 2 mW less must fail on the top's own cells.
check-power-133r-fails: ## the power check rejects a record whose 1.2 top drew less
	@mkdir -p $(OWNCHECK_DIR)
	@awk -F, -v OFS=, '$$1 == "rob_top_133" && $$2 == "power_mw" { $$3 = $$3 - 2 } { print }' runs/signoff.csv > $(OWNCHECK_DIR)/lower_power.csv
	@! cmp -s runs/signoff.csv $(OWNCHECK_DIR)/lower_power.csv
	@$(call expect_fail,$(R13_POWER) --record $(OWNCHECK_DIR)/lower_power.csv,power_133)
	@grep -q "^top's own cells: 1.3 is not below 1.2$$" $(OWNCHECK_DIR)/power_133.log

# Clock insertion that the slow models state
# The top's clk may not grow past 1.2's 2.50 ns; pclk and the slice's clk are reported.
R13_INSERTION = python3 scripts/model_insertion.py

.PHONY: check-insertion-133r check-insertion-133r-fails
check-insertion-133r: ## clk insertion of the 1.3 top's slow model within 1.2's 2.50 ns, with pclk's and the slice's
	@$(R13_INSERTION) $(R13_VIEWS_OUT)/rob_top/rob_top_slow.lib --pin clk=2.50 --pin pclk
	@$(R13_INSERTION) $(R13_VIEWS_OUT)/rob_slice/rob_slice_slow.lib --pin clk

# A copy of the top's model with clk's first tree path entry at 2.51 ns must fail.
check-insertion-133r-fails: ## the insertion check rejects a top model whose clk tree path is 2.51 ns
	@mkdir -p $(OWNCHECK_DIR)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index("max_clock_tree_path"); values = text.index("values", start); quote = text.index("\"", values) + 1; \
	  end = min(text.index(",", quote), text.index("\"", quote)); open(sys.argv[2], "w").write(text[:quote] + "2.51" + text[end:])' \
	  $(R13_VIEWS_OUT)/rob_top/rob_top_slow.lib $(OWNCHECK_DIR)/late_clock.lib
	@$(call expect_fail,$(R13_INSERTION) $(OWNCHECK_DIR)/late_clock.lib --pin clk=2.50,insertion_133)
	@grep -q '^clk: 2.510 ns (at most 2.50, FAIL)$$' $(OWNCHECK_DIR)/insertion_133.log

# Final timing of both levels, each corner in a session of its own, as 1.2's
R13_FINAL_DIR ?= $(R13_DIR)/final_timing
r13_final_sdc_rob_slice = $(GRADE_CONSTRAINTS)/rob_slice_133.sdc
r13_final_sdc_rob_top = $(R13_TOP_SDC)
r13_results_rob_slice = $(R13_SLICE_RESULTS)
r13_results_rob_top = $(R13_TOP_RESULTS)

# r13_final_run LEVEL CORNER: one session
r13_final_run = env FINAL_LIBERTY="$(call clear_libs_$(1),$(2))" FINAL_NETLIST=$(r13_results_$(1))/6_final.v \
  FINAL_DESIGN=$(1) FINAL_CORNER=$(2) FINAL_SPEF=$(r13_results_$(1))/$(1)_$(2).spef FINAL_SDC=$(r13_final_sdc_$(1)) \
  $(CLEAR_STA) scripts/final_timing.tcl > $(R13_FINAL_DIR)/$(1)_$(2).log 2>&1

.PHONY: report-final-133r
report-final-133r: CLEAR_TOP_SLICE_VIEWS = $(R13_SLICE_VIEWS)
report-final-133r: $(R13_SLICE_RESULTS)/rob_slice_typ.spef $(R13_TOP_RESULTS)/rob_top_typ.spef ## final timing of the 1.3 slice and top at the slow and fast corners, on each corner's own parasitics
	@mkdir -p $(R13_FINAL_DIR)
	@$(foreach level,rob_slice rob_top,$(foreach corner,slow fast,$(call r13_final_run,$(level),$(corner)) &)) wait
	@for level in rob_slice rob_top; do for corner in slow fast; do \
	  log=$(R13_FINAL_DIR)/$${level}_$$corner.log; \
	  grep -q '^worst setup not from' $$log || { tail -n 5 $$log; echo "report-final-133r: no result in $$log"; exit 1; }; \
	  echo "$$level $$corner: $$(grep -E '^(tns|worst slack)' $$log | tr '\n' ' ')"; \
	  grep '^worst setup not from' $$log; \
	done; done

# Whole 1.3 build and sign-off
# From a clean checkout this builds 1.3 from synthesis to its hand-off views, runs
# the sign-off command on both levels (SIGNOFF_FLAGS passes --record or --release),
# every own check of 1.3 (power by level among them) and the flow's final timing.
R13_SUMMARY := $(BUILD)/signoff/summary_133r.txt

.PHONY: signoff-133r
signoff-133r: ## 1.3 built to GDS and views, then the sign-off command on rob_slice_133r and rob_top_133r and every own check of 1.3
	$(MAKE) --no-print-directory views-133r
	mkdir -p $(dir $(R13_SUMMARY)); rm -f $(R13_SUMMARY); status=0; \
	for config in rob_slice_133r rob_top_133r; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$config.log 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/signoff/$$config.log | tee -a $(R13_SUMMARY); \
	done; \
	$(MAKE) --no-print-directory owncheck-133r || status=1; \
	$(MAKE) --no-print-directory report-final-133r > $(BUILD)/signoff/final_timing_133r.log 2>&1 || status=1; \
	echo "sign-off verdicts:"; cat $(R13_SUMMARY); \
	exit $$status

# Landing checks of 1.3: lock and design of both configurations, and the early
# constraints of both levels on their synthesized netlists
.PHONY: signoff-design-133r early-133r
signoff-design-133r: sources-133r kit-update ## lock and design checks of both 1.3 configurations
	signoff run signoff/rob_slice_133r.toml --only lock,design --out $(BUILD)/signoff/ci_slice_133r -j $(SIGNOFF_J)
	signoff run signoff/rob_top_133r.toml --only lock,design --out $(BUILD)/signoff/ci_top_133r -j $(SIGNOFF_J)

early-133r: synth-slice-133r synth-top-133r ## early sign-off of both 1.3 levels' constraints on their synthesized netlists
	signoff run signoff/rob_slice_133r.toml --early $(R13_SLICE_SYNTH)/rob_slice.v --out $(BUILD)/signoff/ci_early_slice_133r -j $(SIGNOFF_J)
	signoff run signoff/rob_top_133r.toml --early $(R13_TOP_SYNTH)/rob_top.v --out $(BUILD)/signoff/ci_early_top_133r -j $(SIGNOFF_J)

# Picture of the routed 1.3 top for the documents
.PHONY: image-133r
image-133r: ## picture of the routed 1.3 top with its slices
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(R13_TOP_RESULTS)/6_final.def \
	  TOP_SLICE_LEF=$(abspath $(R13_SLICE_VIEWS))/rob_slice.lef IMAGE_FILE=doc/images/rob_top_133r.png IMAGE_RESOLUTION=2.5 \
	  timeout 600 openroad -no_init -exit flow/scripts/top_route_image.tcl > $(R13_TOP_RESULTS)/6_image.log
