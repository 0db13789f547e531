# Extra DRC rules on the 1.2 top without its slices
# The latch-up group did not finish on the whole top within sign-off's time-out.
# This run takes the four rob_slice instances and their cell tree out of the top's
# merged GDS and runs the same extra rules on what is left, so that the spine, the
# bands and their rows are judged on their own. The slice has its own run
# (drc-extra-133); the edges where a slice meets the top are judged by neither.
SPINE_DIR := $(GRADE_DIR)/drc_spine

# The top GDS is named by the relative path of the sign-off configuration, not by
# the layout build's absolute one, so that a newer GDS reruns the cut but this
# target never starts the layout build itself.
SPINE_TOP_GDS := $(GRADE_DIR)/rob_top/flow/results/ihp-sg13g2/rob_top/base/6_final.gds
SPINE_GDS := $(SPINE_DIR)/rob_top_spine.gds
SPINE_VARIANT := $(SPINE_DIR)/rob_top_133-spine.toml
SPINE_CUT = $${PYTHON_EXE:-python3} flow/scripts/top_without_slices.py --top rob_top --macro rob_slice

$(SPINE_GDS): $(SPINE_TOP_GDS) flow/scripts/top_without_slices.py
	mkdir -p $(@D)
	$(SPINE_CUT) --count 4 $< $(SPINE_DIR)/rob_top_spine.new.gds
	mv $(SPINE_DIR)/rob_top_spine.new.gds $@

.PHONY: drc-spine-133 drc-spine-133-fails

drc-spine-133: $(SPINE_GDS) ## the kit's extra DRC rules on the 1.2 top's GDS with its four slices taken out
	@sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's|^gds = "$$layout/6_final.gds"$$|gds = "$(SPINE_GDS)"|' signoff/rob_top_133.toml > $(SPINE_VARIANT)
	@grep -q '^extra_rules = true$$' $(SPINE_VARIANT) || { echo "drc-spine-133: no extra_rules line to turn on"; exit 1; }
	@test "$$(grep -c '^gds = "$(SPINE_GDS)"$$' $(SPINE_VARIANT))" = 1 || { echo "drc-spine-133: no gds line in [files] to replace"; exit 1; }
	@md5sum $(SPINE_TOP_GDS) $(SPINE_GDS)
	@start=$$(date +%s); status=0; \
	signoff run $(SPINE_VARIANT) --only drc -j $(DRC_THREADS) --out $(SPINE_DIR)/rob_top_133-spine \
	  > $(SPINE_DIR)/rob_top_133-spine.log 2>&1 || status=1; \
	echo "rob_top_133-spine: $$(tail -n 1 $(SPINE_DIR)/rob_top_133-spine.log), $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The cut must refuse a wrong macro name and a top with another number of slices.
drc-spine-133-fails: ## the slice cut rejects a macro that the top does not hold and a wrong instance count
	@mkdir -p $(SPINE_DIR)
	@! $(SPINE_CUT) --count 4 --macro rob_slice_x $(SPINE_TOP_GDS) $(SPINE_DIR)/bad.gds 2> $(SPINE_DIR)/bad_name.log
	@grep -q ': no cell rob_slice_x$$' $(SPINE_DIR)/bad_name.log
	@! $(SPINE_CUT) --count 5 $(SPINE_TOP_GDS) $(SPINE_DIR)/bad.gds 2> $(SPINE_DIR)/bad_count.log
	@grep -q ': rob_top holds 4 instances of rob_slice, not 5$$' $(SPINE_DIR)/bad_count.log
	@test ! -e $(SPINE_DIR)/bad.gds
	@cat $(SPINE_DIR)/bad_name.log $(SPINE_DIR)/bad_count.log

# Latch-up rules on row tiles of the top without its slices
# The latch-up group took 10,794 s of sign-off's 10,800 s time-out on the whole top
# without slices, because it runs flat on one core. The same extra rules run here on
# tiles of whole row pairs, which keep every kit cell and drop the routing, so only the
# rules on the cells' own layers (the latch-up group, wells, implants) are read from
# these runs; each run also fails the database's cells and wires, which the tiles lack.
# TILE_COUNT splits finer, TILE_RUN picks the tiles to run (default: all).
TILE_COUNT ?= 8
TILE_DIR = $(GRADE_DIR)/drc_tiles$(filter-out 8,$(TILE_COUNT))
TILE_RUN ?= $(shell seq 0 $$(( $(TILE_COUNT) - 1 )))
TILE_JOBS := 4
TILE_DEF := $(GRADE_DIR)/rob_top/flow/results/ihp-sg13g2/rob_top/base/6_final.def

$(TILE_DIR)/tiles.txt: $(SPINE_GDS) $(TILE_DEF) flow/scripts/gds_row_tiles.py
	mkdir -p $(@D)
	$${PYTHON_EXE:-python3} flow/scripts/gds_row_tiles.py $(SPINE_GDS) $(TILE_DIR)/rob_top_tile --def $(TILE_DEF) \
	  --top rob_top --tiles $(TILE_COUNT) > $@.new
	mv $@.new $@

.PHONY: drc-tiles-133
drc-tiles-133: $(TILE_DIR)/tiles.txt ## the kit's extra DRC rules on row tiles of the 1.2 top without its slices, for the latch-up group
	@cat $<
	@for tile in $(TILE_RUN); do \
	  sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	    -e 's|^gds = "$$layout/6_final.gds"$$|gds = "$(TILE_DIR)/rob_top_tile'$$tile'.gds"|' signoff/rob_top_133.toml > $(TILE_DIR)/rob_top_133-tile$$tile.toml; \
	  grep -q '^extra_rules = true$$' $(TILE_DIR)/rob_top_133-tile$$tile.toml || { echo "drc-tiles-133: no extra_rules line"; exit 1; }; \
	  grep -q '^gds = "$(TILE_DIR)/rob_top_tile'$$tile'.gds"$$' $(TILE_DIR)/rob_top_133-tile$$tile.toml || { echo "drc-tiles-133: no gds line"; exit 1; }; \
	done
	@for tile in $(TILE_RUN); do echo $$tile; done | xargs -P $(TILE_JOBS) -I{} sh -c \
	  'signoff run $(TILE_DIR)/rob_top_133-tile{}.toml --only drc -j 2 --out $(TILE_DIR)/rob_top_133-tile{} > $(TILE_DIR)/rob_top_133-tile{}.log 2>&1; true'
	@python3 scripts/drc_tile_summary.py $(TILE_DIR) $(TILE_RUN)

# The tiler must refuse a wrong top cell and more tiles than row pairs; the summary
# must refuse a folder without runs.
.PHONY: drc-tiles-133-fails
drc-tiles-133-fails: $(SPINE_GDS) ## the row tiler and the tile summary reject bad inputs
	@mkdir -p $(TILE_DIR)/bad
	@! $${PYTHON_EXE:-python3} flow/scripts/gds_row_tiles.py $(SPINE_GDS) $(TILE_DIR)/bad/tile --def $(TILE_DEF) --top rob_topx --tiles 2 2> $(TILE_DIR)/bad/top.log
	@grep -q ': no top cell rob_topx$$' $(TILE_DIR)/bad/top.log
	@! $${PYTHON_EXE:-python3} flow/scripts/gds_row_tiles.py $(SPINE_GDS) $(TILE_DIR)/bad/tile --def $(TILE_DEF) --top rob_top --tiles 400 2> $(TILE_DIR)/bad/count.log
	@grep -q '^could not make 400 tiles' $(TILE_DIR)/bad/count.log
	@! python3 scripts/drc_tile_summary.py $(TILE_DIR)/bad 0 1 > $(TILE_DIR)/bad/summary.log
	@grep -q 'FAIL$$' $(TILE_DIR)/bad/summary.log
	@cat $(TILE_DIR)/bad/top.log $(TILE_DIR)/bad/count.log; tail -n 1 $(TILE_DIR)/bad/summary.log
