# The low-power derivative (release 3.2): tile register revision 2 of the
# eight-pattern derivative with its memory clocks gated, as the cells
# sdfec8lp_tile and sdfec8lp, from synthesis to GDS in release 3.0's slot.
# Its sources come from scripts/sdfec8lp_sources.sh and the patches in
# lowpower/, its constraints are the sdfec8lp*.sdc files, its layout
# settings stand in flow/sdfec8lp.mk, and every stage runs the released
# scripts, which take the derivative's names and files by their variables.
LP := sdfec8lp
LP_TILE := sdfec8lp_tile
LP_DIR := build/sdfec8lp
LP_SRC := $(LP_DIR)/src
LP_SYNTH := $(LP_DIR)/synth
LP_PNR := $(LP_DIR)/pnr
LP_TILE_NETLIST := $(LP_SYNTH)/$(LP_TILE)/synth.v
LP_TOP_NETLIST := $(LP_SYNTH)/$(LP)/synth.v
LP_TILE_PNR := $(LP_PNR)/$(LP_TILE)
LP_TOP_PNR := $(LP_PNR)/$(LP)
LP_RTL_FILES = $(LP_SRC)/$(RTL_PACKAGE) $(filter-out $(LP_SRC)/$(RTL_PACKAGE),$(addprefix $(LP_SRC)/,$(RTL_FILES)))
LP_PATCHES := $(sort $(wildcard lowpower/*.patch))

.PHONY: sdfec8lp-sources sdfec8lp-synth-tile sdfec8lp-synth-top

$(LP_SRC)/.derived: $(ECO2_SRC)/.applied scripts/sdfec8lp_sources.sh $(LP_PATCHES)
	scripts/sdfec8lp_sources.sh $(ECO2_SRC) $(LP_SRC)

sdfec8lp-sources: $(LP_SRC)/.derived

# synthesis follows the RTL and the derivations, not the testbench
LP_RTL_INPUTS := $(ECO2_RTL_INPUTS) scripts/sdfec8lp_sources.sh $(LP_PATCHES)

$(LP_TILE_NETLIST): $(LP_RTL_INPUTS) tools/synth.tcl flow/synth/settings.mk constraints/$(LP_TILE).func.sdc \
		constraints/sdfec_tile.common.sdc constraints/sdfec_tile.drivers.sdc | $(LP_SRC)/.derived
	$(call synth_run,$(LP_TILE),$(LP_RTL_FILES),,,constraints/$(LP_TILE).func.sdc)

# the top, timed against the low-power tile's routed SS view
$(LP_TOP_NETLIST): $(LP_RTL_INPUTS) tools/synth.tcl flow/synth/settings.mk constraints/$(LP).func.sdc \
		constraints/sdfec.common.sdc constraints/sdfec.drivers.sdc $(LP_TILE_PNR)/$(LP_TILE)_ss.lib | $(LP_SRC)/.derived
	$(call synth_run,$(LP),$(LP_RTL_FILES),$(LP_TILE),$(LP_TILE_PNR)/$(LP_TILE)_ss.lib,constraints/$(LP).func.sdc)

sdfec8lp-synth-tile: $(LP_TILE_NETLIST)
sdfec8lp-synth-top: $(LP_TOP_NETLIST)

# the layout, by the released rules with the low-power levels' folders, names, constraints and settings
LP_PNR_VARS = PNR_DIR=$(LP_PNR) PNR_TILE_CELL=$(LP_TILE) PNR_TOP_CELL=$(LP) PNR_TILE_NETLIST=$(LP_TILE_NETLIST) \
	PNR_TOP_NETLIST=$(LP_TOP_NETLIST) PNR_TILE_SETTINGS="$(LP_TILE_SETTINGS)" \
	PNR_TOP_SETTINGS="$(LP_TOP_SETTINGS)" PNR_SETTINGS_DEPS=flow/sdfec8lp.mk

.PHONY: sdfec8lp-place-tile sdfec8lp-cts-tile sdfec8lp-grt-tile sdfec8lp-tile sdfec8lp-tile-views sdfec8lp-top sdfec8lp

sdfec8lp-place-tile: $(LP_TILE_NETLIST)
	$(MAKE) --no-print-directory place-tile $(LP_PNR_VARS)

sdfec8lp-cts-tile: $(LP_TILE_NETLIST)
	$(MAKE) --no-print-directory cts-tile $(LP_PNR_VARS)

sdfec8lp-grt-tile: $(LP_TILE_NETLIST)
	$(MAKE) --no-print-directory $(LP_TILE_PNR)/5_1_grt.odb $(LP_PNR_VARS)

sdfec8lp-tile: $(LP_TILE_NETLIST)
	$(MAKE) --no-print-directory route-tile gds-tile views-tile $(LP_PNR_VARS)

ifneq ($(PNR_TILE_CELL),$(LP_TILE))
$(LP_TILE_PNR)/$(LP_TILE)_ss.lib: $(LP_TILE_NETLIST)
	$(MAKE) --no-print-directory $@ $(LP_PNR_VARS)
endif

sdfec8lp-tile-views: $(LP_TILE_NETLIST)
	$(MAKE) --no-print-directory views-tile $(LP_PNR_VARS)

sdfec8lp-top: sdfec8lp-tile $(LP_TOP_NETLIST)
	$(MAKE) --no-print-directory route-top gds-top $(LP_PNR_VARS)

sdfec8lp: sdfec8lp-top
