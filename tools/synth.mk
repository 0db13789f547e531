# Synthesis (gatesyn) and equivalence (eqcheck) of both levels
SYNTH_THREADS ?= 4
EQCHECK_WALL ?= 3600

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

SLICE_SYNTH := $(BUILD)/rob_slice/synth
TOP_SYNTH := $(BUILD)/rob_top/synth

.PHONY: synth-slice synth-top eqcheck-slice eqcheck-top

synth-slice: $(SLICE_SYNTH)/rob_slice.v ## synthesize rob_slice

synth-top: $(TOP_SYNTH)/rob_top.v ## synthesize rob_top's own logic, slices as black boxes

$(SLICE_SYNTH)/rob_slice.v: tools/synth.tcl designs/rob_slice.json constraints/rob_slice.sdc $(call design_files,rob_slice)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl rob_slice $(@D) constraints/rob_slice.sdc $(SYNTH_THREADS) "" $(call design_files,rob_slice) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log

$(TOP_SYNTH)/rob_top.v: tools/synth.tcl designs/rob_top.json constraints/rob_top.sdc constraints/rob_top.flow.sdc $(call design_files,rob_top)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl rob_top $(@D) constraints/rob_top.flow.sdc $(SYNTH_THREADS) rob_slice $(call design_files,rob_top) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log
