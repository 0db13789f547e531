# Kit update and the ECO's own checks
# The ECO stages themselves and their folders are in tools/eco.mk.
.PHONY: kit-update kit-update-fails check-eco-banned check-eco-banned-fails check-eco-lef check-eco-lef-fails

# Kit update
kit-update: ## the kit's late release applied to copies of its rules, layer RC, LEF and Liberty
	python3 eco/kit_update.py --out $(KIT_UPDATE)

# Each damaged input must stop the update with its own message.
kit-update-fails: ## the kit update must refuse rules without Metal4 and a Liberty without a banned cell
	python3 tests/cases/kit_bad_inputs.py $(KIT_UPDATE)/bad
	! python3 eco/kit_update.py --rules $(KIT_UPDATE)/bad/no_metal4.rules --out $(KIT_UPDATE)/bad/rules \
	  > $(KIT_UPDATE)/bad/rules.log 2>&1
	grep "no capacitance table for Metal4" $(KIT_UPDATE)/bad/rules.log
	! python3 eco/kit_update.py --lib $(KIT_UPDATE)/bad/no_dlygate4sd2_1.lib --out $(KIT_UPDATE)/bad/lib \
	  > $(KIT_UPDATE)/bad/lib.log 2>&1
	grep "no cell sg13g2_dlygate4sd2_1" $(KIT_UPDATE)/bad/lib.log

# No banned cell in the ECO's netlists; the frozen slice must fail the same count.
ECO_BANNED = python3 eco/check_banned.py --dont-use $(KIT_UPDATE)/dont_use.txt

# The hand-off views are collected first, so that their netlists are the ECO's.
check-eco-banned: kit-update views-eco ## no instance of a banned cell in any netlist or DEF that the ECO delivers
	$(ECO_BANNED) $(ECO_SLICE_RESULTS)/6_final.v $(ECO_SLICE_RESULTS)/6_final.def \
	  $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_RESULTS)/6_final.def \
	  $(VIEWS_ECO)/rob_slice/rob_slice.v $(VIEWS_ECO)/rob_top/rob_top.v

check-eco-banned-fails: kit-update ## the banned-cell count must reject the frozen slice
	! $(ECO_BANNED) $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.def > $(KIT_UPDATE)/banned_frozen.log
	grep "sg13g2_buf_1 [1-9]" $(KIT_UPDATE)/banned_frozen.log

# ECO slice abstract
# The routed top keeps its wires to the slices' pins, so the ECO slice's LEF
# must have the frozen slice's outline and the same pins in the same places.
ECO_LEF_CHECK = python3 eco/compare_lef.py --macro rob_slice $(TOP_SLICE_LEF)

check-eco-lef: $(ECO_SLICE_RESULTS)/rob_slice.lef ## the ECO slice's outline and pins equal those of the slice that the frozen top was built with
	$(ECO_LEF_CHECK) $(ECO_SLICE_RESULTS)/rob_slice.lef

check-eco-lef-fails: ## the LEF comparison must reject the ECO slice's LEF with one pin moved a track
	python3 tests/cases/moved_pin_lef.py $(ECO_SLICE_RESULTS)/rob_slice.lef $(ECO_TOP_WORK)/bad/rob_slice.lef "cmd_index[0]" 0.42
	! $(ECO_LEF_CHECK) $(ECO_TOP_WORK)/bad/rob_slice.lef > $(ECO_TOP_WORK)/bad/compare.log
	grep "pin cmd_index\[0\] shapes" $(ECO_TOP_WORK)/bad/compare.log

# Mux4 split
# Neither netlist of the design holds a mux4, so split_mux4 runs here on three
# mux4 of a small netlist, and the netlists before and after the split are
# simulated side by side over every input combination.
MUX4_SPLIT_DIR := $(BUILD)/eco_test/mux4_split
MUX4_SPLIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
MUX4_SPLIT_MODELS := $${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: check-mux4-split check-mux4-split-fails

# mux4_split FOLDER FAULT: the split, then the simulation, whose exit status is
# kept in FOLDER/sim.status
define mux4_split
	@mkdir -p $(MUX4_SPLIT_DIR)/$(1)
	@SPLIT_TECH_LEF=$(MUX4_SPLIT_PLATFORM)/lef/sg13g2_tech.lef SPLIT_CELL_LEF=$(MUX4_SPLIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	  SPLIT_LIBERTY=$(MUX4_SPLIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib SPLIT_NETLIST=tests/cases/mux4_split.v \
	  SPLIT_OUT=$(MUX4_SPLIT_DIR)/$(1) SPLIT_FAULT=$(2) \
	  $(MUX4_SPLIT_ROUTER) tests/cases/mux4_split.tcl > $(MUX4_SPLIT_DIR)/$(1)/split.log 2>&1; status=$$?; \
	grep '^mux4 split' $(MUX4_SPLIT_DIR)/$(1)/split.log; \
	if [ $$status -ne 0 ]; then tail -n 5 $(MUX4_SPLIT_DIR)/$(1)/split.log; \
	  echo "mux4 split: FAIL, the split did not run (exit $$status), log in $(MUX4_SPLIT_DIR)/$(1)/split.log"; exit 1; fi
	@$(MUX4_SPLIT_SIM) $(MUX4_SPLIT_MODELS)/sg13g2_udp.v $(MUX4_SPLIT_MODELS)/sg13g2_stdcell.v \
	  $(MUX4_SPLIT_DIR)/$(1)/before.v $(MUX4_SPLIT_DIR)/$(1)/after.v tests/cases/mux4_split_tb.sv \
	  > $(MUX4_SPLIT_DIR)/$(1)/sim.log 2>&1; echo $$? > $(MUX4_SPLIT_DIR)/$(1)/sim.status; \
	grep -E '^(u_|mismatch|MUX4)' $(MUX4_SPLIT_DIR)/$(1)/sim.log; true
endef

check-mux4-split: ## split_mux4 of the ECO on three mux4 keeps their places and their function over every input combination
	$(call mux4_split,good,)
	@if [ "$$(cat $(MUX4_SPLIT_DIR)/good/sim.status)" = 0 ] && grep -q '^MUX4 SPLIT PASS' $(MUX4_SPLIT_DIR)/good/sim.log; then \
	  echo "check-mux4-split: PASS"; \
	else tail -n 5 $(MUX4_SPLIT_DIR)/good/sim.log; echo "check-mux4-split: FAIL, logs in $(MUX4_SPLIT_DIR)/good"; exit 1; fi

# The copy of split_mux4 with S0 and S1 traded is made in the split script, which
# stops if the procedure's text no longer matches.
check-mux4-split-fails: ## the mux4 split check rejects a split with S0 and S1 traded
	$(call mux4_split,swapped_selects,swap_selects)
	@if [ "$$(cat $(MUX4_SPLIT_DIR)/swapped_selects/sim.status)" = 0 ]; then \
	  echo "check-mux4-split: passed a split with S0 and S1 traded"; exit 1; fi
	@grep -q '^mismatch' $(MUX4_SPLIT_DIR)/swapped_selects/sim.log && grep -q 'MUX4 SPLIT FAIL' $(MUX4_SPLIT_DIR)/swapped_selects/sim.log \
	  && echo "check-mux4-split-fails: rejected as it should be"
