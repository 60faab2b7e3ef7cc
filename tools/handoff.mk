HANDOFF_TILE_PNR ?= build/pnr/sdfec_tile
HANDOFF_TOP_PNR ?= build/pnr/sdfec
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_TOOL := laypnr -threads $(HANDOFF_THREADS) -exit -no_splash
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
# Sign-off times each corner in a session of its own, and its port budgets count from the register nearest
# the mean clock arrival at that corner, so each mode has a stand-alone SDC for SS (LEVEL.MODE.sdc) and one for
# FF (LEVEL.MODE.ff.sdc).
HANDOFF_SDC_CORNERS := ss ff
handoff_sdc_name = $(1).$(2)$(if $(filter ss,$(3)),,.$(3)).sdc
HANDOFF_PYTHON ?= python3
# a speed grade's constraints carry its suffix (such as _1100); the views keep the level's names
HANDOFF_GRADE ?=

# The routed layouts are taken as they stand. Named by absolute path they
# match none of the layout rules, so a hand-off never reruns a layout step.
HANDOFF_TILE_LAYOUT = $(abspath $(HANDOFF_TILE_PNR))
HANDOFF_TOP_LAYOUT = $(abspath $(HANDOFF_TOP_PNR))

# one session a view, logged beside the views
handoff_session = mkdir -p $(@D)/logs && env $(2) $(HANDOFF_TOOL) -log $(@D)/logs/$(@F).log $(1) >/dev/null 2>&1 || \
	{ grep -v '^read ' $(@D)/logs/$(@F).log | tail -20; exit 1; }

handoff_views = $(foreach name,$(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib \
	$(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(call handoff_sdc_name,$(1),$(mode),$(corner)))),$(HANDOFF_DIR)/$(1)/$(name))

# the views of one level but the SDC: $(1) level, $(2) routed layout, $(3) what the timing views read besides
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

# the top's minimum periods are raised to the tile's, whose own paths its view leaves out
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(2)/6_final.odb $(2)/6_final.spef $(2)/6_final.v flow/timing_view.tcl \
		constraints/$(1)$(HANDOFF_GRADE).func.sdc constraints/$(1).common.sdc scripts/view_period.py $(3)
	$$(call handoff_session,flow/timing_view.tcl,LEVEL=$(1) LAYOUT_DIR=$(2) STAGE=6_final VIEW_CORNER=$$* \
		SDC=constraints/$(1)$(HANDOFF_GRADE).func.sdc \
		VIEW_DIR=$$(@D) TILE_VIEW_DIR=$(HANDOFF_DIR)/sdfec_tile)
	$(if $(3),$(HANDOFF_PYTHON) scripts/view_period.py --view $$@ --macro $(HANDOFF_DIR)/sdfec_tile/sdfec_tile_$$*.lib)
endef

# the stand-alone SDC of each mode at one corner, from the layout as sign-off reads it (the top with its
# tiles flat) in a session of that corner alone: $(1) level, $(2) routed layout, $(3) what it reads besides,
# $(4) the settings that load the layout flat, $(5) corner
define handoff_sdc_rule
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),$(mode),$(5))): \
		$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),%,$(5)): \
		$(2)/6_final.spef $(2)/6_final.v $(3) flow/standalone_sdc.tcl scripts/check_load.tcl \
		constraints/$(1)$(HANDOFF_GRADE).%.sdc constraints/$(1).common.sdc constraints/$(1).drivers.sdc
	mkdir -p $$(@D)/logs && env CHECK_CORNER=$(5) CHECK_MODE=$$* CHECK_GRADE=$(HANDOFF_GRADE) $(4) SDC_OUT=$$@.part \
		$$(HANDOFF_STA) flow/standalone_sdc.tcl >$$(@D)/logs/$$(@F).log 2>&1 && mv $$@.part $$@ || \
		{ grep -m 3 -i '^error' $$(@D)/logs/$$(@F).log; exit 1; }
endef

HANDOFF_TILE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdfec_tile/sdfec_tile_$(corner).lib)

HANDOFF_TILE_FLAT = CHECK_DESIGN=sdfec_tile CHECK_NETLIST=$(HANDOFF_TILE_LAYOUT)/6_final.v \
	CHECK_SPEF=$(HANDOFF_TILE_LAYOUT)/6_final.spef
HANDOFF_TOP_FLAT = CHECK_TOP_NETLIST=$(HANDOFF_TOP_LAYOUT)/6_final.v CHECK_TOP_SPEF=$(HANDOFF_TOP_LAYOUT)/6_final.spef \
	CHECK_TILE_NETLIST=$(HANDOFF_TILE_LAYOUT)/6_final.v CHECK_TILE_SPEF=$(HANDOFF_TILE_LAYOUT)/6_final.spef

$(eval $(call handoff_level,sdfec_tile,$(HANDOFF_TILE_LAYOUT),))
$(eval $(call handoff_level,sdfec,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TILE_VIEWS)))
$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_rule,sdfec_tile,$(HANDOFF_TILE_LAYOUT),,\
	$(HANDOFF_TILE_FLAT),$(corner))))
$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_rule,sdfec,$(HANDOFF_TOP_LAYOUT),\
	$(HANDOFF_TILE_LAYOUT)/6_final.v $(HANDOFF_TILE_LAYOUT)/6_final.spef,$(HANDOFF_TOP_FLAT),$(corner))))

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
handoff_flat = mkdir -p $(@D) && env $(1) CHECK_GRADE=$(HANDOFF_GRADE) CHECK_FIGURES=$@.part $(HANDOFF_STA) scripts/handoff_flat.tcl >$(basename $@).log 2>&1 \
	&& mv $@.part $@ || { grep -m 3 -i '^error' $(basename $@).log; exit 1; }

$(HANDOFF_CHECK_DIR)/sdfec_tile_%.flat: $(HANDOFF_TILE_LAYOUT)/6_final.v $(HANDOFF_TILE_LAYOUT)/6_final.spef \
		scripts/handoff_flat.tcl scripts/check_load.tcl constraints/sdfec_tile$(HANDOFF_GRADE).func.sdc \
		constraints/sdfec_tile.common.sdc
	$(call handoff_flat,CHECK_CORNER=$* CHECK_DESIGN=sdfec_tile CHECK_NETLIST=$< CHECK_SPEF=$(word 2,$^))

# the top with every tile flat, each read from the tile's netlist and SPEF
$(HANDOFF_CHECK_DIR)/sdfec_%.flat: $(HANDOFF_TOP_LAYOUT)/6_final.v $(HANDOFF_TOP_LAYOUT)/6_final.spef \
		$(HANDOFF_TILE_LAYOUT)/6_final.v $(HANDOFF_TILE_LAYOUT)/6_final.spef \
		scripts/handoff_flat.tcl scripts/check_load.tcl constraints/sdfec$(HANDOFF_GRADE).func.sdc \
		constraints/sdfec.common.sdc
	$(call handoff_flat,CHECK_CORNER=$* CHECK_TOP_NETLIST=$< CHECK_TOP_SPEF=$(word 2,$^) \
		CHECK_TILE_NETLIST=$(word 3,$^) CHECK_TILE_SPEF=$(word 4,$^))

# each level's standalone SDC of a corner timed beside the constraints it came from, at that corner,
# on the layout loaded as sign-off loads it ($(5)); $(7) the corner, $(8) the slacks file
handoff_sdc_run = env CHECK_CORNER=$(7) CHECK_MODE=$(3) CHECK_SDC=$(4) CHECK_SDC_ROLE=$(6) CHECK_GRADE=$(HANDOFF_GRADE) \
	$(5) CHECK_SLACKS=$(8).$(6) $(HANDOFF_STA) scripts/handoff_sdc.tcl >$(8).$(6).log 2>&1 || \
	{ grep -m 3 -i '^error' $(8).$(6).log; exit 1; }

handoff_sdc = mkdir -p $(@D) && \
	$(call handoff_sdc_run,$(1),$(2),$(3),constraints/$(1)$(HANDOFF_GRADE).$(3).sdc,$(4),project,$(5),$@) && \
	$(call handoff_sdc_run,$(1),$(2),$(3),$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),$(3),$(5)),$(4),standalone,$(5),$@) && \
	cat $@.project $@.standalone > $@.part && mv $@.part $@

handoff_slacks_name = $(HANDOFF_CHECK_DIR)/$(1).$(2).$(3).slacks

# $(1) level, $(2) what the flat load reads, $(3) the settings that load it flat, $(4) corner
define handoff_slacks_rule
$(foreach mode,$(HANDOFF_MODES),$(call handoff_slacks_name,$(1),$(mode),$(4))): $(call handoff_slacks_name,$(1),%,$(4)): \
		$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),%,$(4)) constraints/$(1)$(HANDOFF_GRADE).%.sdc $(2) \
		scripts/handoff_sdc.tcl scripts/check_load.tcl
	$$(call handoff_sdc,$(1),,$$*,$(3),$(4))
endef

$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_slacks_rule,sdfec_tile,\
	$(HANDOFF_TILE_LAYOUT)/6_final.v $(HANDOFF_TILE_LAYOUT)/6_final.spef,$(HANDOFF_TILE_FLAT),$(corner))))
$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_slacks_rule,sdfec,\
	$(HANDOFF_TOP_LAYOUT)/6_final.v $(HANDOFF_TOP_LAYOUT)/6_final.spef \
	$(HANDOFF_TILE_LAYOUT)/6_final.v $(HANDOFF_TILE_LAYOUT)/6_final.spef,$(HANDOFF_TOP_FLAT),$(corner))))

handoff_slacks = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(call handoff_slacks_name,$(1),$(mode),$(corner))))

handoff_check = $(HANDOFF_PYTHON) scripts/check_handoff.py --level $(1) --views $(HANDOFF_DIR)/$(1) \
	--layout $(2) --lefs $(HANDOFF_KIT_LEFS) $(3) \
	--flat $(foreach corner,ss ff,$(corner)=$(HANDOFF_CHECK_DIR)/$(1)_$(corner).flat) \
	--slacks $(if $(4),$(4),$(call handoff_slacks,$(1)))

handoff_figures = $(foreach corner,ss ff,$(HANDOFF_CHECK_DIR)/$(1)_$(corner).flat) $(call handoff_slacks,$(1))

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

# the check must fail on the tile's SS view with one arc made faster, on
# its abstract with one pin moved along its edge, and on the top's func SDC
# of SS timed at FF (the hand-off's only SDC before the FF files)
HANDOFF_FAULT_DIR = $(HANDOFF_CHECK_DIR)/fault
HANDOFF_FAULT_SLACKS = $(HANDOFF_FAULT_DIR)/sdfec.func.ff.slacks
HANDOFF_FAULT_SDC = $(HANDOFF_DIR)/sdfec/$(call handoff_sdc_name,sdfec,func,ss)
HANDOFF_FAULT_SLACKS_ALL = $(filter-out $(call handoff_slacks_name,sdfec,func,ff),$(call handoff_slacks,sdfec)) \
	$(HANDOFF_FAULT_SLACKS)
HANDOFF_FAULT_TOP_CHECK = $(call handoff_check,sdfec,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_DIR)/sdfec_tile/sdfec_tile.lef,\
	$(HANDOFF_FAULT_SLACKS_ALL))

handoff_must_fail = if $(1) > $(2) 2>&1; then echo "handoff-check passed $(4)"; exit 1; fi; \
	grep -q -- "$(3)" $(2) || { echo "handoff-check failed on $(4) without '$(3)'"; tail -5 $(2); exit 1; }; \
	echo "handoff-check failed as it should on $(4):"; grep -m 2 -- "$(3)" $(2)

handoff-check-fail:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -j 4 handoff-figures
	rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)
	$(HANDOFF_PYTHON) scripts/handoff_fault.py arc $(HANDOFF_DIR)/sdfec_tile/sdfec_tile_ss.lib \
		$(HANDOFF_FAULT_DIR)/sdfec_tile_ss.lib
	$(HANDOFF_PYTHON) scripts/handoff_fault.py pin $(HANDOFF_DIR)/sdfec_tile/sdfec_tile.lef \
		$(HANDOFF_FAULT_DIR)/sdfec_tile.lef
	$(call handoff_must_fail,$(call handoff_check,sdfec_tile,$(HANDOFF_TILE_LAYOUT),) \
		--replace $(HANDOFF_FAULT_DIR)/sdfec_tile_ss.lib,$(HANDOFF_FAULT_DIR)/arc.log,DIFF setup,a view with one arc changed)
	$(call handoff_must_fail,$(call handoff_check,sdfec_tile,$(HANDOFF_TILE_LAYOUT),) \
		--replace $(HANDOFF_FAULT_DIR)/sdfec_tile.lef,$(HANDOFF_FAULT_DIR)/pin.log,DIFF pin,an abstract with one pin moved)
	$(call handoff_sdc_run,sdfec,,func,$(HANDOFF_FAULT_SDC),$(HANDOFF_TOP_FLAT),standalone,ff,$(HANDOFF_FAULT_SLACKS))
	cat $(call handoff_slacks_name,sdfec,func,ff).project $(HANDOFF_FAULT_SLACKS).standalone > $(HANDOFF_FAULT_SLACKS)
	$(call handoff_must_fail,$(HANDOFF_FAULT_TOP_CHECK),$(HANDOFF_FAULT_DIR)/sdc.log,DIFF sdc func at ff: worst setup,the top's func SDC of SS timed at FF)
