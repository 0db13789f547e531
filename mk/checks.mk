# Own checks on placed layouts
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT_REF = $${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
SRAM_VIEWS = $(foreach m,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,\
  --lef $(KIT_REF)/sg13g2_sram/lef/$(m).lef --lib $(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: check-placed-slice
check-placed-slice: ## placed slice: no unconstrained endpoint or unmatched constraint, legal macros, supplies connected
	python3 scripts/check_placed.py --def $(SLICE_RESULTS)/3_place.def \
	  --lef $(KIT_LEF)/sg13g2_tech.lef --lef $(KIT_LEF)/sg13g2_stdcell.lef \
	  --lib $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS) \
	  --sdc $(SLICE_SDC)
