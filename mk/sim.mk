# Testbench runs in Verilator, with the kit's SRAM models taken from the PDK at build time
SIM_DIR := $(BUILD)/tb
SIM_THREADS ?= 2
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
               $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_MODELS := $(SRAM_MODELS) tb/sg13g2_slgcp_1.sv
BENCH_KEY = python3 -c 'import json, sys; print(" ".join(json.load(open("designs/rob_top.json"))["bench"][sys.argv[1]]))'
SIM_FILES = $(shell $(BENCH_KEY) files)
SIM_PERIOD_NS ?= 8.47
VERILATOR_FLAGS := --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-assign unique --x-initial unique --top-module rob_tb -j $(SIM_THREADS)

.PHONY: sim sim-build sim-commands32

sim-build: ## Build the testbench with the default COMMANDS
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_DIR)/obj $(SIM_MODELS) $(SIM_FILES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# One log per run; a run passes only when its last line is BENCH PASS
define run_bench
	@mkdir -p $(2); failed=0; \
	$(BENCH_KEY) plusargs | tr ' ' '\n' | grep -v '^$$' | sed 's/^+test=//' | while read -r name; do \
	  start=$$(date +%s.%N); \
	  $(1)/Vrob_tb +test=$$name +verilator+rand+reset+2 +verilator+quiet +period_ns=$(SIM_PERIOD_NS) > $(2)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(2)/$$name.log | tail -1); \
	  printf '%-14s %6.1f s  %s\n' $$name $$(echo "$$end - $$start" | bc) "$$verdict"; \
	done | tee $(2)/summary.txt; \
	! grep -qv 'BENCH PASS$$' $(2)/summary.txt
endef

sim: ## Run every testbench run (logs in build/tb/runs)
	@mkdir -p $(SIM_DIR)
	$(MAKE) --no-print-directory sim-build
	$(call run_bench,$(SIM_DIR)/obj,$(SIM_DIR)/runs)

sim-commands32: ## Run the testbench with COMMANDS = 32
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) +define+ROB_COMMANDS=32 --Mdir $(SIM_DIR)/obj32 $(SIM_MODELS) $(SIM_FILES) > $(SIM_DIR)/build32.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build32.log; exit 1; }
	$(call run_bench,$(SIM_DIR)/obj32,$(SIM_DIR)/runs32)
