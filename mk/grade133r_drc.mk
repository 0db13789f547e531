# Extra DRC rules on 1.3's GDS
# Each run is a sign-off drc run of a copy of a 1.3 configuration with the extra
# rules on, and for the tiles with another GDS, so that a pending row can name its
# items alone.
R13_DRC_DIR := $(R13_DIR)/drc
R13_DRC_CONFIGS ?= rob_slice_133r rob_top_133r

# Sign-off multiplies every tool's time-out by its patience setting. The latch-up
# group alone took 10,794 s of the 180 minutes allowed on 1.2's top without slices,
# so a whole-top run sets R13_DRC_PATIENCE=2 (empty: sign-off's default).
R13_DRC_PATIENCE ?=

# r13_drc_variant CONFIG GDS VARIANT: CONFIG's copy with the extra rules on, with
# GDS in place of the layout's when GDS is not empty, and with R13_DRC_PATIENCE
# after the include line when it is set; one shell command
r13_drc_variant = sed -e 's/^extra_rules = false$$/extra_rules = true/' \
  $(if $(R13_DRC_PATIENCE),-e '/^include = /a patience = $(R13_DRC_PATIENCE)') \
  $(if $(2),-e 's|^gds = "$$layout/6_final.gds"$$|gds = "$(2)"|') signoff/$(1).toml > $(3) \
  && { grep -q '^extra_rules = true$$' $(3) || { echo "$(3): no extra_rules line to turn on"; exit 1; }; } \
  $(if $(2),&& { test "$$(grep -c '^gds = "$(2)"$$' $(3))" = 1 || { echo "$(3): no gds line in [files] to replace"; exit 1; }; }) \
  $(if $(R13_DRC_PATIENCE),&& { test "$$(grep -c '^patience = $(R13_DRC_PATIENCE)$$' $(3))" = 1 || { echo "$(3): no include line to set patience after"; exit 1; }; })

.PHONY: drc-extra-133r
drc-extra-133r: ## the kit's extra DRC rules on 1.3's slice and top GDS, a sign-off drc run each (R13_DRC_CONFIGS picks them)
	@mkdir -p $(R13_DRC_DIR)
	@$(foreach config,$(R13_DRC_CONFIGS),$(call r13_drc_variant,$(config),,$(R13_DRC_DIR)/$(config)-extra.toml);)
	@status=0; for config in $(R13_DRC_CONFIGS); do \
	  start=$$(date +%s); \
	  signoff run $(R13_DRC_DIR)/$$config-extra.toml --only drc -j $(DRC_THREADS) --out $(R13_DRC_DIR)/$$config-extra \
	    > $(R13_DRC_DIR)/$$config-extra.log 2>&1 || status=1; \
	  echo "$$config-extra: $$(tail -n 1 $(R13_DRC_DIR)/$$config-extra.log), $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

# Latch-up rules on row tiles of the 1.3 top without its slices, as 1.2's
# (mk/grade133_spine_drc.mk): the slices taken out of the merged GDS, then tiles of
# whole row pairs that keep every kit cell and drop the routing. 1.2's eighth tile
# did not finish in two hours, so 1.3 starts with 24 tiles. Each run is kept under
# the name that the tile summary reads.
R13_TILE_COUNT ?= 24
R13_TILE_DIR = $(R13_DIR)/drc_tiles$(R13_TILE_COUNT)
R13_TILE_RUN ?= $(shell seq 0 $$(( $(R13_TILE_COUNT) - 1 )))
R13_TILE_JOBS ?= 4
# The top's GDS and DEF are named by relative paths, not by the layout rules' absolute
# ones, so that a newer GDS reruns the cut but these targets never start the layout.
R13_TOP_GDS := $(R13_DIR)/rob_top/flow/results/ihp-sg13g2/rob_top/base/6_final.gds
R13_TILE_DEF := $(R13_DIR)/rob_top/flow/results/ihp-sg13g2/rob_top/base/6_final.def
R13_SPINE_GDS := $(R13_DIR)/drc_spine/rob_top_spine.gds

$(R13_SPINE_GDS): $(R13_TOP_GDS) flow/scripts/top_without_slices.py
	mkdir -p $(@D)
	$(SPINE_CUT) --count 4 $< $(@D)/rob_top_spine.new.gds
	mv $(@D)/rob_top_spine.new.gds $@

$(R13_TILE_DIR)/tiles.txt: $(R13_SPINE_GDS) $(R13_TILE_DEF) flow/scripts/gds_row_tiles.py
	mkdir -p $(@D)
	$${PYTHON_EXE:-python3} flow/scripts/gds_row_tiles.py $(R13_SPINE_GDS) $(R13_TILE_DIR)/rob_top_tile --def $(R13_TILE_DEF) \
	  --top rob_top --tiles $(R13_TILE_COUNT) > $@.new
	mv $@.new $@

.PHONY: drc-tiles-133r
drc-tiles-133r: $(R13_TILE_DIR)/tiles.txt ## the kit's extra DRC rules on row tiles of the 1.3 top without its slices, for the latch-up group
	@cat $<
	@$(foreach tile,$(R13_TILE_RUN),$(call r13_drc_variant,rob_top_133r,$(R13_TILE_DIR)/rob_top_tile$(tile).gds,$(R13_TILE_DIR)/rob_top_133r-tile$(tile).toml);)
	@for tile in $(R13_TILE_RUN); do echo $$tile; done | xargs -P $(R13_TILE_JOBS) -I{} sh -c \
	  'signoff run $(R13_TILE_DIR)/rob_top_133r-tile{}.toml --only drc -j 2 --out $(R13_TILE_DIR)/rob_top_133-tile{} > $(R13_TILE_DIR)/rob_top_133-tile{}.log 2>&1; true'
	@python3 scripts/drc_tile_summary.py $(R13_TILE_DIR) $(R13_TILE_RUN)
