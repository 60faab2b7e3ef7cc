# The eight-pattern derivative (release 3.0): register revision 1 of the
# tile at TEST_PATTERNS = 8, as the cells sdfec8_tile and sdfec8, from
# synthesis to GDS at 1.0 GHz with spare cells at both levels. Its sources
# come from scripts/sdfec8_sources.sh, its constraints are the sdfec8*.sdc
# files, its layout settings stand in flow/sdfec8.mk, and every stage runs
# the released scripts, which take the derivative's names and files by their
# variables.
D8 := sdfec8
D8_TILE := sdfec8_tile
D8_DIR := build/sdfec8
D8_SRC := $(D8_DIR)/src
D8_SYNTH := $(D8_DIR)/synth
D8_PNR := $(D8_DIR)/pnr
D8_TILE_NETLIST := $(D8_SYNTH)/$(D8_TILE)/synth.v
D8_TOP_NETLIST := $(D8_SYNTH)/$(D8)/synth.v
D8_TILE_PNR := $(D8_PNR)/$(D8_TILE)
D8_TOP_PNR := $(D8_PNR)/$(D8)
D8_RTL_FILES = $(D8_SRC)/$(RTL_PACKAGE) $(filter-out $(D8_SRC)/$(RTL_PACKAGE),$(addprefix $(D8_SRC)/,$(RTL_FILES)))
D8_PATCHES := $(sort $(wildcard derivative/*.patch))

.PHONY: sdfec8-sources sdfec8-synth-tile sdfec8-synth-top

$(D8_SRC)/.derived: $(ECO_SRC)/.applied scripts/sdfec8_sources.sh $(D8_PATCHES)
	scripts/sdfec8_sources.sh $(ECO_SRC) $(D8_SRC)

sdfec8-sources: $(D8_SRC)/.derived

# synthesis follows the RTL and the derivation, not the testbench
D8_RTL_INPUTS := $(RTL_FILES) eco/eco1_rtl.patch scripts/sdfec8_sources.sh $(D8_PATCHES)

$(D8_TILE_NETLIST): $(D8_RTL_INPUTS) tools/synth.tcl flow/synth/settings.mk constraints/$(D8_TILE).func.sdc \
		constraints/sdfec_tile.common.sdc constraints/sdfec_tile.drivers.sdc | $(D8_SRC)/.derived
	$(call synth_run,$(D8_TILE),$(D8_RTL_FILES),,,constraints/$(D8_TILE).func.sdc)

# the top, timed against the derivative tile's routed SS view
$(D8_TOP_NETLIST): $(D8_RTL_INPUTS) tools/synth.tcl flow/synth/settings.mk constraints/$(D8).func.sdc \
		constraints/sdfec.common.sdc constraints/sdfec.drivers.sdc $(D8_TILE_PNR)/$(D8_TILE)_ss.lib | $(D8_SRC)/.derived
	$(call synth_run,$(D8),$(D8_RTL_FILES),$(D8_TILE),$(D8_TILE_PNR)/$(D8_TILE)_ss.lib,constraints/$(D8).func.sdc)

sdfec8-synth-tile: $(D8_TILE_NETLIST)
sdfec8-synth-top: $(D8_TOP_NETLIST)

# the layout, by the released rules with the derivative's folders, names, constraints and settings
D8_PNR_VARS = PNR_DIR=$(D8_PNR) PNR_TILE_CELL=$(D8_TILE) PNR_TOP_CELL=$(D8) PNR_TILE_NETLIST=$(D8_TILE_NETLIST) \
	PNR_TOP_NETLIST=$(D8_TOP_NETLIST) PNR_TILE_SETTINGS="$(D8_TILE_SETTINGS)" \
	PNR_TOP_SETTINGS="$(D8_TOP_SETTINGS)" PNR_SETTINGS_DEPS=flow/sdfec8.mk

.PHONY: sdfec8-place-tile sdfec8-tile sdfec8-tile-views sdfec8-top sdfec8

sdfec8-place-tile: $(D8_TILE_NETLIST)
	$(MAKE) --no-print-directory place-tile $(D8_PNR_VARS)

sdfec8-tile: $(D8_TILE_NETLIST)
	$(MAKE) --no-print-directory route-tile gds-tile views-tile $(D8_PNR_VARS)

# the tile's SS view, which the top's synthesis reads, from a make of the
# outer level alone (inside, the released rule with the derivative's folder builds it)
ifneq ($(PNR_TILE_CELL),$(D8_TILE))
$(D8_TILE_PNR)/$(D8_TILE)_ss.lib: $(D8_TILE_NETLIST)
	$(MAKE) --no-print-directory $@ $(D8_PNR_VARS)
endif

sdfec8-tile-views: $(D8_TILE_NETLIST)
	$(MAKE) --no-print-directory views-tile $(D8_PNR_VARS)

sdfec8-top: sdfec8-tile $(D8_TOP_NETLIST)
	$(MAKE) --no-print-directory route-top gds-top $(D8_PNR_VARS)

sdfec8: sdfec8-top

# The routed tile against the derivative's RTL with scan_en and test_mode at
# 0 and the scan inputs free: the proof behind the func-mode cut of the scan
# inputs' setup at the tile.
.PHONY: sdfec8-equivalence-tile
sdfec8-equivalence-tile: $(D8_TILE_PNR)/6_final.v | $(D8_SRC)/.derived
	$(MAKE) --no-print-directory eqcheck-tile EQ_TOP=$(D8_TILE) EQ_RTL="$(D8_RTL_FILES)" \
		EQ_NETLIST=$(D8_TILE_PNR)/6_final.v EQ_HINTS=$(D8_SYNTH)/$(D8_TILE)/hints EQ_REMOVE_PORTS=scan_out

# the routed top likewise, its tiles compared at their pins
.PHONY: sdfec8-equivalence-top
sdfec8-equivalence-top: $(D8_TOP_PNR)/6_final.v | $(D8_SRC)/.derived
	$(MAKE) --no-print-directory eqcheck-tile EQ_TOP=$(D8) EQ_RTL="$(D8_RTL_FILES)" EQ_BLACKBOX=$(D8_TILE) \
		EQ_NETLIST=$(D8_TOP_PNR)/6_final.v EQ_HINTS=$(D8_SYNTH)/$(D8)/hints EQ_REMOVE_PORTS=scan_out

# Each proof must fail on a copy where one output flip-flop takes its scan
# enable from scan_in[0]. eqcheck finds the top's copy not equivalent
# (exit 1) and ends the tile's with no proof (exit 2); only exit 0 passes.
D8_EQ_FAULT := $(D8_DIR)/equivalence_fault
d8_eq_must_fail = grep -q 'Verdict: \(NOT-EQUIVALENT\|INCONCLUSIVE\)' build/eqcheck/$(1)_fault/run.log && \
	echo "$(1) with a scan enable on scan_in[0]: $$(grep -m1 -o 'Verdict: [A-Z -]*' build/eqcheck/$(1)_fault/run.log)"

.PHONY: sdfec8-equivalence-fail
sdfec8-equivalence-fail: $(D8_TILE_PNR)/6_final.v $(D8_TOP_PNR)/6_final.v | $(D8_SRC)/.derived
	mkdir -p $(D8_EQ_FAULT)
	$(call scan_func_tie,$(D8_TILE_PNR)/6_final.v,$(SCAN_FUNC_TILE_FLOP),$(D8_EQ_FAULT)/tile.v)
	$(call scan_func_tie,$(D8_TOP_PNR)/6_final.v,$(SCAN_FUNC_TOP_FLOP),$(D8_EQ_FAULT)/top.v)
	! $(MAKE) --no-print-directory eqcheck-tile EQ_TOP=$(D8_TILE) EQ_RTL="$(D8_RTL_FILES)" \
		EQ_NETLIST=$(D8_EQ_FAULT)/tile.v EQ_HINTS=$(D8_SYNTH)/$(D8_TILE)/hints \
		EQ_REMOVE_PORTS=scan_out EQ_TILE_DIR=build/eqcheck/$(D8_TILE)_fault
	$(call d8_eq_must_fail,$(D8_TILE))
	! $(MAKE) --no-print-directory eqcheck-tile EQ_TOP=$(D8) EQ_RTL="$(D8_RTL_FILES)" EQ_BLACKBOX=$(D8_TILE) \
		EQ_NETLIST=$(D8_EQ_FAULT)/top.v EQ_HINTS=$(D8_SYNTH)/$(D8)/hints \
		EQ_REMOVE_PORTS=scan_out EQ_TILE_DIR=build/eqcheck/$(D8)_fault
	$(call d8_eq_must_fail,$(D8))

# the hand-off views of both levels and their model check
D8_HANDOFF = HANDOFF_TILE_CELL=$(D8_TILE) HANDOFF_TOP_CELL=$(D8) HANDOFF_TILE_PNR=$(D8_TILE_PNR) \
	HANDOFF_TOP_PNR=$(D8_TOP_PNR) HANDOFF_DIR=$(D8_DIR)/handoff CHECK_TILE_CELL=$(D8_TILE) CHECK_TOP_CELL=$(D8)

.PHONY: sdfec8-handoff sdfec8-handoff-check
sdfec8-handoff: sdfec8-top
	$(MAKE) --no-print-directory handoff $(D8_HANDOFF)

sdfec8-handoff-check: sdfec8-top
	$(MAKE) --no-print-directory handoff-check $(D8_HANDOFF)
