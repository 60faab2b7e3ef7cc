SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-layouts signoff-tile signoff-top

# both levels from synthesis to GDS, the tile's views with them
signoff-layouts: $(TILE_PNR)/6_final.gds $(TILE_PNR)/sdfec_tile.lef \
	$(foreach corner,ss tt ff,$(TILE_PNR)/sdfec_tile_$(corner).lib) $(TOP_PNR)/6_final.gds route-tile route-top

signoff-tile: $(TILE_PNR)/6_final.gds $(TILE_PNR)/sdfec_tile.lef
	signoff run signoff/sdfec_tile.toml -j $(SIGNOFF_JOBS)

signoff-top: $(TOP_PNR)/6_final.gds
	signoff run signoff/sdfec.toml -j $(SIGNOFF_JOBS)

# The top's run needs the tile's, so the tile goes first; every step runs,
# and the target fails if any of them failed.
signoff: signoff-layouts
	status=0; \
	signoff run signoff/sdfec_tile.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/sdfec.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(if $(wildcard tools/checks.mk),$(MAKE) --no-print-directory checks || status=1;,echo "signoff: no checks.mk";) \
	exit $$status
