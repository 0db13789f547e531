# Release 1.4: releases 1.0 to 1.3 stay as released
# 1.4 starts at commit 1952e00. Two checks hold the earlier releases to it: the
# files that they build from, and the commands that make plans for their targets.
R14_RELEASE_COMMIT := 1952e00
R14_RELEASE_DIR = $(BUILD)/r14/release_checks

# Inputs of 1.0 to 1.3
# Every file of commit 1952e00 but the documents, run records and CI, the files
# under tools/ in a list of their own there.
R14_RELEASE_INPUTS := tests/cases/release_inputs_14.sha256 tools/release_inputs_14.sha256
R14_INPUTS_TITLE := \# Written by make release-inputs-14 (scripts/check_release_inputs.py --write $(R14_RELEASE_COMMIT)): inputs of releases 1.0 to 1.3

.PHONY: release-inputs-14 check-release-inputs-14 check-release-inputs-14-fails

release-inputs-14: ## write the lists of the files that 1.0 to 1.3 build from again from commit 1952e00
	python3 scripts/check_release_inputs.py $(R14_RELEASE_INPUTS) --write $(R14_RELEASE_COMMIT) --part tools/=tools/release_inputs_14.sha256
	sed -i '1s|.*|$(R14_INPUTS_TITLE)|' $(R14_RELEASE_INPUTS)

# The script's verdict line names the start of 1.2, the commit of its own lists.
R14_INPUTS_VERDICT = sed 's/as at the start of 1\.2,/as at commit $(R14_RELEASE_COMMIT), the start of 1.4,/'

check-release-inputs-14: ## the files that 1.0 to 1.3 build from equal their content at the start of 1.4
	@set -o pipefail; python3 scripts/check_release_inputs.py $(R14_RELEASE_INPUTS) | $(R14_INPUTS_VERDICT)

# A copy of the listed files with one byte added to a layout setting of 1.3 alone
# must fail on that file and no other.
R14_INPUTS_BAD = $(R14_RELEASE_DIR)/inputs_bad
R14_INPUTS_CHANGED := flow/rob_top_133r/config.mk

check-release-inputs-14-fails: ## the check of 1.3's inputs rejects a copy of them with one byte added to a 1.3 layout setting
	@rm -rf $(R14_INPUTS_BAD)
	@mkdir -p $(R14_INPUTS_BAD)/tree
	@awk '!/^#/ { print $$2 }' $(R14_RELEASE_INPUTS) | tar -cf - -T - | tar -xf - -C $(R14_INPUTS_BAD)/tree
	@echo '#' >> $(R14_INPUTS_BAD)/tree/$(R14_INPUTS_CHANGED)
	@if python3 scripts/check_release_inputs.py $(R14_RELEASE_INPUTS) --root $(R14_INPUTS_BAD)/tree > $(R14_INPUTS_BAD)/check.log 2>&1; \
	then cat $(R14_INPUTS_BAD)/check.log; echo "release inputs: passed a copy with $(R14_INPUTS_CHANGED) changed"; exit 1; fi
	@grep -q '^changed: $(R14_INPUTS_CHANGED)$$' $(R14_INPUTS_BAD)/check.log
	@test "$$(grep -c -E '^(changed|missing): ' $(R14_INPUTS_BAD)/check.log)" = 1
	@echo "release inputs: rejected as it should be"; grep -E '^(changed|release inputs):' $(R14_INPUTS_BAD)/check.log | $(R14_INPUTS_VERDICT)

# Commands of 1.0 to 1.3
# A make file of 1.4 can change an earlier rule without changing any of its files.
# Every target that make help lists at commit 1952e00 is planned with make -n from
# a clean copy of the tree and compared with the plan at that commit, beside every
# variable that a makefile sets and the environment of the recipes. The records
# name the tools, so they are kept under tools/.
R14_MAKE_RECORDS := tools/release_make_14

.PHONY: release-make-14 check-release-make-14 check-release-make-14-fails

release-make-14: ## write the records of make -n of every 1.0 to 1.3 target again from commit 1952e00
	python3 scripts/check_release_make.py $(R14_MAKE_RECORDS) --write $(R14_RELEASE_COMMIT) --work $(R14_RELEASE_DIR)/make_write

check-release-make-14: ## make plans every target of 1.0 to 1.3 from a clean tree as it did at the start of 1.4
	@python3 scripts/check_release_make.py $(R14_MAKE_RECORDS) --work $(R14_RELEASE_DIR)/make

# The bad input is a copy of the tree with one more make file, as a 1.4 file that
# takes 1.3's folder variable for its own would be. Never put that file in the tree.
R14_MAKE_BAD = $(R14_RELEASE_DIR)/make_bad

check-release-make-14-fails: ## the make plan check rejects a copy of the tree with a make file that moves 1.3's build folder
	@rm -rf $(R14_MAKE_BAD)
	@python3 scripts/check_release_make.py $(R14_MAKE_RECORDS) --copy-to $(R14_MAKE_BAD)/tree --work $(R14_MAKE_BAD)
	@printf '%s\n' '# Release 1.4 folders' 'R13_DIR := $$(BUILD)/r14' > $(R14_MAKE_BAD)/tree/mk/r14_bad.mk
	@if python3 scripts/check_release_make.py $(R14_MAKE_RECORDS) --tree $(R14_MAKE_BAD)/tree --work $(R14_MAKE_BAD) \
	  > $(R14_MAKE_BAD)/check.log 2>&1; then cat $(R14_MAKE_BAD)/check.log; echo "release make: passed a tree that moves R13_DIR"; exit 1; fi
	@grep -q '^changed: report-final-133r$$' $(R14_MAKE_BAD)/check.log
	@grep -q "^  variable R13_DIR: was 'file simple build/grade133r', now 'file simple build/r14'$$" $(R14_MAKE_BAD)/check.log
	@echo "release make: rejected as it should be"; grep -E '^(changed|release make):' $(R14_MAKE_BAD)/check.log
