SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-layouts signoff-tile signoff-top

# both levels from synthesis to GDS, the tile's views with them
signoff-layouts: $(TILE_PNR)/6_final.gds $(TILE_PNR)/sdfec_tile.lef \
	$(foreach corner,ss tt ff,$(TILE_PNR)/sdfec_tile_$(corner).lib) $(TOP_PNR)/6_final.gds route-tile route-top

signoff-tile: $(TILE_PNR)/6_final.gds $(TILE_PNR)/sdfec_tile.lef
	signoff run signoff/sdfec_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: $(TOP_PNR)/6_final.gds
	signoff run signoff/sdfec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The top's run needs the tile's, so the tile goes first. Every step runs,
# and the target fails at the end if any of them failed.
SIGNOFF_FAILED := build/signoff/failed

signoff: signoff-layouts
	mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	signoff run signoff/sdfec_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED)
	signoff run signoff/sdfec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED)
	$(if $(wildcard tools/checks.mk),$(MAKE) --no-print-directory checks || touch $(SIGNOFF_FAILED),@echo "signoff: no project checks")
	@test ! -e $(SIGNOFF_FAILED) || { echo "signoff: a step failed"; exit 1; }
