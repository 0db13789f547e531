# Release 1.1: synthesis of the changed top for the ECO (gatesyn)
CLEAR_SYNTH := $(BUILD)/clear/synth

.PHONY: synth-clear

synth-clear: $(CLEAR_SYNTH)/rob_top.v ## synthesize 1.1's top with the updated kit's don't-use list, the source of the ECO's new logic

$(CLEAR_SYNTH)/rob_top.v: $(BUILD)/clear/src/patched tools/synth.tcl designs/rob_top_clear.json constraints/rob_top_clear.sdc constraints/rob_top_clear.flow.sdc | kit-update
	rm -rf $(@D)
	mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) SYNTH_DONT_USE_FILE=$(abspath $(KIT_UPDATE))/dont_use.txt \
	  gatesyn tools/synth.tcl rob_top $(@D) constraints/rob_top_clear.flow.sdc $(SYNTH_THREADS) rob_slice $(call design_files,rob_top_clear) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D)/cells.txt) | tee $(@D)/counts.txt
	grep -h -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# Counter clear ECO of the routed kit-update top, run by laypnr
# It starts from the released kit-update top and its slices, whose views 1.1 takes
# from build/clear/slice_views: the same LEF and GDS, and a model of each corner
# timed on that corner's parasitics.
CLEAR_WORK := $(BUILD)/clear/eco
CLEAR_RESULTS = $(abspath $(CLEAR_WORK))/results/ihp-sg13g2/rob_top/base
CLEAR_REPORTS = $(abspath $(CLEAR_WORK))/reports/ihp-sg13g2/rob_top/base
CLEAR_VIEWS := $(BUILD)/clear/slice_views
# The released kit-update top; tools/eco.mk names the same folder ECO_TOP_RESULTS
CLEAR_START = $(abspath $(BUILD))/rob_top/eco/results/ihp-sg13g2/rob_top/base
CLEAR_PATCH_DIR := $(BUILD)/clear/patch
CLEAR_PATCH := $(CLEAR_PATCH_DIR)/patch.tcl

CLEAR_MAKE = $(call flow_make,rob_top,$(CLEAR_WORK),$(ECO_THREADS)) \
  TOP_NETLIST=$(abspath $(CLEAR_SYNTH))/rob_top.v \
  TOP_SDC=$(abspath constraints/rob_top_clear.flow.sdc) \
  TOP_SLICE_LEF=$(abspath $(CLEAR_VIEWS))/rob_slice.lef \
  TOP_SLICE_SLOW_LIB=$(abspath $(CLEAR_VIEWS))/rob_slice_slow.lib \
  TOP_SLICE_FAST_LIB=$(abspath $(CLEAR_VIEWS))/rob_slice_fast.lib \
  TOP_SLICE_GDS=$(abspath $(CLEAR_VIEWS))/rob_slice_merge.gds \
  RCX_RULES=$(abspath $(KIT_UPDATE))/rcx_patterns.rules \
  ECO_START=$(CLEAR_START) \
  ECO_KIT=$(abspath $(KIT_UPDATE)) \
  ECO_EXCEPT=$(abspath $(CLEAR_WORK))/frozen_except.toml \
  START_CONSTRAINTS=$(abspath constraints/rob_top.flow.sdc) \
  CLEAR_CONSTRAINTS=$(abspath constraints/rob_top_clear.sdc) \
  CLEAR_PATCH=$(abspath $(CLEAR_PATCH))

.PHONY: clear-patch clear-eco clear-eco-gds clear-eco-spef

# The patch is computed from the released top's netlist and 1.1's synthesis. The new
# flag register joins chain 20 right after select[0], on the same clock leaf. The
# address port takes the register map's addresses in part of the patterns.
CLEAR_PATCH_ARGS = --old $(CLEAR_START)/6_final.v --new $(CLEAR_SYNTH)/rob_top.v \
  --liberty $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --liberty $(ECO_TOP_VIEWS)/rob_slice_typ.lib \
  --reference u_apb_regs.clear=u_apb_regs.select[0] \
  --word apb_paddr=0x000,0x004,0x008,0x00c,0x010,0x014,0x018,0x01c,0x020,0x024,0x011,0x016,0x41c \
  --tcl $(CLEAR_PATCH) --netlist $(CLEAR_PATCH_DIR)/rob_top.v --report $(CLEAR_PATCH_DIR)/report.txt

clear-patch: $(CLEAR_PATCH) ## the netlist patch of the counter clear, from the kit-update top's netlist and 1.1's synthesis

$(CLEAR_PATCH): eco/clear/netlist_patch.py scripts/netlist_reading.py $(CLEAR_SYNTH)/rob_top.v $(CLEAR_START)/6_final.v tools/clear.mk
	mkdir -p $(@D)
	python3 eco/clear/netlist_patch.py $(CLEAR_PATCH_ARGS) > $(@D)/patch.log 2>&1 || { tail -n 20 $(@D)/patch.log; exit 1; }
	cat $(@D)/report.txt

clear-eco: kit-update $(CLEAR_PATCH) $(addprefix $(CLEAR_VIEWS)/,rob_slice.lef rob_slice_slow.lib rob_slice_typ.lib rob_slice_fast.lib 6_final.gds) $(CLEAR_VIEWS)/rob_slice_merge.gds ## the counter clear patched into the routed kit-update top, placed, repaired and routed at the raised capacitance
	mkdir -p $(CLEAR_RESULTS)
	$(CLEAR_MAKE) run RUN_SCRIPT=$(abspath eco/clear/top_clear.tcl) RUN_LOG_NAME_STEM=6_eco > /dev/null
	$(CLEAR_MAKE) do-6_report > /dev/null
	cat $(CLEAR_REPORTS)/eco.rpt

clear-eco-gds: clear-eco ## GDS of the 1.1 top merged with the kit-update slice's
	$(CLEAR_MAKE) do-gds > /dev/null
	ls -l $(CLEAR_RESULTS)/6_final.gds

clear-eco-spef: clear-eco-gds ## parasitics of the 1.1 top at the slow, typical and fast corners
	$(CLEAR_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/spef_corners.tcl) RUN_LOG_NAME_STEM=7_spef_corners > /dev/null
	ls -l $(CLEAR_RESULTS)/rob_top_slow.spef $(CLEAR_RESULTS)/rob_top_typ.spef $(CLEAR_RESULTS)/rob_top_fast.spef

$(CLEAR_VIEWS)/rob_slice_merge.gds: $(CLEAR_VIEWS)/6_final.gds flow/scripts/top_slice_gds.py
	$${PYTHON_EXE:-python3} flow/scripts/top_slice_gds.py $< $@ $(TOP_KIT_GDS)

# A spoiled patch must fail its own verification
.PHONY: clear-patch-fails
clear-patch-fails: $(CLEAR_SYNTH)/rob_top.v ## the netlist patch refuses a patch with one new gate changed
	mkdir -p $(CLEAR_PATCH_DIR)/fault
	status=0; python3 eco/clear/netlist_patch.py $(subst $(CLEAR_PATCH_DIR)/,$(CLEAR_PATCH_DIR)/fault/,$(CLEAR_PATCH_ARGS)) \
	  --fault swap-first-gate > $(CLEAR_PATCH_DIR)/fault/patch.log 2>&1 || status=$$?; \
	tail -n 2 $(CLEAR_PATCH_DIR)/fault/patch.log; \
	if [ $$status -ne 1 ] || ! grep -q 'netlist patch: FAIL, verification' $(CLEAR_PATCH_DIR)/fault/patch.log; then \
	  echo "clear-patch-fails: the spoiled patch was not refused"; exit 1; fi
	@echo "clear-patch-fails: the spoiled patch was refused, PASS"

# Equivalence of 1.1, by eqcheck
# The reference is 1.1's RTL with the slices as black boxes and without the scan
# outputs, which the netlists lose too; scan_en is held at 0 by the job.
CLEAR_PROOF := $(BUILD)/clear/proof
CLEAR_PROVE_NETLIST ?= $(CLEAR_RESULTS)/6_final.v

.PHONY: prove-clear prove-clear-patch prove-clear-fails

$(CLEAR_PROOF)/reference.v: $(BUILD)/clear/src/patched designs/rob_top_clear.json
	mkdir -p $(@D)
	gatesyn ref --top rob_top $(SYNTH_LIBS) --blackbox rob_slice --remove-port scan_out --findings $(CLEAR_PROOF)/reference.findings \
	  -o $@ $(call design_files,rob_top_clear) > $(CLEAR_PROOF)/reference.log 2>&1 || { tail -n 20 $(CLEAR_PROOF)/reference.log; exit 1; }

# prove_clear NETLIST RUN
define prove_clear
	mkdir -p $(2)
	python3 tools/cut_port.py $(1) scan_out > $(2).v
	$(EQCHECK) rob_top $(2).v $(CLEAR_PROOF)/reference.v $(CLEAR_SYNTH)/stages $(2) clk pclk
endef

prove-clear: $(CLEAR_PROOF)/reference.v $(CLEAR_SYNTH)/rob_top.v ## prove the 1.1 top's routed netlist equal to 1.1's RTL
	$(call prove_clear,$(CLEAR_PROVE_NETLIST),$(CLEAR_PROOF)/routed)
	@echo "prove-clear: $(CLEAR_PROVE_NETLIST) equals 1.1's RTL, PASS"

prove-clear-patch: $(CLEAR_PROOF)/reference.v $(CLEAR_PATCH) ## prove the patched netlist equal to 1.1's RTL before it is placed
	$(call prove_clear,$(CLEAR_PATCH_DIR)/rob_top.v,$(CLEAR_PROOF)/patched)

# Only a found difference (exit 1) counts; an undecided proof fails this target too
prove-clear-fails: $(CLEAR_PROOF)/reference.v $(CLEAR_SYNTH)/rob_top.v ## the released kit-update top's netlist must be found different from 1.1's RTL
	status=0; $(call prove_clear,$(CLEAR_START)/6_final.v,$(CLEAR_PROOF)/released) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "prove-clear-fails: expected a difference (exit 1), got exit $$status"; exit 1; fi; \
	echo "prove-clear-fails: the released top differs from 1.1's RTL, as it must, PASS"

# Four-state check of 1.1's top after reset, run by poppy as xcheck-top
CLEAR_XCHECK_DIR := $(BUILD)/owncheck/clear/xcheck
.PHONY: xcheck-clear

$(CLEAR_XCHECK_DIR)/files.f: designs/rob_top_clear.json $(BUILD)/clear/src/patched
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/rob_top_clear.json"))["files"]))' > $@
	@for model in $(XCHECK_MODELS) tb/xcheck/rob_top_xcheck.sv; do echo $$model; done >> $@

xcheck-clear: $(CLEAR_XCHECK_DIR)/files.f ## no control output of 1.1's rob_top unknown after reset, in four states
	@$(XCHECK_SIM) -f $< > $(CLEAR_XCHECK_DIR)/run.log 2>&1; status=$$?; \
	grep -E '^FIGURE|unknown:' $(CLEAR_XCHECK_DIR)/run.log; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(CLEAR_XCHECK_DIR)/run.log; then echo "xcheck-clear: PASS"; \
	else tail -n 5 $(CLEAR_XCHECK_DIR)/run.log; echo "xcheck-clear: FAIL (exit $$status), log in $(CLEAR_XCHECK_DIR)/run.log"; exit 1; fi
