# Synthesis (gatesyn) and equivalence (eqcheck) of both levels
BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SYNTH_THREADS ?= 4
EQCHECK_WALL ?= 3600

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Cells of gatesyn's flat usage report, buffers and ties apart
count_cells = awk '$$1 ~ /^[0-9]+$$/ && $$2 ~ /^[0-9.]+$$/ && NF == 3 && $$3 != "cells" { total += $$1; if ($$3 ~ /_buf_/) buffers += $$1; else if ($$3 ~ /_tie/) ties += $$1; else if ($$3 ~ /^sg13g2_/) logic += $$1; else boxes += $$1 } END { printf "logic %d buffers %d ties %d macros %d total %d\n", logic, buffers, ties, boxes, total }' $(1)

EQCHECK = PDK_ROOT=$(PDK_ROOT) EQCHECK_WALL=$(EQCHECK_WALL) EQCHECK_THREADS=$(SYNTH_THREADS) tools/eqcheck.sh
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := --lib $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  --lib $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib

SLICE_SYNTH := $(BUILD)/rob_slice/synth
TOP_SYNTH := $(BUILD)/rob_top/synth

.PHONY: synth-slice synth-top prove-slice prove-top prove-slice-placed prove-slice-placed-fails

synth-slice: $(SLICE_SYNTH)/rob_slice.v ## synthesize rob_slice

synth-top: $(TOP_SYNTH)/rob_top.v ## synthesize rob_top's own logic, slices as black boxes

$(SLICE_SYNTH)/rob_slice.v: tools/synth.tcl designs/rob_slice.json constraints/rob_slice.sdc $(call design_files,rob_slice)
	rm -rf $(@D)
	mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) gatesyn tools/synth.tcl rob_slice $(@D) constraints/rob_slice.sdc $(SYNTH_THREADS) "" $(call design_files,rob_slice) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D)/cells.txt) | tee $(@D)/counts.txt
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log

$(TOP_SYNTH)/rob_top.v: tools/synth.tcl designs/rob_top.json constraints/rob_top.sdc constraints/rob_top.flow.sdc $(call design_files,rob_top)
	rm -rf $(@D)
	mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) gatesyn tools/synth.tcl rob_top $(@D) constraints/rob_top.flow.sdc $(SYNTH_THREADS) rob_slice $(call design_files,rob_top) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D)/cells.txt) | tee $(@D)/counts.txt
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log

prove-slice: $(SLICE_SYNTH)/rob_slice.v ## prove the slice's netlist equal to its RTL
	$(EQCHECK) rob_slice $< $(SLICE_SYNTH)/reference.v $(SLICE_SYNTH)/stages $(BUILD)/rob_slice/eqcheck clk

prove-top: $(TOP_SYNTH)/rob_top.v ## prove the top's own netlist equal to its RTL
	$(EQCHECK) rob_top $< $(TOP_SYNTH)/reference.v $(TOP_SYNTH)/stages $(BUILD)/rob_top/eqcheck clk pclk

# Placed slice, scan stitched
# The scan outputs are taken off both sides, and scan_en is held at 0 by the job.
SLICE_PLACED_DEF ?= $(BUILD)/rob_slice/flow/results/ihp-sg13g2/rob_slice/base/3_place.def
SLICE_PLACED := $(BUILD)/rob_slice/placed_netlist

# The netlist and reference are written anew on each call, since SLICE_PLACED_DEF
# may name another layout whose file is older than the last netlist.
define slice_placed_netlist
	rm -rf $(SLICE_PLACED)
	mkdir -p $(SLICE_PLACED)
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) DEF=$(SLICE_PLACED_DEF) NETLIST=$(SLICE_PLACED)/placed.v openroad -no_init -exit scripts/def_netlist.tcl > $(SLICE_PLACED)/netlist.log 2>&1 || { tail -n 20 $(SLICE_PLACED)/netlist.log; exit 1; }
	python3 tools/cut_port.py $(SLICE_PLACED)/placed.v scan_out > $(SLICE_PLACED)/rob_slice.v
	gatesyn ref --top rob_slice $(SYNTH_LIBS) --remove-port scan_out --findings $(SLICE_PLACED)/reference.findings -o $(SLICE_PLACED)/reference.v $(call design_files,rob_slice) > $(SLICE_PLACED)/reference.log 2>&1 || { tail -n 20 $(SLICE_PLACED)/reference.log; exit 1; }
endef

# The placed proofs take seconds, and CI's time is short, so they get 5 minutes at most.
prove-slice-placed prove-slice-placed-fails: EQCHECK_WALL = 300

prove-slice-placed: $(SLICE_SYNTH)/rob_slice.v $(SLICE_PLACED_DEF) ## prove the placed slice with its scan chains equal to its RTL
	$(slice_placed_netlist)
	$(EQCHECK) rob_slice $(SLICE_PLACED)/rob_slice.v $(SLICE_PLACED)/reference.v $(SLICE_SYNTH)/stages $(BUILD)/rob_slice/eqcheck_placed clk

# One NAND2 before a flop becomes a NOR2. Only a found difference (exit 1) counts,
# because an undecided run shows nothing about the check.
prove-slice-placed-fails: $(SLICE_SYNTH)/rob_slice.v $(SLICE_PLACED_DEF) ## the placed proof finds one changed gate
	$(slice_placed_netlist)
	python3 tests/cases/change_gate.py $(SLICE_PLACED)/rob_slice.v $(SLICE_PLACED)/changed.v
	status=0; $(EQCHECK) rob_slice $(SLICE_PLACED)/changed.v $(SLICE_PLACED)/reference.v $(SLICE_SYNTH)/stages $(SLICE_PLACED)/changed_proof clk || status=$$?; \
	if [ $$status -eq 1 ]; then echo "prove-slice-placed-fails: the changed gate was found, as it must be"; \
	elif [ $$status -eq 0 ]; then echo "prove-slice-placed-fails: the proof passed a netlist with a changed gate"; exit 1; \
	else echo "prove-slice-placed-fails: no decision on the changed gate (exit $$status)"; exit 1; fi
