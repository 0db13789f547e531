# Four-state check of the top's control outputs after reset, run by poppy
XCHECK_DIR := $(BUILD)/owncheck/xcheck
XCHECK_SRAM := $${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_MODELS := $(XCHECK_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(XCHECK_SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                 $(XCHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 tb/sg13g2_slgcp_1.sv
XCHECK_SIM = poppy sim -DFUNCTIONAL --timescale 1ns/1ps --top rob_top_xcheck --seed 1 \
  --threads $(OWNCHECK_THREADS) --build-threads $(OWNCHECK_THREADS)
OWNCHECK_THREADS ?= 3

.PHONY: xcheck-top xcheck-top-fails

$(XCHECK_DIR)/files.f: designs/rob_top.json
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/rob_top.json"))["files"]))' > $@
	@for model in $(XCHECK_MODELS) tb/xcheck/rob_top_xcheck.sv; do echo $$model; done >> $@

xcheck-top: $(XCHECK_DIR)/files.f ## no control output of rob_top unknown after reset, in four states
	@$(XCHECK_SIM) -f $< > $(XCHECK_DIR)/run.log 2>&1; status=$$?; \
	grep -E '^FIGURE|unknown:' $(XCHECK_DIR)/run.log; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.log; then echo "xcheck-top: PASS"; \
	else tail -n 5 $(XCHECK_DIR)/run.log; echo "xcheck-top: FAIL (exit $$status), log in $(XCHECK_DIR)/run.log"; exit 1; fi

# The completion count loses its reset, so cpl_valid stays unknown.
xcheck-top-fails: $(XCHECK_DIR)/files.f ## the four-state check rejects an RTL copy with one reset removed
	@python3 tests/cases/drop_reset.py rtl/rob_completion_fifo.sv count $(XCHECK_DIR)/rob_completion_fifo.sv
	@sed 's|^rtl/rob_completion_fifo.sv$$|$(XCHECK_DIR)/rob_completion_fifo.sv|' $< > $(XCHECK_DIR)/bad.f
	@grep -q '^$(XCHECK_DIR)/rob_completion_fifo.sv$$' $(XCHECK_DIR)/bad.f
	@if $(XCHECK_SIM) -f $(XCHECK_DIR)/bad.f > $(XCHECK_DIR)/bad.log 2>&1; then \
	  echo "xcheck-top: passed an RTL copy without the completion count's reset"; exit 1; fi
	@grep -E '^FIGURE' $(XCHECK_DIR)/bad.log
	@grep -q 'XCHECK FAIL' $(XCHECK_DIR)/bad.log && echo "xcheck-top-fails: rejected as it should be"

# Legal placement of the routed top by the router's own checker, where the
# sign-off check's timer stops on the top's cut rows
.PHONY: check-legal-top
check-legal-top: ## the routed top's cells legally placed, by the router's checker
	CHECK_DB=$(BUILD)/rob_top/flow/results/ihp-sg13g2/rob_top/base/6_final.odb laypnr -exit -no_init -threads 2 scripts/check_legal.tcl

.PHONY: check-legal-fails
check-legal-fails: ## the legal-placement check rejects the routed slice with one cell moved onto another
	mkdir -p $(BUILD)/owncheck
	GOOD_DB=$(BUILD)/rob_slice/flow/results/ihp-sg13g2/rob_slice/base/6_final.odb BAD_DB=$(BUILD)/owncheck/overlap_cell.odb \
	  laypnr -exit -no_init -threads 2 tests/cases/overlap_cell.tcl > $(BUILD)/owncheck/overlap_cell.log 2>&1
	if CHECK_DB=$(BUILD)/owncheck/overlap_cell.odb laypnr -exit -no_init -threads 2 scripts/check_legal.tcl > $(BUILD)/owncheck/check_legal_bad.log 2>&1; then \
	  echo "check-legal: passed a bad input"; exit 1; else echo "check-legal: rejected the overlapping cell as it must"; fi
