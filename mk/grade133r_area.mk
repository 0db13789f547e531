# Standard-cell area of a routed level by class
# Each level is timed in sta from its routed netlist on the parasitics of its
# sign-off run, in sign-off's order, setup at the slow corner and hold at the fast
# one, a session each. The defaults are 1.2's slice and top. A 1.3 attempt points
# the variables at its own layout and runs, quoted so that make expands them:
#   make area-table-133r AREA_SLICE_NAME=rob_slice_133r AREA_SLICE_RESULTS='$(R13_SLICE_RESULTS)' \
#     AREA_SLICE_RUN='$(R13_SLICE_RUN)' AREA_TOP_NAME=rob_top_133r AREA_TOP_RESULTS='$(R13_TOP_RESULTS)' \
#     AREA_TOP_RUN='$(R13_TOP_RUN)' AREA_TOP_SLICE_VIEWS='$(R13_SLICE_VIEWS)'
# A layout with stages of its own lists them in AREA_SLICE_STAGES and AREA_TOP_STAGES.
AREA_DIR ?= $(BUILD)/grade133r/area_table
AREA_STA = sta -no_init -no_splash -threads 4 -exit scripts/cell_slacks.tcl
AREA_CELL_LIB_DIR ?= $(GRADE_PLATFORM)/lib
AREA_FUNCTION_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
AREA_BANNED ?= $(KIT_UPDATE)/dont_use.txt
area_check_slow := max
area_check_fast := min

# The updated kit's LEF has no banned cell, so the installed one sizes those.
AREA_CELL_LEFS = $(GRADE_PLATFORM)/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
area_stages = floorplan=$(1)/2_floorplan.def place=$(1)/3_place.def cts=$(1)/4_cts.def grt=$(1)/5_1_grt.def route=$(1)/5_route.def

# Slice
AREA_SLICE_NAME ?= rob_slice_133
AREA_SLICE_RESULTS ?= $(GRADE_SLICE_RESULTS)
AREA_SLICE_LOGS ?= $(subst /results/,/logs/,$(AREA_SLICE_RESULTS))
AREA_SLICE_DEF ?= $(AREA_SLICE_RESULTS)/6_final.def
AREA_SLICE_NETLIST ?= $(AREA_SLICE_RESULTS)/6_final.v
AREA_SLICE_SYNTH ?= $(AREA_SLICE_RESULTS)/1_2_yosys.v
AREA_SLICE_STAGES ?= $(call area_stages,$(AREA_SLICE_RESULTS))
AREA_SLICE_DEF_STAGE ?= final
AREA_SLICE_BAN_STAGE ?=
AREA_SLICE_BAN_REFERENCE ?= $(AREA_DIR)/rob_slice_100.cells.tsv
AREA_SLICE_RUN ?= $(GRADE_SLICE_RUN)
AREA_SLICE_SPEF_slow ?= $(AREA_SLICE_RUN)/parasitics/$(CLEAR_CELL_CORNER_slow).spef
AREA_SLICE_SPEF_fast ?= $(AREA_SLICE_RUN)/parasitics/$(CLEAR_CELL_CORNER_fast).spef
AREA_SLICE_SDC ?= $(GRADE_CONSTRAINTS)/rob_slice_133.func.sdc
AREA_SLICE_CONFIG ?= flow/rob_slice/config.mk
AREA_SLICE_LEFS = $(AREA_CELL_LEFS) $(foreach macro,$(CLEAR_MACROS),$(CLEAR_KIT)/sg13g2_sram/lef/$(macro).lef)
area_libs_SLICE = $(AREA_CELL_LIB_DIR)/sg13g2_stdcell_$(CLEAR_CELL_CORNER_$(1)).lib \
  $(foreach macro,$(CLEAR_MACROS),$(CLEAR_KIT)/sg13g2_sram/lib/$(macro)_$(CLEAR_SRAM_CORNER_$(1)).lib)

# Top
AREA_TOP_NAME ?= rob_top_133
AREA_TOP_RESULTS ?= $(GRADE_TOP_RESULTS)
AREA_TOP_LOGS ?= $(subst /results/,/logs/,$(AREA_TOP_RESULTS))
AREA_TOP_DEF ?= $(AREA_TOP_RESULTS)/6_final.def
AREA_TOP_NETLIST ?= $(AREA_TOP_RESULTS)/6_final.v
AREA_TOP_SYNTH ?= $(AREA_TOP_RESULTS)/1_2_yosys.v
AREA_TOP_STAGES ?= $(call area_stages,$(AREA_TOP_RESULTS))
AREA_TOP_DEF_STAGE ?= final
AREA_TOP_BAN_STAGE ?=
AREA_TOP_BAN_REFERENCE ?= $(AREA_DIR)/rob_top_100.cells.tsv
AREA_TOP_RUN ?= $(GRADE_TOP_RUN)
AREA_TOP_SPEF_slow ?= $(AREA_TOP_RUN)/parasitics/$(CLEAR_CELL_CORNER_slow).spef
AREA_TOP_SPEF_fast ?= $(AREA_TOP_RUN)/parasitics/$(CLEAR_CELL_CORNER_fast).spef
AREA_TOP_SDC ?= $(GRADE_CONSTRAINTS)/rob_top_133.func.sdc
AREA_TOP_SLICE_VIEWS ?= $(GRADE_SLICE_VIEWS)
AREA_TOP_CONFIG ?=
AREA_TOP_LEFS = $(AREA_CELL_LEFS) $(AREA_TOP_SLICE_VIEWS)/rob_slice.lef
area_libs_TOP = $(AREA_CELL_LIB_DIR)/sg13g2_stdcell_$(CLEAR_CELL_CORNER_$(1)).lib $(AREA_TOP_SLICE_VIEWS)/rob_slice_$(1).lib

# area_table LEVEL DESIGN SETUP HOLD [DIR]: the table of one level from its pin slacks
area_table = python3 scripts/area_table.py --title "$(AREA_$(1)_NAME)" --design $(2) \
  --def $(AREA_$(1)_DEF) --def-stage $(AREA_$(1)_DEF_STAGE) --netlist $(AREA_$(1)_NETLIST) --synth $(AREA_$(1)_SYNTH) \
  $(addprefix --stage ,$(AREA_$(1)_STAGES)) $(addprefix --lef ,$(AREA_$(1)_LEFS)) --liberty $(AREA_FUNCTION_LIB) \
  --cts-log $(AREA_$(1)_LOGS)/4_1_cts.log --setup $(3) --hold $(4) --banned $(AREA_BANNED) \
  $(if $(AREA_$(1)_BAN_STAGE),--ban-stage $(AREA_$(1)_BAN_STAGE)) \
  $(if $(AREA_$(1)_BAN_REFERENCE),--ban-reference $(AREA_$(1)_BAN_REFERENCE)) \
  $(if $(AREA_$(1)_CONFIG),--config $(AREA_$(1)_CONFIG)) --out $(or $(5),$(AREA_DIR))/$(AREA_$(1)_NAME)

# area_level LEVEL DESIGN: both corners' sessions side by side, then the table
define area_level
	@mkdir -p $(AREA_DIR)
	@$(foreach corner,slow fast,env CELL_SLACK_LIBERTY="$(call area_libs_$(1),$(corner))" CELL_SLACK_NETLIST=$(AREA_$(1)_NETLIST) \
	  CELL_SLACK_DESIGN=$(2) CELL_SLACK_SPEF=$(AREA_$(1)_SPEF_$(corner)) CELL_SLACK_SDC=$(AREA_$(1)_SDC) \
	  CELL_SLACK_CHECK=$(area_check_$(corner)) CELL_SLACK_OUT=$(AREA_DIR)/$(AREA_$(1)_NAME).$(corner).slacks \
	  $(AREA_STA) > $(AREA_DIR)/$(AREA_$(1)_NAME).$(corner).log 2>&1 &) wait
	@for corner in slow fast; do log=$(AREA_DIR)/$(AREA_$(1)_NAME).$$corner.log; \
	  grep -q '^output pins: [1-9]' $$log || { tail -n 5 $$log; echo "area table: no timing result in $$log"; exit 1; }; done
	@$(call area_table,$(1),$(2),$(AREA_DIR)/$(AREA_$(1)_NAME).slow.slacks,$(AREA_DIR)/$(AREA_$(1)_NAME).fast.slacks)
endef

.PHONY: area-table-133r area-table-slice-133r area-table-top-133r area-table-earlier-133r area-table-133r-fails

area-table-133r: area-table-slice-133r area-table-top-133r ## standard-cell area by class of a routed slice and top (1.2's by default), with each class's worst slacks

area-table-slice-133r: $(AREA_SLICE_BAN_REFERENCE) ## standard-cell area by class of a routed slice, with its utilization over the free core
	$(call area_level,SLICE,rob_slice)
	@figure=$$(python3 eco/check_utilization.py --config $(AREA_SLICE_CONFIG) --limit 53.0 $(addprefix --lef ,$(AREA_SLICE_LEFS)) \
	  --def $(AREA_SLICE_DEF) 2>&1); echo "$$figure"; echo "$$figure" | grep -q -E '^utilization: [0-9]+ cells, .*, (PASS|FAIL)$$'

area-table-top-133r: $(AREA_TOP_BAN_REFERENCE) ## standard-cell area by class of a routed top
	$(call area_level,TOP,rob_top)

# Earlier levels
# 1.0 and its kit-update ECO have no sign-off parasitics of the 1.0 slice, the 1.0
# top or the ECO top, so those take the flow's own SPEF of each corner. Every level
# is timed on its own release's constraints, and 1.0's on the installed kit, which
# still holds the banned cells. The ECO levels take their synthesis and stages from
# 1.0, which they start from.
AREA_SLICE_100 = AREA_SLICE_NAME=rob_slice_100 AREA_SLICE_RESULTS=$(SLICE_RESULTS) \
  AREA_SLICE_SPEF_slow=$(SLICE_RESULTS)/rob_slice_slow.spef AREA_SLICE_SPEF_fast=$(SLICE_RESULTS)/rob_slice_fast.spef \
  AREA_SLICE_SDC=constraints/rob_slice.func.sdc AREA_CELL_LIB_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib AREA_SLICE_BAN_REFERENCE=
AREA_SLICE_ECO = AREA_SLICE_NAME=rob_slice_eco AREA_SLICE_RESULTS=$(SLICE_RESULTS) \
  AREA_SLICE_DEF=$(ECO_SLICE_RESULTS)/6_final.def AREA_SLICE_NETLIST=$(ECO_SLICE_RESULTS)/6_final.v \
  AREA_SLICE_STAGES="$(call area_stages,$(SLICE_RESULTS)) final=$(SLICE_RESULTS)/6_final.def" \
  AREA_SLICE_DEF_STAGE=eco AREA_SLICE_BAN_STAGE=eco AREA_SLICE_RUN=$(BUILD)/signoff/rob_slice_eco \
  AREA_SLICE_SDC=constraints/rob_slice.func.sdc AREA_SLICE_BAN_REFERENCE=
AREA_TOP_100 = AREA_TOP_NAME=rob_top_100 AREA_TOP_RESULTS=$(TOP_RESULTS) \
  AREA_TOP_SPEF_slow=$(TOP_RESULTS)/rob_top_slow.spef AREA_TOP_SPEF_fast=$(TOP_RESULTS)/rob_top_fast.spef \
  AREA_TOP_SDC=constraints/rob_top.func.sdc AREA_TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
  AREA_CELL_LIB_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib AREA_TOP_BAN_REFERENCE=
AREA_TOP_ECO = AREA_TOP_NAME=rob_top_eco AREA_TOP_RESULTS=$(TOP_RESULTS) \
  AREA_TOP_DEF=$(ECO_TOP_RESULTS)/6_final.def AREA_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v \
  AREA_TOP_STAGES="$(call area_stages,$(TOP_RESULTS)) final=$(TOP_RESULTS)/6_final.def" \
  AREA_TOP_DEF_STAGE=eco AREA_TOP_BAN_STAGE=eco \
  AREA_TOP_SPEF_slow=$(ECO_TOP_RESULTS)/rob_top_slow.spef AREA_TOP_SPEF_fast=$(ECO_TOP_RESULTS)/rob_top_fast.spef \
  AREA_TOP_SDC=constraints/rob_top.func.sdc AREA_TOP_SLICE_VIEWS=$(ECO_TOP_VIEWS) AREA_TOP_BAN_REFERENCE=
AREA_TOP_110 = AREA_TOP_NAME=rob_top_110 AREA_TOP_RESULTS=$(TOP_RESULTS) \
  AREA_TOP_DEF=$(CLEAR_RESULTS)/6_final.def AREA_TOP_NETLIST=$(CLEAR_RESULTS)/6_final.v \
  AREA_TOP_STAGES="$(call area_stages,$(TOP_RESULTS)) final=$(TOP_RESULTS)/6_final.def eco=$(ECO_TOP_RESULTS)/6_final.def" \
  AREA_TOP_DEF_STAGE=clear AREA_TOP_BAN_STAGE=eco AREA_TOP_RUN=$(BUILD)/signoff/rob_top_clear_record \
  AREA_TOP_SDC=constraints/rob_top_clear.func.sdc AREA_TOP_SLICE_VIEWS=$(CLEAR_VIEWS) AREA_TOP_BAN_REFERENCE=

# The 1.0 levels are the reference for the cost of the ban on a layout without banned cells.
$(AREA_DIR)/rob_slice_100.cells.tsv:
	@$(MAKE) --no-print-directory area-table-slice-133r $(AREA_SLICE_100)

$(AREA_DIR)/rob_top_100.cells.tsv:
	@$(MAKE) --no-print-directory area-table-top-133r $(AREA_TOP_100)

area-table-earlier-133r: ## the same tables of the 1.0 slice and top, the kit-update ECO's slice and top, and the 1.1 top
	@$(MAKE) --no-print-directory area-table-slice-133r $(AREA_SLICE_100)
	@$(MAKE) --no-print-directory area-table-slice-133r $(AREA_SLICE_ECO)
	@$(MAKE) --no-print-directory area-table-top-133r $(AREA_TOP_100)
	@$(MAKE) --no-print-directory area-table-top-133r $(AREA_TOP_ECO)
	@$(MAKE) --no-print-directory area-table-top-133r $(AREA_TOP_110)

# Bad inputs
# The slice's own slack files less one cell, with one line garbled, and a stage DEF
# that is not there must each fail the table, and a session on a missing SPEF the target.
AREA_BAD = $(AREA_DIR)/bad

area-table-133r-fails: area-table-slice-133r ## the area table rejects a missing timing result, an unread slack line, a missing stage and a missing SPEF
	@mkdir -p $(AREA_BAD)
	@slacks=$(AREA_DIR)/$(AREA_SLICE_NAME); \
	cell=$$(awk -F'\t' '$$4 ~ /^logic/ { print $$1; exit }' $$slacks.cells.tsv); \
	awk -F'\t' -v cell="$$cell" '{ name = $$1; sub(/\/[^\/]*$$/, "", name) } name != cell' $$slacks.slow.slacks > $(AREA_BAD)/dropped.slacks; \
	sed '5s/\t/ /' $$slacks.fast.slacks > $(AREA_BAD)/garbled.slacks; \
	test -n "$$cell" && test $$(wc -l < $(AREA_BAD)/dropped.slacks) -lt $$(wc -l < $$slacks.slow.slacks)
	@$(call area_expect_fail,$(call area_table,SLICE,rob_slice,$(AREA_BAD)/dropped.slacks,$(AREA_DIR)/$(AREA_SLICE_NAME).fast.slacks,$(AREA_BAD)),dropped,no setup result for 1 cells)
	@$(call area_expect_fail,$(call area_table,SLICE,rob_slice,$(AREA_DIR)/$(AREA_SLICE_NAME).slow.slacks,$(AREA_BAD)/garbled.slacks,$(AREA_BAD)),garbled,is not a pin and its slack)
	@$(call area_expect_fail,$(MAKE) --no-print-directory area-table-slice-133r AREA_DIR=$(AREA_BAD) AREA_SLICE_BAN_REFERENCE= \
	  AREA_SLICE_STAGES="$(AREA_SLICE_STAGES) extra=$(AREA_BAD)/none.def",no_stage,missing input)
	@$(call area_expect_fail,$(MAKE) --no-print-directory area-table-slice-133r AREA_DIR=$(AREA_BAD) AREA_SLICE_BAN_REFERENCE= \
	  AREA_SLICE_SPEF_slow=$(AREA_BAD)/none.spef,no_spef,no timing result)

# area_expect_fail COMMAND NAME REASON: COMMAND must fail, with REASON in its output
area_expect_fail = if $(1) > $(AREA_BAD)/$(2).log 2>&1; then echo "$(2): passed a bad input"; tail -n 3 $(AREA_BAD)/$(2).log; exit 1; \
  elif grep -q '$(3)' $(AREA_BAD)/$(2).log; then echo "$(2): rejected as it should be"; grep -m1 '$(3)' $(AREA_BAD)/$(2).log; \
  else echo "$(2): failed for another reason"; tail -n 3 $(AREA_BAD)/$(2).log; exit 1; fi
