SYNTH_THREADS ?= 4
# the top is timed against the routed tile's SS view, which make builds first
TILE_LIB ?= build/pnr/sdfec_tile/sdfec_tile_ss.lib
SYNTH_INPUTS = tools/synth.tcl flow/synth/settings.mk

# $(1) top, $(2) sources, $(3) black boxes, $(4) their views, $(5) the constraints where not the level's own

synth_run = mkdir -p $(@D) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_SDC=$(or $(5),constraints/$(1).func.sdc) \
	SYNTH_FILES="$(2)" SYNTH_BLACKBOX="$(3)" SYNTH_LIBS="$(SYNTH_LIBS) $(4)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn tools/synth.tcl >$(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(TILE_NETLIST): $(RTL_FILES) $(SYNTH_INPUTS) $(wildcard constraints/sdfec_tile.*.sdc)
	$(call synth_run,sdfec_tile,$(RTL_FILES),)

# the tile is a black box at the top, timed by its Liberty view
$(TOP_NETLIST): $(RTL_FILES) $(SYNTH_INPUTS) $(wildcard constraints/sdfec.*.sdc) $(TILE_LIB)
	$(call synth_run,sdfec,$(RTL_FILES),sdfec_tile,$(TILE_LIB))

# the tile with another TEST_PATTERNS, from a copy of the package
.PRECIOUS: $(SYNTH_DIR)/patterns%/sdfec_pkg.sv
$(SYNTH_DIR)/patterns%/sdfec_pkg.sv: $(RTL_PACKAGE)
	mkdir -p $(@D)
	sed 's/\(TEST_PATTERNS = \)[0-9]*;/\1$*;/' $< >$@
	grep -q 'TEST_PATTERNS = $*;' $@

$(SYNTH_DIR)/patterns%/synth.v: $(SYNTH_DIR)/patterns%/sdfec_pkg.sv $(RTL_FILES) $(SYNTH_INPUTS) \
		$(wildcard constraints/sdfec_tile.*.sdc)
	$(call synth_run,sdfec_tile,$< $(filter-out $(RTL_PACKAGE),$(RTL_FILES)),)
