# Own checks on release 1.1
# The checks of the kit-update ECO, on 1.1's top with the kit-update slices, in a
# folder of their own. The slices are those of the kit-update ECO and its sign-off run.
CLEAR_OWNCHECK_DIR := $(BUILD)/owncheck/clear
CLEAR_TOP_RUN ?= $(BUILD)/signoff/rob_top_clear
VIEWS_CLEAR ?= $(BUILD)/views/clear
CLEAR_OWN = $(MAKE) --no-print-directory OWNCHECK_DIR=$(CLEAR_OWNCHECK_DIR) \
  SLICE_LAYOUT_DEF=$(ECO_SLICE_RESULTS)/6_final.def TOP_LAYOUT_DEF=$(CLEAR_RESULTS)/6_final.def \
  SCAN_SLICE_LEF=$(CLEAR_VIEWS)/rob_slice.lef PASSTHROUGH_NETLIST=$(CLEAR_RESULTS)/6_final.v \
  SLICE_REPORT=$(ECO_SLICE_RUN)/report.json TOP_REPORT=$(CLEAR_TOP_RUN)/report.json \
  FLAT_SLICE_RUN=$(ECO_SLICE_RUN) FLAT_TOP_RUN=$(CLEAR_TOP_RUN) FLAT_SDC_STEM=rob_top_clear

.PHONY: check-clear-banned check-clear-slices check-hold-buffers-clear check-channels-clear \
  check-passthrough-clear check-ir-sum-clear scan-shift-top-clear flat-timing-clear \
  check-antenna-strict-clear owncheck-clear

# Banned cells in every netlist and DEF that 1.1 delivers
check-clear-banned: kit-update ## no instance of a banned cell in the 1.1 top's netlist, DEF and hand-off netlists
	$(ECO_BANNED) $(CLEAR_RESULTS)/6_final.v $(CLEAR_RESULTS)/6_final.def \
	  $(VIEWS_CLEAR)/rob_slice/rob_slice.v $(VIEWS_CLEAR)/rob_top/rob_top.v

# The slices stay exactly as the kit-update ECO left them
CLEAR_SLICE_PAIRS = $(ECO_SLICE_RESULTS)/rob_slice.lef:$(CLEAR_VIEWS)/rob_slice.lef \
  $(ECO_SLICE_RESULTS)/6_final.gds:$(CLEAR_VIEWS)/6_final.gds \
  $(ECO_SLICE_RESULTS)/rob_slice.lef:$(VIEWS_CLEAR)/rob_slice/rob_slice.lef \
  $(ECO_SLICE_RESULTS)/6_final.gds:$(VIEWS_CLEAR)/rob_slice/rob_slice.gds \
  $(ECO_SLICE_RESULTS)/6_final.v:$(VIEWS_CLEAR)/rob_slice/rob_slice.v

check-clear-slices: ## the slice's LEF, GDS and netlist that 1.1 uses and hands off equal the kit-update slice's, byte for byte
	@status=0; for pair in $(CLEAR_SLICE_PAIRS); do \
	  released=$${pair%%:*}; used=$${pair#*:}; \
	  if cmp -s $$released $$used; then echo "same: $$used"; \
	  else echo "differs or missing: $$used against $$released"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "slices of 1.1: PASS"; else echo "slices of 1.1: FAIL"; exit 1; fi

check-hold-buffers-clear: ## hold buffers under 10% of the standard-cell area of the kit-update slice and 1.1's top
	@$(CLEAR_OWN) check-hold-buffers

check-channels-clear: ## plain channels between 1.1's slices no wider than 80 um
	@$(CLEAR_OWN) check-channels

check-passthrough-clear: ## two flops and only buffers from pt_in to pt_out in 1.1's netlist
	@$(CLEAR_OWN) check-passthrough

check-ir-sum-clear: ## static IR drop of the kit-update slice and 1.1's top added within 3% on each rail
	@$(CLEAR_OWN) check-ir-sum

scan-shift-top-clear: ## shift through the 21 chains of 1.1's top and its slices
	@$(CLEAR_OWN) scan-shift-slice
	@$(CLEAR_OWN) scan-shift-top

flat-timing-clear: ## 1.1's top and its slices timed flat at the raised capacitance, both modes, slow and fast
	@$(CLEAR_OWN) flat-timing

check-antenna-strict-clear: ## no antenna marker in 1.1's merged GDS by the strict copy of the kit's deck
	@$(CLEAR_OWN) check-antenna-strict ANTENNA_TOP_GDS=$(CLEAR_RESULTS)/6_final.gds

# Standalone constraints of 1.1's views against the sign-off runs
.PHONY: check-standalone-sdc-top-clear check-standalone-sdc-slice-clear
check-standalone-sdc-top-clear: ## 1.1's top constraints in plain sta give the port slacks of its sign-off run
	@$(MAKE) --no-print-directory check-standalone-sdc STANDALONE_LEVEL=rob_top STANDALONE_SIGNOFF=$(CLEAR_TOP_RUN)

check-standalone-sdc-slice-clear: ## 1.1's slice constraints in plain sta give the port slacks of the kit-update slice's sign-off run
	@$(MAKE) --no-print-directory check-standalone-sdc STANDALONE_LEVEL=rob_slice STANDALONE_SIGNOFF=$(ECO_SLICE_RUN)

# Every 1.1 check, in the summary loop of the frozen checks
CLEAR_OWNCHECK_TARGETS := xcheck-clear prove-clear prove-clear-fails clear-patch-fails check-clear-slices \
  check-clear-banned check-hold-buffers-clear check-channels-clear check-passthrough-clear check-ir-sum-clear \
  scan-shift-top-clear flat-timing-clear check-antenna-strict-clear check-standalone-sdc-top-clear \
  check-standalone-sdc-slice-clear check-standalone-sdc-fails

owncheck-clear: ## every own check of release 1.1, with a summary
	@$(MAKE) --no-print-directory owncheck OWNCHECK_DIR=$(CLEAR_OWNCHECK_DIR) OWNCHECK_TARGETS="$(CLEAR_OWNCHECK_TARGETS)"

# Extra DRC rules on the delivered GDS
# Sign-off leaves the kit's extra rules out of blocks this large, so they run once
# on each GDS that 1.1 delivers, from copies of the configurations that turn them
# on. Each copy is a variant of its configuration (NAME-extra), so that a pending
# row can name its items alone.
CLEAR_DRC_DIR := $(BUILD)/clear/drc
DRC_THREADS ?= 4

.PHONY: drc-extra-clear
drc-extra-clear: ## the kit's extra DRC rules on 1.1's slice and top GDS, a sign-off drc run each
	@mkdir -p $(CLEAR_DRC_DIR); status=0; \
	for config in rob_slice_eco rob_top_clear; do \
	  variant=$(CLEAR_DRC_DIR)/$$config-extra.toml; \
	  sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$$config.toml > $$variant; \
	  grep -q '^extra_rules = true$$' $$variant || { echo "$$config: no extra_rules line to turn on"; exit 1; }; \
	  signoff run $$variant --only drc -j $(DRC_THREADS) --out $(CLEAR_DRC_DIR)/$$config-extra \
	    > $(CLEAR_DRC_DIR)/$$config-extra.log 2>&1 || status=1; \
	  echo "$$config-extra: $$(tail -n 1 $(CLEAR_DRC_DIR)/$$config-extra.log)"; \
	done; exit $$status

# Stand-in for the extra rules' Metal4 area marker at u_slice0's pin
# The extra rules' run marks the Metal4 landing of one pin via of u_slice0, in a
# GDS that sign-off prepares and that lacks part of the via's Metal4 there
# (signoff/pending). This measures the same shape and its copies in the other
# three slices in the GDS that 1.1 delivers, against the kit's 0.144 um2.
METAL_AREA = $${PYTHON_EXE:-python3} scripts/check_metal_area.py --layer 50/0 --min-area 0.144
METAL_AREA_POINTS := --point 1428.96,550.2 --point 1830.40,550.2 --point 1428.96,1642.62 --point 1830.40,1642.62
METAL_AREA_CASE := --point 1.0,1.1

.PHONY: check-clear-metal-area check-clear-metal-area-fails
check-clear-metal-area: ## the Metal4 landing of u_slice0's pin via that the extra rules mark, and its copies, hold 0.144 um2 in 1.1's GDS
	@$(METAL_AREA) $(CLEAR_RESULTS)/6_final.gds $(METAL_AREA_POINTS)

check-clear-metal-area-fails: ## the metal area check rejects the 0.1359 um2 shape that the extra rules' deck read
	@mkdir -p $(OWNCHECK_DIR)/metal_area
	@$${PYTHON_EXE:-python3} tests/cases/metal_area_gds.py $(OWNCHECK_DIR)/metal_area
	@$(call expect_fail,$(METAL_AREA) $(OWNCHECK_DIR)/metal_area/small.gds $(METAL_AREA_CASE),metal_area_small)
	@grep -q '0.1359 um2 (minimum 0.144) FAIL' $(OWNCHECK_DIR)/metal_area_small.log
	@$(METAL_AREA) $(OWNCHECK_DIR)/metal_area/full.gds $(METAL_AREA_CASE) > $(OWNCHECK_DIR)/metal_area_full.log 2>&1 \
	  || { cat $(OWNCHECK_DIR)/metal_area_full.log; echo "metal_area_full: rejected a good input"; exit 1; }
	@echo "check-clear-metal-area-fails: the small shape rejected and the full one passed, PASS"
