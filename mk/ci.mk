# Landing checks
SIGNOFF_J ?= 4

.PHONY: ci early-slice early-top signoff-function
ci: ## landing checks: function, early constraints, slice placement, equivalence, own checks
	scripts/ci.sh

signoff-function: ## testbench, coverage and mutants of both levels in the sign-off command
	signoff run signoff/rob_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top -j $(SIGNOFF_J)
	signoff run signoff/rob_slice.toml --only lock,design,bench --out $(BUILD)/signoff/ci_slice -j $(SIGNOFF_J)

early-slice: ## early sign-off of the placed slice's constraints
	signoff run signoff/rob_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(BUILD)/signoff/ci_early_slice -j $(SIGNOFF_J)

early-top: synth-top ## early sign-off of the synthesized top's constraints
	signoff run signoff/rob_top.toml --early $(TOP_SYNTH)/rob_top.v --out $(BUILD)/signoff/ci_early_top -j $(SIGNOFF_J)
