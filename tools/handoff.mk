HANDOFF_TILE_PNR ?= build/pnr/sdfec_tile
HANDOFF_TOP_PNR ?= build/pnr/sdfec
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_TOOL := laypnr -threads $(HANDOFF_THREADS) -exit -no_splash
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= python3

# The routed layouts are taken as they stand. Named by absolute path they
# match none of the layout rules, so a hand-off never reruns a layout step.
HANDOFF_TILE_LAYOUT = $(abspath $(HANDOFF_TILE_PNR))
HANDOFF_TOP_LAYOUT = $(abspath $(HANDOFF_TOP_PNR))

# one session a view, logged beside the views
handoff_session = mkdir -p $(@D)/logs && env $(2) $(HANDOFF_TOOL) -log $(@D)/logs/$(@F).log $(1) >/dev/null 2>&1 || \
	{ grep -v '^read ' $(@D)/logs/$(@F).log | tail -20; exit 1; }

handoff_views = $(foreach name,$(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib \
	$(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc),$(HANDOFF_DIR)/$(1)/$(name))

# the views of one level: $(1) level, $(2) routed layout, $(3) what the timing views read besides,
# $(4) what the SDC reads besides, $(5) the settings that load the layout flat
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/6_final.gds
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(2)/6_final.v
	mkdir -p $$(@D) && cp $$< $$@

# ASAP7 has one extraction rule set, so every corner gets the same parasitics
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(2)/6_final.spef
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(2)/6_final.odb flow/abstract.tcl flow/abstract_tracks.tcl
	$$(call handoff_session,flow/abstract.tcl,LEVEL=$(1) LAYOUT_DIR=$(2) STAGE=6_final ABSTRACT_LEF=$$@)

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(2)/6_final.odb $(2)/6_final.spef $(2)/6_final.v flow/timing_view.tcl \
		constraints/$(1).func.sdc constraints/$(1).common.sdc $(3)
	$$(call handoff_session,flow/timing_view.tcl,LEVEL=$(1) LAYOUT_DIR=$(2) STAGE=6_final VIEW_CORNER=$$* \
		VIEW_DIR=$$(@D) TILE_VIEW_DIR=$(HANDOFF_DIR)/sdfec_tile)

# the layout as sign-off reads it, the top with its tiles flat, at SS
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(2)/6_final.spef $(2)/6_final.v $(4) flow/standalone_sdc.tcl scripts/check_load.tcl \
		constraints/$(1).%.sdc constraints/$(1).common.sdc constraints/$(1).drivers.sdc
	mkdir -p $$(@D)/logs && env CHECK_CORNER=ss CHECK_MODE=$$* $(5) SDC_OUT=$$@.part \
		$$(HANDOFF_STA) flow/standalone_sdc.tcl >$$(@D)/logs/$$(@F).log 2>&1 && mv $$@.part $$@ || \
		{ grep -m 3 -i '^error' $$(@D)/logs/$$(@F).log; exit 1; }
endef

HANDOFF_TILE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdfec_tile/sdfec_tile_$(corner).lib)

HANDOFF_TILE_FLAT = CHECK_DESIGN=sdfec_tile CHECK_NETLIST=$(HANDOFF_TILE_LAYOUT)/6_final.v \
	CHECK_SPEF=$(HANDOFF_TILE_LAYOUT)/6_final.spef
HANDOFF_TOP_FLAT = CHECK_TOP_NETLIST=$(HANDOFF_TOP_LAYOUT)/6_final.v CHECK_TOP_SPEF=$(HANDOFF_TOP_LAYOUT)/6_final.spef \
	CHECK_TILE_NETLIST=$(HANDOFF_TILE_LAYOUT)/6_final.v CHECK_TILE_SPEF=$(HANDOFF_TILE_LAYOUT)/6_final.spef

$(eval $(call handoff_level,sdfec_tile,$(HANDOFF_TILE_LAYOUT),,,$(HANDOFF_TILE_FLAT)))
$(eval $(call handoff_level,sdfec,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TILE_VIEWS),\
	$(HANDOFF_TILE_LAYOUT)/6_final.v $(HANDOFF_TILE_LAYOUT)/6_final.spef,$(HANDOFF_TOP_FLAT)))

.PHONY: handoff handoff-tile handoff-top handoff-check handoff-check-fail handoff-figures handoff-figures-tile

handoff-tile: $(call handoff_views,sdfec_tile)
handoff-top: $(call handoff_views,sdfec)
handoff: handoff-tile handoff-top

# model check: every arc against flat timing at SS and FF, the abstract against the DEF

HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/check
HANDOFF_STA := sta -no_init -exit
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7
HANDOFF_KIT_LEFS := $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(HANDOFF_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(HANDOFF_KIT)/lef/fakeram_256x64.lef $(HANDOFF_KIT)/lef/fakeregfile_128x64.lef

# figures go to a scratch name first, so that a run cut short leaves none behind
handoff_flat = mkdir -p $(@D) && env $(1) CHECK_FIGURES=$@.part $(HANDOFF_STA) scripts/handoff_flat.tcl >$(basename $@).log 2>&1 \
	&& mv $@.part $@ || { grep -m 3 -i '^error' $(basename $@).log; exit 1; }

$(HANDOFF_CHECK_DIR)/sdfec_tile_%.flat: $(HANDOFF_TILE_LAYOUT)/6_final.v $(HANDOFF_TILE_LAYOUT)/6_final.spef \
		scripts/handoff_flat.tcl scripts/check_load.tcl constraints/sdfec_tile.func.sdc constraints/sdfec_tile.common.sdc
	$(call handoff_flat,CHECK_CORNER=$* CHECK_DESIGN=sdfec_tile CHECK_NETLIST=$< CHECK_SPEF=$(word 2,$^))

# the top with every tile flat, each read from the tile's netlist and SPEF
$(HANDOFF_CHECK_DIR)/sdfec_%.flat: $(HANDOFF_TOP_LAYOUT)/6_final.v $(HANDOFF_TOP_LAYOUT)/6_final.spef \
		$(HANDOFF_TILE_LAYOUT)/6_final.v $(HANDOFF_TILE_LAYOUT)/6_final.spef \
		scripts/handoff_flat.tcl scripts/check_load.tcl constraints/sdfec.func.sdc constraints/sdfec.common.sdc
	$(call handoff_flat,CHECK_CORNER=$* CHECK_TOP_NETLIST=$< CHECK_TOP_SPEF=$(word 2,$^) \
		CHECK_TILE_NETLIST=$(word 3,$^) CHECK_TILE_SPEF=$(word 4,$^))

# each level's standalone SDC timed beside the constraints it came from, at SS,
# on the layout loaded as sign-off loads it ($(5))
handoff_sdc_run = env CHECK_CORNER=ss CHECK_MODE=$(3) CHECK_SDC=$(4) CHECK_SDC_ROLE=$(6) \
	$(5) CHECK_SLACKS=$@.$(6) $(HANDOFF_STA) scripts/handoff_sdc.tcl >$@.$(6).log 2>&1 || \
	{ grep -m 3 -i '^error' $@.$(6).log; exit 1; }

handoff_sdc = mkdir -p $(@D) && \
	$(call handoff_sdc_run,$(1),$(2),$(3),constraints/$(1).$(3).sdc,$(4),project) && \
	$(call handoff_sdc_run,$(1),$(2),$(3),$(HANDOFF_DIR)/$(1)/$(1).$(3).sdc,$(4),standalone) && \
	cat $@.project $@.standalone > $@.part && mv $@.part $@

$(HANDOFF_CHECK_DIR)/sdfec_tile.%.slacks: $(HANDOFF_DIR)/sdfec_tile/sdfec_tile.%.sdc constraints/sdfec_tile.%.sdc \
		$(HANDOFF_TILE_LAYOUT)/6_final.v $(HANDOFF_TILE_LAYOUT)/6_final.spef scripts/handoff_sdc.tcl scripts/check_load.tcl
	$(call handoff_sdc,sdfec_tile,$(HANDOFF_TILE_LAYOUT),$*,$(HANDOFF_TILE_FLAT))

$(HANDOFF_CHECK_DIR)/sdfec.%.slacks: $(HANDOFF_DIR)/sdfec/sdfec.%.sdc constraints/sdfec.%.sdc \
		$(HANDOFF_TOP_LAYOUT)/6_final.v $(HANDOFF_TOP_LAYOUT)/6_final.spef \
		$(HANDOFF_TILE_LAYOUT)/6_final.v $(HANDOFF_TILE_LAYOUT)/6_final.spef \
		scripts/handoff_sdc.tcl scripts/check_load.tcl
	$(call handoff_sdc,sdfec,$(HANDOFF_TOP_LAYOUT),$*,$(HANDOFF_TOP_FLAT))

handoff_check = $(HANDOFF_PYTHON) scripts/check_handoff.py --level $(1) --views $(HANDOFF_DIR)/$(1) \
	--layout $(2) --lefs $(HANDOFF_KIT_LEFS) $(3) \
	--flat $(foreach corner,ss ff,$(corner)=$(HANDOFF_CHECK_DIR)/$(1)_$(corner).flat) \
	--slacks $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_DIR)/$(1).$(mode).slacks)

handoff_figures = $(foreach corner,ss ff,$(HANDOFF_CHECK_DIR)/$(1)_$(corner).flat) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_DIR)/$(1).$(mode).slacks)

handoff-figures: $(call handoff_figures,sdfec_tile) $(call handoff_figures,sdfec)
handoff-figures-tile: $(call handoff_figures,sdfec_tile)

# the views first, one session at a time, then the timing runs four at a time
handoff-check:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -j 4 handoff-figures
	status=0; \
	$(call handoff_check,sdfec_tile,$(HANDOFF_TILE_LAYOUT),) > $(HANDOFF_CHECK_DIR)/sdfec_tile.report || status=1; \
	cat $(HANDOFF_CHECK_DIR)/sdfec_tile.report; \
	$(call handoff_check,sdfec,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_DIR)/sdfec_tile/sdfec_tile.lef) \
		> $(HANDOFF_CHECK_DIR)/sdfec.report || status=1; \
	cat $(HANDOFF_CHECK_DIR)/sdfec.report; \
	exit $$status

# the check must fail on the tile's SS view with one arc made faster, and on
# its abstract with one pin moved along its edge
HANDOFF_FAULT_DIR = $(HANDOFF_CHECK_DIR)/fault

handoff_must_fail = if $(1) > $(2) 2>&1; then echo "handoff-check passed $(4)"; exit 1; fi; \
	grep -q -- "$(3)" $(2) || { echo "handoff-check failed on $(4) without '$(3)'"; tail -5 $(2); exit 1; }; \
	echo "handoff-check failed as it should on $(4):"; grep -m 2 -- "$(3)" $(2)

handoff-check-fail:
	$(MAKE) --no-print-directory handoff-tile
	$(MAKE) --no-print-directory -j 4 handoff-figures-tile
	rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)
	$(HANDOFF_PYTHON) scripts/handoff_fault.py arc $(HANDOFF_DIR)/sdfec_tile/sdfec_tile_ss.lib \
		$(HANDOFF_FAULT_DIR)/sdfec_tile_ss.lib
	$(HANDOFF_PYTHON) scripts/handoff_fault.py pin $(HANDOFF_DIR)/sdfec_tile/sdfec_tile.lef \
		$(HANDOFF_FAULT_DIR)/sdfec_tile.lef
	$(call handoff_must_fail,$(call handoff_check,sdfec_tile,$(HANDOFF_TILE_LAYOUT),) \
		--replace $(HANDOFF_FAULT_DIR)/sdfec_tile_ss.lib,$(HANDOFF_FAULT_DIR)/arc.log,DIFF setup,a view with one arc changed)
	$(call handoff_must_fail,$(call handoff_check,sdfec_tile,$(HANDOFF_TILE_LAYOUT),) \
		--replace $(HANDOFF_FAULT_DIR)/sdfec_tile.lef,$(HANDOFF_FAULT_DIR)/pin.log,DIFF pin,an abstract with one pin moved)
