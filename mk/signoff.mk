# Whole build, sign-off and hand-off views
SLICE_BASE = $(BUILD)/rob_slice/flow/results/ihp-sg13g2/rob_slice/base
TOP_BASE = $(BUILD)/rob_top/flow/results/ihp-sg13g2/rob_top/base

.PHONY: signoff views views-frozen views-eco

# The five configurations in the order that their level checks read each other:
# each top reads the last verdict of its slice. Release 1.1's top comes last, on
# the kit-update slice.
SIGNOFF_CONFIGS := rob_slice rob_top rob_slice_eco rob_top_eco rob_top_clear
# SIGNOFF_FLAGS passes --record or --release to every run.
SIGNOFF_FLAGS ?=
SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt

signoff: ## 1.0 (both levels and both kit-update ECOs) and 1.1 built to GDS and views, then the sign-off command on all five configurations and every own check; every failure is listed
	$(MAKE) --no-print-directory views
	mkdir -p $(dir $(SIGNOFF_SUMMARY)); rm -f $(SIGNOFF_SUMMARY); status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$config.log 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/signoff/$$config.log | tee -a $(SIGNOFF_SUMMARY); \
	done; \
	$(MAKE) --no-print-directory owncheck || status=1; \
	$(MAKE) --no-print-directory owncheck-eco || status=1; \
	$(MAKE) --no-print-directory owncheck-clear || status=1; \
	echo "sign-off verdicts:"; cat $(SIGNOFF_SUMMARY); \
	exit $$status

# Hand-off views
# Every level's views are named after the level and their corner or mode. The
# mode constraints get the shared file written in where they source it, so that
# each stands alone. A folder with a missing or empty view is removed, so that
# only complete sets are left to hand off.
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
view_files = $(1).gds $(1).lef $(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(1).$(mode).sdc)

# collect_views LEVEL RESULTS CONSTRAINTS FOLDER
define collect_views
	rm -rf $(4)
	mkdir -p $(4)
	for pair in 6_final.gds:$(1).gds 6_final.v:$(1).v $(1).lef:$(1).lef \
	  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib:$(1)_$(corner).lib $(1)_$(corner).spef:$(1)_$(corner).spef); do \
	  from=$(2)/$${pair%%:*}; \
	  test ! -e $$from || cp $$from $(4)/$${pair#*:}; \
	done
	for mode in $(VIEW_MODES); do \
	  test ! -e $(3)/$(1).$$mode.sdc || \
	  awk -v shared=$(3)/$(1).sdc '/^source .*info script/ { while ((getline line < shared) > 0) print line; next } { print }' \
	    $(3)/$(1).$$mode.sdc > $(4)/$(1).$$mode.sdc; \
	done
	status=0; \
	for file in $(call view_files,$(1)); do \
	  test -s $(4)/$$file || { echo "missing or empty: $(4)/$$file"; status=1; }; \
	done; \
	if grep -l 'info script' $(4)/*.sdc 2> /dev/null; then echo "constraints still source a neighbour"; status=1; fi; \
	if test $$status -ne 0; then rm -rf $(4); exit 1; fi
	ls -l $(4)
endef

# Frozen views
# The slice's views are written again only when its layout is newer than they
# are, because new slice views make the top's layout run again.
VIEWS_FROZEN = $(BUILD)/views/frozen
SLICE_VIEW_FILES = rob_slice.lef rob_slice_slow.lib rob_slice_typ.lib rob_slice_fast.lib

views: ## hand-off views of the frozen slice and top, of both after the kit-update ECO and of release 1.1, built as needed, into build/views
	$(MAKE) --no-print-directory gds-slice
	for view in $(SLICE_VIEW_FILES); do \
	  test $(SLICE_BASE)/$$view -nt $(SLICE_BASE)/6_final.odb || { $(MAKE) --no-print-directory views-slice; break; }; \
	done
	$(MAKE) --no-print-directory spef-slice
	$(MAKE) --no-print-directory views-top
	$(MAKE) --no-print-directory views-frozen
	$(MAKE) --no-print-directory eco-top-views
	$(MAKE) --no-print-directory views-eco
	$(MAKE) --no-print-directory clear-eco-spef
	$(MAKE) --no-print-directory clear-top-views

views-frozen: ## collect the frozen views from the results of both levels, building nothing
	$(call collect_views,rob_slice,$(SLICE_BASE),constraints,$(VIEWS_FROZEN)/rob_slice)
	$(call collect_views,rob_top,$(TOP_BASE),constraints,$(VIEWS_FROZEN)/rob_top)

# ECO views
# The ECO's results folders hold the same file names as the flow's results, with
# every corner's SPEF and Liberty beside them. This part builds nothing.
ECO_SLICE_RESULTS ?= $(BUILD)/rob_slice/eco
ECO_TOP_RESULTS ?= $(BUILD)/rob_top/eco
ECO_CONSTRAINTS ?= constraints
VIEWS_ECO = $(BUILD)/views/eco

views-eco: ## collect the hand-off views after the kit-update ECO into build/views/eco
	$(call collect_views,rob_slice,$(ECO_SLICE_RESULTS),$(ECO_CONSTRAINTS),$(VIEWS_ECO)/rob_slice)
	$(call collect_views,rob_top,$(ECO_TOP_RESULTS),$(ECO_CONSTRAINTS),$(VIEWS_ECO)/rob_top)
