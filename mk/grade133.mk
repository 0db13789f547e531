# Release 1.2: the 133 MHz speed grade, a new implementation of both levels
# Its RTL and bench are 1.1's: the patches of eco/clear applied to copies of rtl/
# and tb/, with 1.2's own RTL changes (grade133/*.patch) on top.
GRADE_PATCHES := $(wildcard eco/clear/*.patch) $(wildcard grade133/*.patch)

.PHONY: grade-sources

grade-sources: $(GRADE_SRC)/patched ## 1.2's RTL and bench: 1.1's patches and 1.2's applied to copies of rtl/ and tb/
	@true

$(GRADE_SRC)/patched: $(GRADE_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Updated kit as a platform
# The stock platform is mirrored by links, with the updated kit's layer RC, flow
# extraction rules, cell LEF and Liberty in place of the installed ones, so that
# every stage from the floorplan on estimates and extracts at the raised
# capacitance and no stage can pick a banned cell.
GRADE_STOCK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GRADE_KIT_FILES := setRC.tcl rcx_patterns.rules lef/sg13g2_stdcell.lef \
  lib/sg13g2_stdcell_slow_1p08V_125C.lib lib/sg13g2_stdcell_typ_1p20V_25C.lib lib/sg13g2_stdcell_fast_1p32V_m40C.lib

.PHONY: grade-platform

grade-platform: $(GRADE_PLATFORM)/kit_files ## the updated kit as a copy of the stock platform, for 1.2's layout

$(GRADE_PLATFORM)/kit_files: eco/kit_update.py
	python3 eco/kit_update.py --out $(KIT_UPDATE) > /dev/null
	rm -rf $(GRADE_PLATFORM)
	mkdir -p $(dir $(GRADE_PLATFORM))
	cp -rs $(GRADE_STOCK_PLATFORM) $(abspath $(GRADE_PLATFORM))
	for file in $(GRADE_KIT_FILES); do \
	  test -L $(GRADE_PLATFORM)/$$file || { echo "grade-platform: the stock platform has no $$file"; exit 1; }; \
	  rm $(GRADE_PLATFORM)/$$file; \
	  cp $(KIT_UPDATE)/$$(basename $$file) $(GRADE_PLATFORM)/$$file || exit 1; \
	done
	if grep -l -E 'sg13g2_(mux4_1|buf_1|inv_1|dlygate4sd1_1|dlygate4sd2_1)\b' $(GRADE_PLATFORM)/lef/sg13g2_stdcell.lef $(GRADE_PLATFORM)/lib/sg13g2_stdcell_*_1p*V_*C.lib \
	  | grep -v -E '1p(35|50|65)V'; then echo "grade-platform: a banned cell is left in the views above"; exit 1; fi
	printf '%s\n' $(GRADE_KIT_FILES) > $@

# Frozen start of the 1.2 top
# The released 1.1 top cut down to its outline, rows, pins and slice instances,
# which is all that 1.2 keeps of it. It is committed, so that 1.2 builds without
# the 1.0 and 1.1 layouts; this target writes it again from a 1.1 build.
.PHONY: released-pins-133
released-pins-133: ## write flow/rob_top_133/released_pins.def again from the routed 1.1 top
	python3 scripts/released_pins.py $(CLEAR_RESULTS)/6_final.def -o flow/rob_top_133/released_pins.def \
	  --macro rob_slice --source "the routed top of release 1.1 (commit 59f1625)"
