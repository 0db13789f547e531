# Release 1.1: the counter clear, as an ECO on the kit-update top
# The frozen RTL and bench stay as they are. 1.1's changes are patches in eco/clear/,
# applied to copies in build/clear/src, which designs/rob_top_clear.json names.
CLEAR_DIR := $(BUILD)/clear
CLEAR_SRC := $(CLEAR_DIR)/src
CLEAR_PATCHES := $(wildcard eco/clear/*.patch)

.PHONY: clear-sources

clear-sources: $(CLEAR_SRC)/patched ## 1.1's RTL and bench: the patches of eco/clear applied to copies of rtl/ and tb/
	@true

$(CLEAR_SRC)/patched: $(CLEAR_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(CLEAR_SRC)
	mkdir -p $(CLEAR_SRC)
	cp -r rtl tb $(CLEAR_SRC)/
	for patch in $(CLEAR_PATCHES); do patch -s -d $(CLEAR_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# 1.1's testbench, built from the bench files of designs/rob_top_clear.json and run as make sim runs 1.0's
CLEAR_SIM_DIR := $(CLEAR_DIR)/tb
CLEAR_BENCH_KEY = python3 -c 'import json, sys; print(" ".join(json.load(open("designs/rob_top_clear.json"))["bench"][sys.argv[1]]))'

.PHONY: sim-clear

sim-clear: BENCH_KEY = $(CLEAR_BENCH_KEY)
sim-clear: clear-sources ## Build 1.1's testbench and run every run of rob_top_clear (logs in build/clear/tb/runs)
	@mkdir -p $(CLEAR_SIM_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(CLEAR_SIM_DIR)/obj $(SIM_MODELS) $(shell $(CLEAR_BENCH_KEY) files) > $(CLEAR_SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(CLEAR_SIM_DIR)/build.log; exit 1; }
	$(call run_bench,$(CLEAR_SIM_DIR)/obj,$(CLEAR_SIM_DIR)/runs)

# Picture of 1.1's top for the documents, the counter clear's new cells highlighted
.PHONY: image-clear
image-clear: ## picture of the north half of 1.1's spine with the counter clear's new cells highlighted
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(CLEAR_RESULTS)/6_final.def \
	  TOP_SLICE_LEF=$(abspath $(CLEAR_VIEWS))/rob_slice.lef IMAGE_FILE=doc/images/rob_top_clear.png \
	  IMAGE_RESOLUTION=1.0 IMAGE_AREA="1420 1180 1840 2490" \
	  timeout 600 openroad -gui -no_init flow/scripts/clear_image.tcl -exit < /dev/null > $(CLEAR_RESULTS)/6_clear_image.log 2>&1
