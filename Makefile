# Each step's own rules stand in tools/*.mk and flow/*.mk.
.DEFAULT_GOAL := help

include flow/synth/settings.mk
-include tools/*.mk
-include flow/*.mk

.PHONY: help synth-tile synth-top synth-patterns eqcheck-tile early-tile early-top test

help:
	@echo "targets: synth-tile synth-top synth-patterns eqcheck-tile early-tile early-top test"

synth-tile: $(TILE_NETLIST)

synth-top: $(TOP_NETLIST)

# the tile at 4, 8 and 16 test patterns
synth-patterns: $(foreach count,4 8 16,$(SYNTH_DIR)/patterns$(count)/synth.v)

# constraints of each level, checked before layout
early-tile: $(TILE_NETLIST)
	signoff run signoff/sdfec_tile.toml --early $<

early-top: $(TOP_NETLIST)
	signoff run signoff/sdfec.toml --early $<

test:
	@echo "no tests yet"
	@exit 1
