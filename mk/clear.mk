# Release 1.1: the counter clear, as an ECO on the kit-update top
# The frozen RTL and bench stay as they are. 1.1's changes are patches in eco/clear/,
# applied to copies in build/clear/src, which designs/rob_top_clear.json names.
CLEAR_DIR := $(BUILD)/clear
CLEAR_SRC := $(CLEAR_DIR)/src
CLEAR_PATCHES := $(wildcard eco/clear/*.patch)

.PHONY: clear-sources

clear-sources: $(CLEAR_SRC)/patched ## 1.1's RTL and bench: the patches of eco/clear applied to copies of rtl/ and tb/
	@true

$(CLEAR_SRC)/patched: $(CLEAR_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(CLEAR_SRC)
	mkdir -p $(CLEAR_SRC)
	cp -r rtl tb $(CLEAR_SRC)/
	for patch in $(CLEAR_PATCHES); do patch -s -d $(CLEAR_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
