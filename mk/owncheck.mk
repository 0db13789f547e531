# The project's own checks, beyond those of sign-off
OWNCHECK_DIR := $(BUILD)/owncheck
OWN_KIT := $${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
OWN_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
OWN_SRAM_LEFS := --lef $(OWN_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                 --lef $(OWN_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
OWN_CELL_LIB := $(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Latest layout of each level
OWN_SLICE_BASE := $(BUILD)/rob_slice/flow/results/ihp-sg13g2/rob_slice/base
OWN_TOP_BASE := $(BUILD)/rob_top/flow/results/ihp-sg13g2/rob_top/base
latest_def = $(firstword $(wildcard $(addprefix $(1)/,6_final.def 5_route.def 5_1_grt.def 4_cts.def 3_place.def)) $(1)/3_place.def)
SLICE_LAYOUT_DEF ?= $(call latest_def,$(OWN_SLICE_BASE))
TOP_LAYOUT_DEF ?= $(call latest_def,$(OWN_TOP_BASE))

.PHONY: owncheck owncheck-fails check-hold-buffers check-channels check-passthrough check-ir-sum

# Hold buffers
HOLD_CHECK = python3 scripts/check_hold_buffers.py --lef $(OWN_CELL_LEF) $(OWN_SRAM_LEFS) --block rob_slice

check-hold-buffers: ## hold buffers under 10% of the standard-cell area of each level's latest layout
	@echo "rob_slice: $(SLICE_LAYOUT_DEF)"; $(HOLD_CHECK) --def $(SLICE_LAYOUT_DEF); slice=$$?; \
	echo "rob_top: $(TOP_LAYOUT_DEF)"; $(HOLD_CHECK) --def $(TOP_LAYOUT_DEF); top=$$?; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]

# Channels between slices
# Regions are made just before global placement, so a floorplan DEF has none and
# every channel in it counts as plain.
CHANNEL_DEF ?= $(TOP_LAYOUT_DEF)
CHANNEL_CHECK = python3 scripts/check_channels.py --partition-def $(SLICE_LAYOUT_DEF)

check-channels: ## plain channels between the top's slices no wider than 80 um
	@echo "rob_top: $(CHANNEL_DEF)"
	@$(CHANNEL_CHECK) --def $(CHANNEL_DEF)

# Passthrough
PASSTHROUGH_NETLIST ?= $(BUILD)/rob_top/synth/rob_top.v
PASSTHROUGH_CHECK = python3 scripts/check_passthrough.py --liberty $(OWN_CELL_LIB)

check-passthrough: ## exactly two flops on clk and only buffers on each bit from pt_in to pt_out
	@echo "rob_top: $(PASSTHROUGH_NETLIST)"
	@$(PASSTHROUGH_CHECK) --netlist $(PASSTHROUGH_NETLIST)

# IR drop of both levels
SLICE_REPORT ?= $(BUILD)/signoff/rob_slice/report.json
TOP_REPORT ?= $(BUILD)/signoff/rob_top/report.json

check-ir-sum: ## static IR drop of slice and top added within 3% on each rail
	@python3 scripts/check_ir_sum.py rob_slice=$(SLICE_REPORT) rob_top=$(TOP_REPORT)

# Each check must reject its bad input
expect_fail = if $(1) > $(OWNCHECK_DIR)/$(2).log 2>&1; then echo "$(2): passed a bad input"; cat $(OWNCHECK_DIR)/$(2).log; exit 1; \
  else echo "$(2): rejected as it should be"; tail -n 1 $(OWNCHECK_DIR)/$(2).log; fi

owncheck-fails: ## every own check rejects a generated bad input
	@mkdir -p $(OWNCHECK_DIR)
	@python3 tests/cases/hold_heavy_def.py $(SLICE_LAYOUT_DEF) $(OWNCHECK_DIR)/hold_heavy.def
	@$(call expect_fail,$(HOLD_CHECK) --def $(OWNCHECK_DIR)/hold_heavy.def,hold_heavy)
	@python3 tests/cases/wide_channel_def.py $(CHANNEL_DEF) $(OWNCHECK_DIR)/wide_channel.def 40
	@$(call expect_fail,$(CHANNEL_CHECK) --def $(OWNCHECK_DIR)/wide_channel.def,wide_channel)
	@python3 tests/cases/passthrough_faults.py $(PASSTHROUGH_NETLIST) $(OWNCHECK_DIR)/passthrough_faults.v
	@$(call expect_fail,$(PASSTHROUGH_CHECK) --netlist $(OWNCHECK_DIR)/passthrough_faults.v,passthrough_faults)
	@python3 scripts/check_ir_sum.py rob_slice=tests/cases/ir_sum/slice_pass.json rob_top=tests/cases/ir_sum/top_pass.json
	@$(call expect_fail,python3 scripts/check_ir_sum.py rob_slice=tests/cases/ir_sum/slice_pass.json rob_top=tests/cases/ir_sum/top_fail.json,ir_sum_over)
	@$(call expect_fail,python3 scripts/check_ir_sum.py rob_slice=tests/cases/ir_sum/slice_rails.json rob_top=tests/cases/ir_sum/top_fail.json,ir_sum_rail_over)
	@$(call expect_fail,python3 scripts/check_ir_sum.py rob_slice=tests/cases/ir_sum/slice_pass.json rob_top=tests/cases/ir_sum/top_no_figure.json,ir_sum_no_figure)
