# Release 1.3: releases 1.0, 1.1 and 1.2 stay as released
# 1.3 starts at commit 9d32ec7. Two checks hold the earlier releases to it: the
# files that they build from, and the commands that make plans for their targets.
R13_RELEASE_COMMIT := 9d32ec7
R13_RELEASE_DIR = $(BUILD)/grade133r/release_checks

# Inputs of 1.0 to 1.2
# Every file of commit 9d32ec7 but the documents, run records and CI, the files
# under tools/ in a list of their own there.
R13_RELEASE_INPUTS := tests/cases/release_inputs_133.sha256 tools/release_inputs_133.sha256
R13_INPUTS_TITLE := \# Written by make release-inputs-133r (scripts/check_release_inputs.py --write $(R13_RELEASE_COMMIT)): inputs of releases 1.0, 1.1 and 1.2

.PHONY: release-inputs-133r check-release-inputs-133r check-release-inputs-133r-fails

release-inputs-133r: ## write the lists of the files that 1.0, 1.1 and 1.2 build from again from commit 9d32ec7
	python3 scripts/check_release_inputs.py $(R13_RELEASE_INPUTS) --write $(R13_RELEASE_COMMIT) --part tools/=tools/release_inputs_133.sha256
	sed -i '1s|.*|$(R13_INPUTS_TITLE)|' $(R13_RELEASE_INPUTS)

# The script's verdict line names the start of 1.2, the commit of its own lists.
R13_INPUTS_VERDICT = sed 's/as at the start of 1\.2,/as at commit $(R13_RELEASE_COMMIT), the start of 1.3,/'

check-release-inputs-133r: ## the files that 1.0, 1.1 and 1.2 build from equal their content at the start of 1.3
	@set -o pipefail; python3 scripts/check_release_inputs.py $(R13_RELEASE_INPUTS) | $(R13_INPUTS_VERDICT)

# A copy of the listed files with one byte added to a constraint file of 1.2 alone
# must fail on that file and no other.
R13_INPUTS_BAD = $(R13_RELEASE_DIR)/inputs_bad
R13_INPUTS_CHANGED := constraints/grade133/rob_top_133.sdc

check-release-inputs-133r-fails: ## the check of 1.2's inputs rejects a copy of them with one byte added to a 1.2 constraint file
	@rm -rf $(R13_INPUTS_BAD)
	@mkdir -p $(R13_INPUTS_BAD)/tree
	@awk '!/^#/ { print $$2 }' $(R13_RELEASE_INPUTS) | tar -cf - -T - | tar -xf - -C $(R13_INPUTS_BAD)/tree
	@echo '#' >> $(R13_INPUTS_BAD)/tree/$(R13_INPUTS_CHANGED)
	@if python3 scripts/check_release_inputs.py $(R13_RELEASE_INPUTS) --root $(R13_INPUTS_BAD)/tree > $(R13_INPUTS_BAD)/check.log 2>&1; \
	then cat $(R13_INPUTS_BAD)/check.log; echo "release inputs: passed a copy with $(R13_INPUTS_CHANGED) changed"; exit 1; fi
	@grep -q '^changed: $(R13_INPUTS_CHANGED)$$' $(R13_INPUTS_BAD)/check.log
	@test "$$(grep -c -E '^(changed|missing): ' $(R13_INPUTS_BAD)/check.log)" = 1
	@echo "release inputs: rejected as it should be"; grep -E '^(changed|release inputs):' $(R13_INPUTS_BAD)/check.log | $(R13_INPUTS_VERDICT)

# Commands of 1.0 to 1.2
# A make file of 1.3 can change an earlier rule without changing any of its files.
# Every target that make help lists at commit 9d32ec7 is planned with make -n from
# a clean copy of the tree and compared with the plan at that commit, beside every
# variable that a makefile sets and the environment of the recipes. The records
# name the tools, so they are kept under tools/.
R13_MAKE_RECORDS := tools/release_make_133

.PHONY: release-make-133r check-release-make-133r check-release-make-133r-fails

release-make-133r: ## write the records of make -n of every 1.0, 1.1 and 1.2 target again from commit 9d32ec7
	python3 scripts/check_release_make.py $(R13_MAKE_RECORDS) --write $(R13_RELEASE_COMMIT) --work $(R13_RELEASE_DIR)/make_write

check-release-make-133r: ## make plans every target of 1.0, 1.1 and 1.2 from a clean tree as it did at the start of 1.3
	@python3 scripts/check_release_make.py $(R13_MAKE_RECORDS) --work $(R13_RELEASE_DIR)/make

# The bad input is a copy of the tree with one more make file, as a 1.3 file that
# takes 1.2's folder variable for its own would be. Never put that file in the tree.
R13_MAKE_BAD = $(R13_RELEASE_DIR)/make_bad

check-release-make-133r-fails: ## the make plan check rejects a copy of the tree with a make file that moves 1.2's build folder
	@rm -rf $(R13_MAKE_BAD)
	@python3 scripts/check_release_make.py $(R13_MAKE_RECORDS) --copy-to $(R13_MAKE_BAD)/tree --work $(R13_MAKE_BAD)
	@printf '%s\n' '# Release 1.3 folders' 'GRADE_DIR := $$(BUILD)/grade133r' > $(R13_MAKE_BAD)/tree/mk/grade133r_bad.mk
	@if python3 scripts/check_release_make.py $(R13_MAKE_RECORDS) --tree $(R13_MAKE_BAD)/tree --work $(R13_MAKE_BAD) \
	  > $(R13_MAKE_BAD)/check.log 2>&1; then cat $(R13_MAKE_BAD)/check.log; echo "release make: passed a tree that moves GRADE_DIR"; exit 1; fi
	@grep -q '^changed: report-final-133$$' $(R13_MAKE_BAD)/check.log
	@grep -q "^  variable GRADE_DIR: was 'file simple build/grade133', now 'file simple build/grade133r'$$" $(R13_MAKE_BAD)/check.log
	@echo "release make: rejected as it should be"; grep -E '^(changed|release make):' $(R13_MAKE_BAD)/check.log
