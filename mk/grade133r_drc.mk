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

# Design rules across the slices' edges (scripts/slice_edges.py). Sign-off judges
# the top with its slices taken out of the GDS, and each slice alone, so no
# sign-off run sees both sides of an edge. This runs the kit's deck, main and
# extra rules without density, on a band of the merged 1.3 top GDS along every
# slice edge, R13_EDGE_BAND um on each side, and counts each marker that is more
# than 1 um from the band's cut lines; latch-up rules are left out (whole wells
# and taps only). The deck's exit status also counts markers, so the judge reads
# its logs and report instead.
R13_EDGE_BAND ?= 10
R13_EDGE_DIR = $(R13_DIR)/drc_edges
R13_KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
# the deck's report and log stem; expanded inside r13_edges, whose $(1) is the folder
R13_EDGE_DECK = $(1)/deck/edges_slice_edges

# r13_edges FOLDER EXTRA: the band cut into FOLDER (EXTRA: --bad), the deck run on
# it and its report judged; one shell command
r13_edges = rm -rf $(1) && mkdir -p $(1) \
  && $${PYTHON_EXE:-python3} scripts/slice_edges.py cut --gds $(R13_TOP_GDS) --top rob_top --macro rob_slice \
       --count 4 --outline 1420 1030 --band $(R13_EDGE_BAND) --out $(1)/edges.gds --json $(1)/edges.json $(2) \
  && { (cd $(1) && $${PYTHON_EXE:-python3} $(R13_KIT_DRC) --path=edges.gds --topcell=slice_edges \
       --run_mode=flat --no_density --run_dir=deck > deck.log 2>&1); true; } \
  && $${PYTHON_EXE:-python3} scripts/slice_edges.py judge --json $(1)/edges.json --report $(R13_EDGE_DECK)_full.lyrdb \
       --log $(R13_EDGE_DECK)_main.log --log $(R13_EDGE_DECK)_sg13g2_maximal.log

.PHONY: drc-edges-133r drc-edges-133r-fails
drc-edges-133r: $(R13_TOP_GDS) scripts/slice_edges.py ## the kit's DRC rules across the edges where the 1.3 slices meet the top
	@$(call r13_edges,$(R13_EDGE_DIR),)

drc-edges-133r-fails: $(R13_TOP_GDS) scripts/slice_edges.py ## the edge check rejects a band with a Metal2 square on a slice's edge
	@if ( $(call r13_edges,$(R13_EDGE_DIR)_bad,--bad) ) > $(R13_EDGE_DIR)_bad.log 2>&1; then \
	  echo "drc-edges-133r: passed a bad input"; tail -n 5 $(R13_EDGE_DIR)_bad.log; exit 1; fi; \
	if ! grep -q '^marker M2.a at' $(R13_EDGE_DIR)_bad.log; then \
	  echo "drc-edges-133r: failed the bad input without its Metal2 width marker"; tail -n 5 $(R13_EDGE_DIR)_bad.log; exit 1; fi; \
	echo "drc-edges-133r: rejected as it should be"; grep -E '^(marker|FAIL)' $(R13_EDGE_DIR)_bad.log
