# Release 1.5: releases 1.0 to 1.4 stay as released
# 1.5 starts at commit 911ebc9. Two checks hold the earlier releases to it: the
# files that they build from, and the commands that make plans for their targets.
R15_RELEASE_COMMIT := 911ebc9
R15_RELEASE_DIR = $(BUILD)/r15/release_checks

# Inputs of 1.0 to 1.4
# Every file of commit 911ebc9 but the documents, run records and CI, the files
# under tools/ in a list of their own there.
R15_RELEASE_INPUTS := tests/cases/release_inputs_15.sha256 tools/release_inputs_15.sha256
R15_INPUTS_TITLE := \# Written by make release-inputs-15 (scripts/check_release_inputs.py --write $(R15_RELEASE_COMMIT)): inputs of releases 1.0 to 1.4

.PHONY: release-inputs-15 check-release-inputs-15 check-release-inputs-15-fails

release-inputs-15: ## write the lists of the files that 1.0 to 1.4 build from again from commit 911ebc9
	python3 scripts/check_release_inputs.py $(R15_RELEASE_INPUTS) --write $(R15_RELEASE_COMMIT) --part tools/=tools/release_inputs_15.sha256
	sed -i '1s|.*|$(R15_INPUTS_TITLE)|' $(R15_RELEASE_INPUTS)

# The script's verdict line names the start of 1.2, the commit of its own lists.
R15_INPUTS_VERDICT = sed 's/as at the start of 1\.2,/as at commit $(R15_RELEASE_COMMIT), the start of 1.5,/'

check-release-inputs-15: ## the files that 1.0 to 1.4 build from equal their content at the start of 1.5
	@set -o pipefail; python3 scripts/check_release_inputs.py $(R15_RELEASE_INPUTS) | $(R15_INPUTS_VERDICT)

# A copy of the listed files with one byte added to a layout setting of 1.4 alone
# must fail on that file and no other.
R15_INPUTS_BAD = $(R15_RELEASE_DIR)/inputs_bad
R15_INPUTS_CHANGED := flow/rob_top_14/config.mk

check-release-inputs-15-fails: ## the check of 1.4's inputs rejects a copy of them with one byte added to a 1.4 layout setting
	@rm -rf $(R15_INPUTS_BAD)
	@mkdir -p $(R15_INPUTS_BAD)/tree
	@awk '!/^#/ { print $$2 }' $(R15_RELEASE_INPUTS) | tar -cf - -T - | tar -xf - -C $(R15_INPUTS_BAD)/tree
	@echo '#' >> $(R15_INPUTS_BAD)/tree/$(R15_INPUTS_CHANGED)
	@if python3 scripts/check_release_inputs.py $(R15_RELEASE_INPUTS) --root $(R15_INPUTS_BAD)/tree > $(R15_INPUTS_BAD)/check.log 2>&1; \
	then cat $(R15_INPUTS_BAD)/check.log; echo "release inputs: passed a copy with $(R15_INPUTS_CHANGED) changed"; exit 1; fi
	@grep -q '^changed: $(R15_INPUTS_CHANGED)$$' $(R15_INPUTS_BAD)/check.log
	@test "$$(grep -c -E '^(changed|missing): ' $(R15_INPUTS_BAD)/check.log)" = 1
	@echo "release inputs: rejected as it should be"; grep -E '^(changed|release inputs):' $(R15_INPUTS_BAD)/check.log | $(R15_INPUTS_VERDICT)

# Commands of 1.0 to 1.4
# Every target that make help lists at commit 911ebc9 is planned with make -n from
# a clean copy of the tree and compared with the plan at that commit, beside every
# variable that a makefile sets and the environment of the recipes. The records
# name the tools, so they are kept under tools/.
R15_MAKE_RECORDS := tools/release_make_15

.PHONY: release-make-15 check-release-make-15 check-release-make-15-fails

release-make-15: ## write the records of make -n of every 1.0 to 1.4 target again from commit 911ebc9
	python3 scripts/check_release_make.py $(R15_MAKE_RECORDS) --write $(R15_RELEASE_COMMIT) --work $(R15_RELEASE_DIR)/make_write

check-release-make-15: ## make plans every target of 1.0 to 1.4 from a clean tree as it did at the start of 1.5
	@python3 scripts/check_release_make.py $(R15_MAKE_RECORDS) --work $(R15_RELEASE_DIR)/make

# The bad input is a copy of the tree with one more make file, as a 1.5 file that
# takes 1.4's folder variable for its own would be. Never put that file in the tree.
R15_MAKE_BAD = $(R15_RELEASE_DIR)/make_bad

check-release-make-15-fails: ## the make plan check rejects a copy of the tree with a make file that moves 1.4's build folder
	@rm -rf $(R15_MAKE_BAD)
	@python3 scripts/check_release_make.py $(R15_MAKE_RECORDS) --copy-to $(R15_MAKE_BAD)/tree --work $(R15_MAKE_BAD)
	@printf '%s\n' '# Release 1.5 folders' 'R14_DIR := $$(BUILD)/r15' > $(R15_MAKE_BAD)/tree/mk/r15_bad.mk
	@if python3 scripts/check_release_make.py $(R15_MAKE_RECORDS) --tree $(R15_MAKE_BAD)/tree --work $(R15_MAKE_BAD) \
	  > $(R15_MAKE_BAD)/check.log 2>&1; then cat $(R15_MAKE_BAD)/check.log; echo "release make: passed a tree that moves R14_DIR"; exit 1; fi
	@grep -q '^changed: views-14$$' $(R15_MAKE_BAD)/check.log
	@grep -q "^  variable R14_DIR: was 'file simple build/r14', now 'file simple build/r15'$$" $(R15_MAKE_BAD)/check.log
	@echo "release make: rejected as it should be"; grep -E '^(changed|release make):' $(R15_MAKE_BAD)/check.log
