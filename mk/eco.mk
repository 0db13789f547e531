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
