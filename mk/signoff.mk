# Whole build, sign-off and hand-off views
SLICE_BASE = $(BUILD)/rob_slice/flow/results/ihp-sg13g2/rob_slice/base
TOP_BASE = $(BUILD)/rob_top/flow/results/ihp-sg13g2/rob_top/base

.PHONY: signoff views
signoff: ## both levels from the netlist to GDS, then the sign-off command and the own checks; every failure is listed
	$(MAKE) --no-print-directory views-slice
	$(MAKE) --no-print-directory gds-top
	status=0; \
	signoff run signoff/rob_slice.toml -j $(SIGNOFF_J) || status=1; \
	signoff run signoff/rob_top.toml -j $(SIGNOFF_J) || status=1; \
	$(MAKE) --no-print-directory owncheck || status=1; \
	exit $$status

views: ## hand-off views of both levels into build/LEVEL/views
	rm -rf $(BUILD)/rob_slice/views $(BUILD)/rob_top/views
	mkdir -p $(BUILD)/rob_slice/views $(BUILD)/rob_top/views
	cp $(SLICE_BASE)/6_final.gds $(BUILD)/rob_slice/views/rob_slice.gds
	cp $(SLICE_BASE)/rob_slice.lef $(SLICE_BASE)/rob_slice_slow.lib $(SLICE_BASE)/rob_slice_typ.lib $(SLICE_BASE)/rob_slice_fast.lib $(BUILD)/rob_slice/views/
	cp $(SLICE_BASE)/6_final.v $(BUILD)/rob_slice/views/rob_slice.v
	cp $(SLICE_BASE)/6_final.spef $(BUILD)/rob_slice/views/rob_slice.spef
	cp constraints/rob_slice.sdc constraints/rob_slice.func.sdc constraints/rob_slice.shift.sdc $(BUILD)/rob_slice/views/
	cp $(TOP_BASE)/6_final.gds $(BUILD)/rob_top/views/rob_top.gds
	cp $(TOP_BASE)/6_final.v $(BUILD)/rob_top/views/rob_top.v
	cp $(TOP_BASE)/6_final.spef $(BUILD)/rob_top/views/rob_top.spef
	cp constraints/rob_top.sdc constraints/rob_top.func.sdc constraints/rob_top.shift.sdc $(BUILD)/rob_top/views/
	ls -l $(BUILD)/rob_slice/views $(BUILD)/rob_top/views
