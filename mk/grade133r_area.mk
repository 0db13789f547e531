# Standard-cell area of a routed level by class
# Each level is timed in sta from its routed netlist on the parasitics of its
# sign-off run, in sign-off's order, setup at the slow corner and hold at the fast
# one, a session each. The defaults are 1.2's slice and top. A 1.3 attempt points
# the variables at its own layout and runs, quoted so that make expands them:
#   make area-table-133r R13_AREA_SLICE_NAME=rob_slice_133r R13_AREA_SLICE_RESULTS='$(R13_SLICE_RESULTS)' \
#     R13_AREA_SLICE_RUN='$(R13_SLICE_RUN)' R13_AREA_TOP_NAME=rob_top_133r R13_AREA_TOP_RESULTS='$(R13_TOP_RESULTS)' \
#     R13_AREA_TOP_RUN='$(R13_TOP_RUN)' R13_AREA_TOP_SLICE_VIEWS='$(R13_SLICE_VIEWS)'
# A layout with stages of its own lists them in R13_AREA_SLICE_STAGES and R13_AREA_TOP_STAGES.
R13_AREA_DIR ?= $(BUILD)/grade133r/area_table
R13_AREA_STA = sta -no_init -no_splash -threads 4 -exit scripts/cell_slacks.tcl
R13_AREA_CELL_LIB_DIR ?= $(GRADE_PLATFORM)/lib
R13_AREA_FUNCTION_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
R13_AREA_BANNED ?= $(KIT_UPDATE)/dont_use.txt
r13_area_check_slow := max
r13_area_check_fast := min

# The updated kit's LEF has no banned cell, so the installed one sizes those.
R13_AREA_CELL_LEFS = $(GRADE_PLATFORM)/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
r13_area_stages = floorplan=$(1)/2_floorplan.def place=$(1)/3_place.def cts=$(1)/4_cts.def grt=$(1)/5_1_grt.def route=$(1)/5_route.def

# Slice
R13_AREA_SLICE_NAME ?= rob_slice_133
R13_AREA_SLICE_RESULTS ?= $(GRADE_SLICE_RESULTS)
R13_AREA_SLICE_LOGS ?= $(subst /results/,/logs/,$(R13_AREA_SLICE_RESULTS))
R13_AREA_SLICE_DEF ?= $(R13_AREA_SLICE_RESULTS)/6_final.def
R13_AREA_SLICE_NETLIST ?= $(R13_AREA_SLICE_RESULTS)/6_final.v
R13_AREA_SLICE_SYNTH ?= $(R13_AREA_SLICE_RESULTS)/1_2_yosys.v
R13_AREA_SLICE_STAGES ?= $(call r13_area_stages,$(R13_AREA_SLICE_RESULTS))
R13_AREA_SLICE_DEF_STAGE ?= final
R13_AREA_SLICE_BAN_STAGE ?=
R13_AREA_SLICE_BAN_REFERENCE ?= $(R13_AREA_DIR)/rob_slice_100.cells.tsv
R13_AREA_SLICE_RUN ?= $(GRADE_SLICE_RUN)
R13_AREA_SLICE_SPEF_slow ?= $(R13_AREA_SLICE_RUN)/parasitics/$(CLEAR_CELL_CORNER_slow).spef
R13_AREA_SLICE_SPEF_fast ?= $(R13_AREA_SLICE_RUN)/parasitics/$(CLEAR_CELL_CORNER_fast).spef
R13_AREA_SLICE_SDC ?= $(GRADE_CONSTRAINTS)/rob_slice_133.func.sdc
R13_AREA_SLICE_CONFIG ?= flow/rob_slice/config.mk
R13_AREA_SLICE_LEFS = $(R13_AREA_CELL_LEFS) $(foreach macro,$(CLEAR_MACROS),$(CLEAR_KIT)/sg13g2_sram/lef/$(macro).lef)
r13_area_libs_SLICE = $(R13_AREA_CELL_LIB_DIR)/sg13g2_stdcell_$(CLEAR_CELL_CORNER_$(1)).lib \
  $(foreach macro,$(CLEAR_MACROS),$(CLEAR_KIT)/sg13g2_sram/lib/$(macro)_$(CLEAR_SRAM_CORNER_$(1)).lib)

# Top
R13_AREA_TOP_NAME ?= rob_top_133
R13_AREA_TOP_RESULTS ?= $(GRADE_TOP_RESULTS)
R13_AREA_TOP_LOGS ?= $(subst /results/,/logs/,$(R13_AREA_TOP_RESULTS))
R13_AREA_TOP_DEF ?= $(R13_AREA_TOP_RESULTS)/6_final.def
R13_AREA_TOP_NETLIST ?= $(R13_AREA_TOP_RESULTS)/6_final.v
R13_AREA_TOP_SYNTH ?= $(R13_AREA_TOP_RESULTS)/1_2_yosys.v
R13_AREA_TOP_STAGES ?= $(call r13_area_stages,$(R13_AREA_TOP_RESULTS))
R13_AREA_TOP_DEF_STAGE ?= final
R13_AREA_TOP_BAN_STAGE ?=
R13_AREA_TOP_BAN_REFERENCE ?= $(R13_AREA_DIR)/rob_top_100.cells.tsv
R13_AREA_TOP_RUN ?= $(GRADE_TOP_RUN)
R13_AREA_TOP_SPEF_slow ?= $(R13_AREA_TOP_RUN)/parasitics/$(CLEAR_CELL_CORNER_slow).spef
R13_AREA_TOP_SPEF_fast ?= $(R13_AREA_TOP_RUN)/parasitics/$(CLEAR_CELL_CORNER_fast).spef
R13_AREA_TOP_SDC ?= $(GRADE_CONSTRAINTS)/rob_top_133.func.sdc
R13_AREA_TOP_SLICE_VIEWS ?= $(GRADE_SLICE_VIEWS)
R13_AREA_TOP_CONFIG ?=
R13_AREA_TOP_LEFS = $(R13_AREA_CELL_LEFS) $(R13_AREA_TOP_SLICE_VIEWS)/rob_slice.lef
r13_area_libs_TOP = $(R13_AREA_CELL_LIB_DIR)/sg13g2_stdcell_$(CLEAR_CELL_CORNER_$(1)).lib $(R13_AREA_TOP_SLICE_VIEWS)/rob_slice_$(1).lib

# r13_area_table LEVEL DESIGN SETUP HOLD [DIR]: the table of one level from its pin slacks
r13_area_table = python3 scripts/area_table.py --title "$(R13_AREA_$(1)_NAME)" --design $(2) \
  --def $(R13_AREA_$(1)_DEF) --def-stage $(R13_AREA_$(1)_DEF_STAGE) --netlist $(R13_AREA_$(1)_NETLIST) --synth $(R13_AREA_$(1)_SYNTH) \
  $(addprefix --stage ,$(R13_AREA_$(1)_STAGES)) $(addprefix --lef ,$(R13_AREA_$(1)_LEFS)) --liberty $(R13_AREA_FUNCTION_LIB) \
  --cts-log $(R13_AREA_$(1)_LOGS)/4_1_cts.log --setup $(3) --hold $(4) --banned $(R13_AREA_BANNED) \
  $(if $(R13_AREA_$(1)_BAN_STAGE),--ban-stage $(R13_AREA_$(1)_BAN_STAGE)) \
  $(if $(R13_AREA_$(1)_BAN_REFERENCE),--ban-reference $(R13_AREA_$(1)_BAN_REFERENCE)) \
  $(if $(R13_AREA_$(1)_CONFIG),--config $(R13_AREA_$(1)_CONFIG)) --out $(or $(5),$(R13_AREA_DIR))/$(R13_AREA_$(1)_NAME)

# r13_area_level LEVEL DESIGN: both corners' sessions side by side, then the table
define r13_area_level
	@mkdir -p $(R13_AREA_DIR)
	@$(foreach corner,slow fast,env CELL_SLACK_LIBERTY="$(call r13_area_libs_$(1),$(corner))" CELL_SLACK_NETLIST=$(R13_AREA_$(1)_NETLIST) \
	  CELL_SLACK_DESIGN=$(2) CELL_SLACK_SPEF=$(R13_AREA_$(1)_SPEF_$(corner)) CELL_SLACK_SDC=$(R13_AREA_$(1)_SDC) \
	  CELL_SLACK_CHECK=$(r13_area_check_$(corner)) CELL_SLACK_OUT=$(R13_AREA_DIR)/$(R13_AREA_$(1)_NAME).$(corner).slacks \
	  $(R13_AREA_STA) > $(R13_AREA_DIR)/$(R13_AREA_$(1)_NAME).$(corner).log 2>&1 &) wait
	@for corner in slow fast; do log=$(R13_AREA_DIR)/$(R13_AREA_$(1)_NAME).$$corner.log; \
	  grep -q '^output pins: [1-9]' $$log || { tail -n 5 $$log; echo "area table: no timing result in $$log"; exit 1; }; done
	@$(call r13_area_table,$(1),$(2),$(R13_AREA_DIR)/$(R13_AREA_$(1)_NAME).slow.slacks,$(R13_AREA_DIR)/$(R13_AREA_$(1)_NAME).fast.slacks)
endef

.PHONY: area-table-133r area-table-slice-133r area-table-top-133r area-table-earlier-133r area-table-133r-fails

area-table-133r: area-table-slice-133r area-table-top-133r ## standard-cell area by class of a routed slice and top (1.2's by default), with each class's worst slacks

area-table-slice-133r: $(R13_AREA_SLICE_BAN_REFERENCE) ## standard-cell area by class of a routed slice, with its utilization over the free core
	$(call r13_area_level,SLICE,rob_slice)
	@figure=$$(python3 eco/check_utilization.py --config $(R13_AREA_SLICE_CONFIG) --limit 53.0 $(addprefix --lef ,$(R13_AREA_SLICE_LEFS)) \
	  --def $(R13_AREA_SLICE_DEF) 2>&1); echo "$$figure"; echo "$$figure" | grep -q -E '^utilization: [0-9]+ cells, .*, (PASS|FAIL)$$'

area-table-top-133r: $(R13_AREA_TOP_BAN_REFERENCE) ## standard-cell area by class of a routed top
	$(call r13_area_level,TOP,rob_top)

# Earlier levels
# 1.0 and its kit-update ECO have no sign-off parasitics of the 1.0 slice, the 1.0
# top or the ECO top, so those take the flow's own SPEF of each corner. Every level
# is timed on its own release's constraints, and 1.0's on the installed kit, which
# still holds the banned cells. The ECO levels take their synthesis and stages from
# 1.0, which they start from.
R13_AREA_SLICE_100 = R13_AREA_SLICE_NAME=rob_slice_100 R13_AREA_SLICE_RESULTS=$(SLICE_RESULTS) \
  R13_AREA_SLICE_SPEF_slow=$(SLICE_RESULTS)/rob_slice_slow.spef R13_AREA_SLICE_SPEF_fast=$(SLICE_RESULTS)/rob_slice_fast.spef \
  R13_AREA_SLICE_SDC=constraints/rob_slice.func.sdc R13_AREA_CELL_LIB_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib R13_AREA_SLICE_BAN_REFERENCE=
R13_AREA_SLICE_ECO = R13_AREA_SLICE_NAME=rob_slice_eco R13_AREA_SLICE_RESULTS=$(SLICE_RESULTS) \
  R13_AREA_SLICE_DEF=$(ECO_SLICE_RESULTS)/6_final.def R13_AREA_SLICE_NETLIST=$(ECO_SLICE_RESULTS)/6_final.v \
  R13_AREA_SLICE_STAGES="$(call r13_area_stages,$(SLICE_RESULTS)) final=$(SLICE_RESULTS)/6_final.def" \
  R13_AREA_SLICE_DEF_STAGE=eco R13_AREA_SLICE_BAN_STAGE=eco R13_AREA_SLICE_RUN=$(BUILD)/signoff/rob_slice_eco \
  R13_AREA_SLICE_SDC=constraints/rob_slice.func.sdc R13_AREA_SLICE_BAN_REFERENCE=
R13_AREA_TOP_100 = R13_AREA_TOP_NAME=rob_top_100 R13_AREA_TOP_RESULTS=$(TOP_RESULTS) \
  R13_AREA_TOP_SPEF_slow=$(TOP_RESULTS)/rob_top_slow.spef R13_AREA_TOP_SPEF_fast=$(TOP_RESULTS)/rob_top_fast.spef \
  R13_AREA_TOP_SDC=constraints/rob_top.func.sdc R13_AREA_TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
  R13_AREA_CELL_LIB_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib R13_AREA_TOP_BAN_REFERENCE=
R13_AREA_TOP_ECO = R13_AREA_TOP_NAME=rob_top_eco R13_AREA_TOP_RESULTS=$(TOP_RESULTS) \
  R13_AREA_TOP_DEF=$(ECO_TOP_RESULTS)/6_final.def R13_AREA_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v \
  R13_AREA_TOP_STAGES="$(call r13_area_stages,$(TOP_RESULTS)) final=$(TOP_RESULTS)/6_final.def" \
  R13_AREA_TOP_DEF_STAGE=eco R13_AREA_TOP_BAN_STAGE=eco \
  R13_AREA_TOP_SPEF_slow=$(ECO_TOP_RESULTS)/rob_top_slow.spef R13_AREA_TOP_SPEF_fast=$(ECO_TOP_RESULTS)/rob_top_fast.spef \
  R13_AREA_TOP_SDC=constraints/rob_top.func.sdc R13_AREA_TOP_SLICE_VIEWS=$(ECO_TOP_VIEWS) R13_AREA_TOP_BAN_REFERENCE=
R13_AREA_TOP_110 = R13_AREA_TOP_NAME=rob_top_110 R13_AREA_TOP_RESULTS=$(TOP_RESULTS) \
  R13_AREA_TOP_DEF=$(CLEAR_RESULTS)/6_final.def R13_AREA_TOP_NETLIST=$(CLEAR_RESULTS)/6_final.v \
  R13_AREA_TOP_STAGES="$(call r13_area_stages,$(TOP_RESULTS)) final=$(TOP_RESULTS)/6_final.def eco=$(ECO_TOP_RESULTS)/6_final.def" \
  R13_AREA_TOP_DEF_STAGE=clear R13_AREA_TOP_BAN_STAGE=eco R13_AREA_TOP_RUN=$(BUILD)/signoff/rob_top_clear_record \
  R13_AREA_TOP_SDC=constraints/rob_top_clear.func.sdc R13_AREA_TOP_SLICE_VIEWS=$(CLEAR_VIEWS) R13_AREA_TOP_BAN_REFERENCE=

# The 1.0 levels are the reference for the cost of the ban on a layout without banned cells.
$(R13_AREA_DIR)/rob_slice_100.cells.tsv:
	@$(MAKE) --no-print-directory area-table-slice-133r $(R13_AREA_SLICE_100)

$(R13_AREA_DIR)/rob_top_100.cells.tsv:
	@$(MAKE) --no-print-directory area-table-top-133r $(R13_AREA_TOP_100)

area-table-earlier-133r: ## the same tables of the 1.0 slice and top, the kit-update ECO's slice and top, and the 1.1 top
	@$(MAKE) --no-print-directory area-table-slice-133r $(R13_AREA_SLICE_100)
	@$(MAKE) --no-print-directory area-table-slice-133r $(R13_AREA_SLICE_ECO)
	@$(MAKE) --no-print-directory area-table-top-133r $(R13_AREA_TOP_100)
	@$(MAKE) --no-print-directory area-table-top-133r $(R13_AREA_TOP_ECO)
	@$(MAKE) --no-print-directory area-table-top-133r $(R13_AREA_TOP_110)

# Bad inputs
# The slice's own slack files less one cell, with one line garbled, and a stage DEF
# that is not there must each fail the table, and a session on a missing SPEF the target.
R13_AREA_BAD = $(R13_AREA_DIR)/bad

area-table-133r-fails: area-table-slice-133r ## the area table rejects a missing timing result, an unread slack line, a missing stage and a missing SPEF
	@mkdir -p $(R13_AREA_BAD)
	@slacks=$(R13_AREA_DIR)/$(R13_AREA_SLICE_NAME); \
	cell=$$(awk -F'\t' '$$4 ~ /^logic/ { print $$1; exit }' $$slacks.cells.tsv); \
	awk -F'\t' -v cell="$$cell" '{ name = $$1; sub(/\/[^\/]*$$/, "", name) } name != cell' $$slacks.slow.slacks > $(R13_AREA_BAD)/dropped.slacks; \
	sed '5s/\t/ /' $$slacks.fast.slacks > $(R13_AREA_BAD)/garbled.slacks; \
	test -n "$$cell" && test $$(wc -l < $(R13_AREA_BAD)/dropped.slacks) -lt $$(wc -l < $$slacks.slow.slacks)
	@$(call r13_area_expect_fail,$(call r13_area_table,SLICE,rob_slice,$(R13_AREA_BAD)/dropped.slacks,$(R13_AREA_DIR)/$(R13_AREA_SLICE_NAME).fast.slacks,$(R13_AREA_BAD)),dropped,no setup result for 1 cells)
	@$(call r13_area_expect_fail,$(call r13_area_table,SLICE,rob_slice,$(R13_AREA_DIR)/$(R13_AREA_SLICE_NAME).slow.slacks,$(R13_AREA_BAD)/garbled.slacks,$(R13_AREA_BAD)),garbled,is not a pin and its slack)
	@$(call r13_area_expect_fail,$(MAKE) --no-print-directory area-table-slice-133r R13_AREA_DIR=$(R13_AREA_BAD) R13_AREA_SLICE_BAN_REFERENCE= \
	  R13_AREA_SLICE_STAGES="$(R13_AREA_SLICE_STAGES) extra=$(R13_AREA_BAD)/none.def",no_stage,missing input)
	@$(call r13_area_expect_fail,$(MAKE) --no-print-directory area-table-slice-133r R13_AREA_DIR=$(R13_AREA_BAD) R13_AREA_SLICE_BAN_REFERENCE= \
	  R13_AREA_SLICE_SPEF_slow=$(R13_AREA_BAD)/none.spef,no_spef,no timing result)

# r13_area_expect_fail COMMAND NAME REASON: COMMAND must fail, with REASON in its output
r13_area_expect_fail = if $(1) > $(R13_AREA_BAD)/$(2).log 2>&1; then echo "$(2): passed a bad input"; tail -n 3 $(R13_AREA_BAD)/$(2).log; exit 1; \
  elif grep -q '$(3)' $(R13_AREA_BAD)/$(2).log; then echo "$(2): rejected as it should be"; grep -m1 '$(3)' $(R13_AREA_BAD)/$(2).log; \
  else echo "$(2): failed for another reason"; tail -n 3 $(R13_AREA_BAD)/$(2).log; exit 1; fi
