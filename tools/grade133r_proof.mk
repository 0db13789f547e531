# Release 1.3: equivalence (eqcheck) of 1.3's slice netlist with 1.2's RTL
R13_PROOF := $(R13_DIR)/proof
R13_PROOF_THREADS ?= 4
R13_PROOF_WALL ?= 300
R13_PROOF_EQCHECK = PDK_ROOT=$(PDK_ROOT) EQCHECK_WALL=$(R13_PROOF_WALL) EQCHECK_THREADS=$(R13_PROOF_THREADS) tools/eqcheck.sh

.PHONY: prove-rtl-133r prove-rtl-133r-fails

# Reference from 1.2's RTL
# scan_out stays on both sides, because the chains are stitched only at placement
# and the RTL and the synthesized netlist both tie it to zero.
$(R13_PROOF)/reference.v: $(GRADE_SRC)/patched designs/rob_slice_133.json
	mkdir -p $(@D)
	gatesyn ref --top rob_slice $(SYNTH_LIBS) --findings $(@D)/reference.findings -o $@ \
	  $(call design_files,rob_slice_133) > $(@D)/reference.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/reference.log; exit 1; }

# The golden holds the padded groups' registers, which the netlist lacks. Mode
# replace with free registers lets the golden power up in whatever state serves,
# and from zero those registers stay zero. The stages are 1.3's and relate the
# netlist to 1.3's RTL, but eqcheck takes them as search hints only.
prove-rtl-133r: $(R13_SLICE_SYNTH)/rob_slice.v $(R13_PROOF)/reference.v $(GRADE_SRC)/patched ## prove 1.3's synthesized slice equal to 1.2's RTL
	$(R13_PROOF_EQCHECK) rob_slice $(R13_SLICE_SYNTH)/rob_slice.v $(R13_PROOF)/reference.v $(R13_SLICE_SYNTH)/stages $(R13_PROOF)/netlist clk
	@echo "prove-rtl-133r: $(R13_SLICE_SYNTH)/rob_slice.v equals 1.2's RTL, PASS"

# Bad inputs
# Group 4 of the wrong RTL copies the requests of group 0, so a padded group takes
# part in the choice, as the patch must never let it.
R13_PROOF_WRONG := $(R13_PROOF)/wrong_rtl

$(R13_PROOF_WRONG)/reference.v: $(GRADE_SRC)/patched designs/rob_slice_133.json
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(GRADE_SRC)/rtl $(@D)/
	sed -i 's/^\(    request_padded\[ROWS-1:0\] = request;\)$$/\1\n    request_padded[ROWS +: GROUP_ROWS] = request[GROUP_ROWS-1:0];/' $(@D)/rtl/rob_row_select.sv
	grep -q 'request_padded\[ROWS +: GROUP_ROWS\]' $(@D)/rtl/rob_row_select.sv || { echo "$@: rob_row_select.sv no longer takes the fault"; exit 1; }
	gatesyn ref --top rob_slice $(SYNTH_LIBS) --findings $(@D)/reference.findings -o $@ \
	  $(addprefix $(@D)/rtl/,$(notdir $(call design_files,rob_slice_133))) > $(@D)/reference.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/reference.log; exit 1; }

# r13_proof_differs CASE NETLIST REFERENCE
# Only a found difference (exit 1) counts, because an undecided run shows nothing
# about the check.
define r13_proof_differs
	status=0; $(R13_PROOF_EQCHECK) rob_slice $(2) $(3) $(R13_SLICE_SYNTH)/stages $(R13_PROOF)/$(1) clk || status=$$?; \
	if [ $$status -eq 1 ]; then echo "prove-rtl-133r-fails: $(1) found different, as it must be"; \
	elif [ $$status -eq 0 ]; then echo "prove-rtl-133r-fails: $(1) passed as equal"; exit 1; \
	else echo "prove-rtl-133r-fails: no decision on $(1) (exit $$status)"; exit 1; fi
endef

prove-rtl-133r-fails: $(R13_SLICE_SYNTH)/rob_slice.v $(R13_PROOF)/reference.v $(R13_PROOF_WRONG)/reference.v $(GRADE_SRC)/patched ## the 1.3 proof finds a changed gate and a wrong RTL
	python3 tests/cases/change_gate.py $(R13_SLICE_SYNTH)/rob_slice.v $(R13_PROOF)/changed_gate.v
	$(call r13_proof_differs,changed_gate,$(R13_PROOF)/changed_gate.v,$(R13_PROOF)/reference.v)
	$(call r13_proof_differs,wrong_rtl_proof,$(R13_SLICE_SYNTH)/rob_slice.v,$(R13_PROOF_WRONG)/reference.v)
	@echo "prove-rtl-133r-fails: PASS"
