# Synthesis (gatesyn) and equivalence (eqcheck) of both levels
BUILD ?= build
SYNTH_THREADS ?= 4
EQCHECK_WALL ?= 3600

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Cells of gatesyn's flat usage report, buffers and ties apart
count_cells = awk '$$1 ~ /^[0-9]+$$/ && $$2 ~ /^[0-9.]+$$/ && NF == 3 && $$3 != "cells" { total += $$1; if ($$3 ~ /_buf_/) buffers += $$1; else if ($$3 ~ /_tie/) ties += $$1; else if ($$3 ~ /^sg13g2_/) logic += $$1; else boxes += $$1 } END { printf "logic %d buffers %d ties %d macros %d total %d\n", logic, buffers, ties, boxes, total }' $(1)

SLICE_SYNTH := $(BUILD)/rob_slice/synth
TOP_SYNTH := $(BUILD)/rob_top/synth

.PHONY: synth-slice synth-top eqcheck-slice eqcheck-top

synth-slice: $(SLICE_SYNTH)/rob_slice.v ## synthesize rob_slice

synth-top: $(TOP_SYNTH)/rob_top.v ## synthesize rob_top's own logic, slices as black boxes

$(SLICE_SYNTH)/rob_slice.v: tools/synth.tcl designs/rob_slice.json constraints/rob_slice.sdc $(call design_files,rob_slice)
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl rob_slice $(@D) constraints/rob_slice.sdc $(SYNTH_THREADS) "" $(call design_files,rob_slice) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D)/cells.txt) | tee $(@D)/counts.txt
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log

$(TOP_SYNTH)/rob_top.v: tools/synth.tcl designs/rob_top.json constraints/rob_top.sdc constraints/rob_top.flow.sdc $(call design_files,rob_top)
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl rob_top $(@D) constraints/rob_top.flow.sdc $(SYNTH_THREADS) rob_slice $(call design_files,rob_top) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D)/cells.txt) | tee $(@D)/counts.txt
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log

eqcheck-slice: $(SLICE_SYNTH)/rob_slice.v ## prove the slice's netlist equal to its RTL
	EQCHECK_WALL=$(EQCHECK_WALL) EQCHECK_THREADS=$(SYNTH_THREADS) tools/eqcheck.sh rob_slice $(SLICE_SYNTH) $(BUILD)/rob_slice/eqcheck clk

eqcheck-top: $(TOP_SYNTH)/rob_top.v ## prove the top's own netlist equal to its RTL
	EQCHECK_WALL=$(EQCHECK_WALL) EQCHECK_THREADS=$(SYNTH_THREADS) tools/eqcheck.sh rob_top $(TOP_SYNTH) $(BUILD)/rob_top/eqcheck clk pclk
