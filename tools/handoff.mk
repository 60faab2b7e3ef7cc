# the cells of the two levels; a derivative block gives its own names and layouts
HANDOFF_TILE_CELL ?= sdfec_tile
HANDOFF_TOP_CELL ?= sdfec
HANDOFF_TILE_PNR ?= build/pnr/$(HANDOFF_TILE_CELL)
HANDOFF_TOP_PNR ?= build/pnr/$(HANDOFF_TOP_CELL)
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_TOOL := laypnr -threads $(HANDOFF_THREADS) -exit -no_splash
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= python3
# Sign-off times each corner in a session of its own, and its port budgets count from the register nearest the
# mean clock arrival at that corner, so each mode has a stand-alone SDC for every corner (LEVEL.MODE.CORNER.sdc).
handoff_sdc_name = $(1).$(2).$(3).sdc

# The constraints of a level are constraints/NAME.MODE.sdc. Those of a speed grade
# carry its suffix (HANDOFF_GRADE, such as _1100), and the views keep the
# level's names. The files that every mode file of a level sources are
# named by level, since a derivative block shares them.
HANDOFF_GRADE ?=
HANDOFF_TILE_SDC_NAME ?= $(HANDOFF_TILE_CELL)$(HANDOFF_GRADE)
HANDOFF_TOP_SDC_NAME ?= $(HANDOFF_TOP_CELL)$(HANDOFF_GRADE)
HANDOFF_TILE_SHARED_SDC := constraints/sdfec_tile.common.sdc constraints/sdfec_tile.drivers.sdc
HANDOFF_TOP_SHARED_SDC := constraints/sdfec.common.sdc constraints/sdfec.drivers.sdc

# The routed layouts are taken as they stand. Named by absolute path they
# match none of the layout rules, so a hand-off never reruns a layout step.
HANDOFF_TILE_LAYOUT = $(abspath $(HANDOFF_TILE_PNR))
HANDOFF_TOP_LAYOUT = $(abspath $(HANDOFF_TOP_PNR))
HANDOFF_TILE_VIEW_DIR = $(HANDOFF_DIR)/$(HANDOFF_TILE_CELL)

# one session a view, logged beside the views
handoff_session = mkdir -p $(@D)/logs && env $(2) $(HANDOFF_TOOL) -log $(@D)/logs/$(@F).log $(1) >/dev/null 2>&1 || \
	{ grep -v '^read ' $(@D)/logs/$(@F).log | tail -20; exit 1; }

# the views that the router writes, and the stand-alone SDC files
handoff_layout_views = $(foreach name,$(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib \
	$(1)_$(corner).spef),$(HANDOFF_DIR)/$(1)/$(name))
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),$(mode),$(corner))))
handoff_views = $(call handoff_layout_views,$(1)) $(call handoff_sdc_files,$(1))

# the views of one level but the SDC: $(1) cell, $(2) routed layout, $(3) constraints name, $(4) shared
# constraints, $(5) the tile's views at the top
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
		constraints/$(3).func.sdc $(4) scripts/view_period.py $(5)
	$$(call handoff_session,flow/timing_view.tcl,LEVEL=$(1) TILE_CELL=$(HANDOFF_TILE_CELL) LAYOUT_DIR=$(2) \
		STAGE=6_final VIEW_CORNER=$$* SDC=constraints/$(3).func.sdc VIEW_DIR=$$(@D) TILE_VIEW_DIR=$(HANDOFF_TILE_VIEW_DIR))
	$(if $(5),$(HANDOFF_PYTHON) scripts/view_period.py --view $$@ \
		--macro $(HANDOFF_TILE_VIEW_DIR)/$(HANDOFF_TILE_CELL)_$$*.lib)
endef

HANDOFF_TILE_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEW_DIR)/$(HANDOFF_TILE_CELL)_$(corner).lib)

$(eval $(call handoff_level,$(HANDOFF_TILE_CELL),$(HANDOFF_TILE_LAYOUT),$(HANDOFF_TILE_SDC_NAME),\
	$(HANDOFF_TILE_SHARED_SDC),))
$(eval $(call handoff_level,$(HANDOFF_TOP_CELL),$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_SDC_NAME),\
	$(HANDOFF_TOP_SHARED_SDC),$(HANDOFF_TILE_VIEWS)))

# Each level is loaded as sign-off loads it, from its routed DEF and SPEF in
# openroad, whose database marks the memories and the tiles as blocks, which
# the SDC helper then leaves out of the clock arrivals. The top holds its
# tiles as macros with the tile's views of the corner. $(1) is the corner.
HANDOFF_OPENROAD := openroad -no_init -threads 1 -exit -no_splash
handoff_tile_load = HANDOFF_DESIGN=$(HANDOFF_TILE_CELL) HANDOFF_DEF=$(HANDOFF_TILE_LAYOUT)/6_final.def \
	HANDOFF_SPEF=$(HANDOFF_TILE_LAYOUT)/6_final.spef
handoff_top_load = HANDOFF_DESIGN=$(HANDOFF_TOP_CELL) HANDOFF_DEF=$(HANDOFF_TOP_LAYOUT)/6_final.def \
	HANDOFF_SPEF=$(HANDOFF_TOP_LAYOUT)/6_final.spef HANDOFF_LEFS=$(HANDOFF_TILE_VIEW_DIR)/$(HANDOFF_TILE_CELL).lef \
	HANDOFF_LIBS=$(HANDOFF_TILE_VIEW_DIR)/$(HANDOFF_TILE_CELL)_$(1).lib
HANDOFF_TILE_LOAD_FILES = $(HANDOFF_TILE_LAYOUT)/6_final.def $(HANDOFF_TILE_LAYOUT)/6_final.spef
handoff_top_load_files = $(HANDOFF_TOP_LAYOUT)/6_final.def $(HANDOFF_TOP_LAYOUT)/6_final.spef \
	$(HANDOFF_TILE_VIEW_DIR)/$(HANDOFF_TILE_CELL).lef $(HANDOFF_TILE_VIEW_DIR)/$(HANDOFF_TILE_CELL)_$(1).lib

# the stand-alone SDC of each mode at one corner: $(1) cell, $(2) constraints name, $(3) shared constraints,
# $(4) the settings that load the level, $(5) the files they name, $(6) corner
define handoff_sdc_rule
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),$(mode),$(6))): \
		$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),%,$(6)): $(5) flow/standalone_sdc.tcl \
		scripts/handoff_load.tcl constraints/$(2).%.sdc $(3)
	mkdir -p $$(@D)/logs && env HANDOFF_CORNER=$(6) HANDOFF_MODE=$$* HANDOFF_SDC=constraints/$(2).$$*.sdc $(4) \
		SDC_OUT=$$@.part $(HANDOFF_OPENROAD) flow/standalone_sdc.tcl >$$(@D)/logs/$$(@F).log 2>&1 && \
		mv $$@.part $$@ || { grep -m 3 -i 'error' $$(@D)/logs/$$(@F).log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(HANDOFF_TILE_CELL),$(HANDOFF_TILE_SDC_NAME),\
	$(HANDOFF_TILE_SHARED_SDC),$(handoff_tile_load),$(HANDOFF_TILE_LOAD_FILES),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(HANDOFF_TOP_CELL),$(HANDOFF_TOP_SDC_NAME),\
	$(HANDOFF_TOP_SHARED_SDC),$(call handoff_top_load,$(corner)),$(call handoff_top_load_files,$(corner)),$(corner))))

.PHONY: handoff handoff-tile handoff-top handoff-layout-views handoff-check handoff-check-fail handoff-figures \
	handoff-figures-tile

handoff-tile: $(call handoff_views,$(HANDOFF_TILE_CELL))
handoff-top: $(call handoff_views,$(HANDOFF_TOP_CELL))
handoff: handoff-tile handoff-top
handoff-layout-views: $(call handoff_layout_views,$(HANDOFF_TILE_CELL)) $(call handoff_layout_views,$(HANDOFF_TOP_CELL))

# model check: every arc against flat timing at SS and FF, every SDC at its corner, the abstract against the DEF

HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/check
HANDOFF_STA := sta -no_init -exit
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7
HANDOFF_KIT_LEFS := $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(HANDOFF_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(HANDOFF_KIT)/lef/fakeram_256x64.lef $(HANDOFF_KIT)/lef/fakeregfile_128x64.lef

# figures go to a scratch name first, so that a run cut short leaves none behind
handoff_flat = mkdir -p $(@D) && env $(1) CHECK_CORNER=$* CHECK_GRADE=$(HANDOFF_GRADE) CHECK_TILE_CELL=$(HANDOFF_TILE_CELL) \
	CHECK_TOP_CELL=$(HANDOFF_TOP_CELL) CHECK_FIGURES=$@.part $(HANDOFF_STA) scripts/handoff_flat.tcl >$(basename $@).log 2>&1 \
	&& mv $@.part $@ || { grep -m 3 -i '^error' $(basename $@).log; exit 1; }

$(HANDOFF_CHECK_DIR)/$(HANDOFF_TILE_CELL)_%.flat: $(HANDOFF_TILE_LAYOUT)/6_final.v $(HANDOFF_TILE_LAYOUT)/6_final.spef \
		scripts/handoff_flat.tcl scripts/check_load.tcl constraints/$(HANDOFF_TILE_SDC_NAME).func.sdc \
		$(HANDOFF_TILE_SHARED_SDC)
	$(call handoff_flat,CHECK_DESIGN=$(HANDOFF_TILE_CELL) CHECK_NETLIST=$< CHECK_SPEF=$(word 2,$^) \
		CHECK_SDC=constraints/$(HANDOFF_TILE_SDC_NAME).func.sdc)

# the top with every tile flat, each read from the tile's netlist and SPEF
$(HANDOFF_CHECK_DIR)/$(HANDOFF_TOP_CELL)_%.flat: $(HANDOFF_TOP_LAYOUT)/6_final.v $(HANDOFF_TOP_LAYOUT)/6_final.spef \
		$(HANDOFF_TILE_LAYOUT)/6_final.v $(HANDOFF_TILE_LAYOUT)/6_final.spef \
		scripts/handoff_flat.tcl scripts/check_load.tcl constraints/$(HANDOFF_TOP_SDC_NAME).func.sdc \
		constraints/$(HANDOFF_TILE_SDC_NAME).func.sdc $(HANDOFF_TOP_SHARED_SDC) $(HANDOFF_TILE_SHARED_SDC)
	$(call handoff_flat,CHECK_TOP_NETLIST=$< CHECK_TOP_SPEF=$(word 2,$^) CHECK_TILE_NETLIST=$(word 3,$^) \
		CHECK_TILE_SPEF=$(word 4,$^) CHECK_SDC=constraints/$(HANDOFF_TOP_SDC_NAME).func.sdc)

# Each stand-alone SDC is timed at its corner beside the constraints it came
# from, on the level loaded as the file was written: $(1) the settings that
# load it, $(2) mode, $(3) corner, $(4) SDC, $(5) role, $(6) slacks file.
handoff_sdc_run = env HANDOFF_CORNER=$(strip $(3)) HANDOFF_MODE=$(strip $(2)) HANDOFF_SDC=$(strip $(4)) \
	HANDOFF_SDC_ROLE=$(strip $(5)) $(1) HANDOFF_SLACKS=$(strip $(6)).$(strip $(5)) $(HANDOFF_OPENROAD) \
	scripts/handoff_sdc.tcl >$(strip $(6)).$(strip $(5)).log 2>&1 || { grep -m 3 -i 'error' $(strip $(6)).$(strip $(5)).log; exit 1; }

handoff_slacks_name = $(HANDOFF_CHECK_DIR)/$(1).$(2).$(3).slacks

# $(1) cell, $(2) constraints name, $(3) the settings that load the level, $(4) the files they name, $(5) corner
define handoff_slacks_rule
$(foreach mode,$(HANDOFF_MODES),$(call handoff_slacks_name,$(1),$(mode),$(5))): $(call handoff_slacks_name,$(1),%,$(5)): \
		$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),%,$(5)) constraints/$(2).%.sdc $(4) \
		scripts/handoff_sdc.tcl scripts/handoff_load.tcl
	mkdir -p $$(@D) && \
		$$(call handoff_sdc_run,$(3),$$*,$(5),constraints/$(2).$$*.sdc,project,$$@) && \
		$$(call handoff_sdc_run,$(3),$$*,$(5),$$<,standalone,$$@) && \
		cat $$@.project $$@.standalone > $$@.part && mv $$@.part $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slacks_rule,$(HANDOFF_TILE_CELL),$(HANDOFF_TILE_SDC_NAME),\
	$(handoff_tile_load),$(HANDOFF_TILE_LOAD_FILES),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slacks_rule,$(HANDOFF_TOP_CELL),$(HANDOFF_TOP_SDC_NAME),\
	$(call handoff_top_load,$(corner)),$(call handoff_top_load_files,$(corner)),$(corner))))

handoff_slacks = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_slacks_name,$(1),$(mode),$(corner))))

HANDOFF_TILE_LEF = $(HANDOFF_TILE_VIEW_DIR)/$(HANDOFF_TILE_CELL).lef
# flat timing at SS and FF, and at TT too where a level's typical view is
# judged against it rather than by its span between the other two
HANDOFF_FLAT_CORNERS ?= ss ff
handoff_check = $(HANDOFF_PYTHON) scripts/check_handoff.py --level $(1) --views $(HANDOFF_DIR)/$(1) \
	--layout $(2) --lefs $(HANDOFF_KIT_LEFS) $(3) \
	--flat $(foreach corner,$(HANDOFF_FLAT_CORNERS),$(corner)=$(HANDOFF_CHECK_DIR)/$(1)_$(corner).flat) \
	--slacks $(if $(4),$(4),$(call handoff_slacks,$(1)))
handoff_check_tile = $(call handoff_check,$(HANDOFF_TILE_CELL),$(HANDOFF_TILE_LAYOUT),,$(1))
handoff_check_top = $(call handoff_check,$(HANDOFF_TOP_CELL),$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TILE_LEF),$(1))

handoff_figures = $(foreach corner,$(HANDOFF_FLAT_CORNERS),$(HANDOFF_CHECK_DIR)/$(1)_$(corner).flat) $(call handoff_slacks,$(1))

handoff-figures: $(call handoff_figures,$(HANDOFF_TILE_CELL)) $(call handoff_figures,$(HANDOFF_TOP_CELL))
handoff-figures-tile: $(call handoff_figures,$(HANDOFF_TILE_CELL))

# the router's views first, one session at a time, then the SDC files and the timing runs four at a time
handoff-check:
	$(MAKE) --no-print-directory handoff-layout-views
	$(MAKE) --no-print-directory -j 4 handoff handoff-figures
	status=0; \
	$(handoff_check_tile) > $(HANDOFF_CHECK_DIR)/$(HANDOFF_TILE_CELL).report || status=1; \
	cat $(HANDOFF_CHECK_DIR)/$(HANDOFF_TILE_CELL).report; \
	$(handoff_check_top) > $(HANDOFF_CHECK_DIR)/$(HANDOFF_TOP_CELL).report || status=1; \
	cat $(HANDOFF_CHECK_DIR)/$(HANDOFF_TOP_CELL).report; \
	exit $$status

# The check must fail on the tile's SS view with one arc made faster, on its
# abstract with one pin moved along its edge, on the top's func SDC of SS
# timed at FF, on the tile's shift SDC of TT with its port budgets 50 ps
# short, which only the figures at the ports show, and on the top's func SDC
# of FF with a port delay counted from a register inside a tile.
HANDOFF_FAULT_DIR = $(HANDOFF_CHECK_DIR)/fault
handoff_fault_slacks = $(HANDOFF_FAULT_DIR)/$(1).$(2).$(3).slacks
# the slacks of a level with one mode and corner taken from the fault's run: $(1) cell, $(2) mode, $(3) corner
handoff_fault_slacks_all = $(filter-out $(call handoff_slacks_name,$(1),$(2),$(3)),$(call handoff_slacks,$(1))) \
	$(call handoff_fault_slacks,$(1),$(2),$(3))
handoff_fault_join = cat $(call handoff_slacks_name,$(1),$(2),$(3)).project \
	$(call handoff_fault_slacks,$(1),$(2),$(3)).standalone > $(call handoff_fault_slacks,$(1),$(2),$(3))

handoff_must_fail = if $(1) > $(2) 2>&1; then echo "handoff-check passed $(strip $(4))"; exit 1; fi; \
	grep -q -- "$(strip $(3))" $(2) || { echo "handoff-check failed on $(strip $(4)) without '$(strip $(3))'"; \
	tail -5 $(2); exit 1; }; echo "handoff-check failed as it should on $(strip $(4)):"; grep -m 2 -- "$(strip $(3))" $(2)

HANDOFF_FAULT_TILE_SDC = $(HANDOFF_FAULT_DIR)/$(call handoff_sdc_name,$(HANDOFF_TILE_CELL),shift,tt)
HANDOFF_FAULT_TOP_SDC = $(HANDOFF_FAULT_DIR)/$(call handoff_sdc_name,$(HANDOFF_TOP_CELL),func,ff)
HANDOFF_FAULT_INNER_PIN = u_tile0/u_ring_node.index[0]$$_DFFE_PP_/CLK

handoff-check-fail:
	$(MAKE) --no-print-directory handoff-layout-views
	$(MAKE) --no-print-directory -j 4 handoff handoff-figures
	rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)
	$(HANDOFF_PYTHON) scripts/handoff_fault.py arc $(HANDOFF_TILE_VIEW_DIR)/$(HANDOFF_TILE_CELL)_ss.lib \
		$(HANDOFF_FAULT_DIR)/$(HANDOFF_TILE_CELL)_ss.lib
	$(HANDOFF_PYTHON) scripts/handoff_fault.py pin $(HANDOFF_TILE_LEF) $(HANDOFF_FAULT_DIR)/$(HANDOFF_TILE_CELL).lef
	$(call handoff_must_fail,$(call handoff_check_tile,) --replace $(HANDOFF_FAULT_DIR)/$(HANDOFF_TILE_CELL)_ss.lib,\
		$(HANDOFF_FAULT_DIR)/arc.log,DIFF setup,a view with one arc changed)
	$(call handoff_must_fail,$(call handoff_check_tile,) --replace $(HANDOFF_FAULT_DIR)/$(HANDOFF_TILE_CELL).lef,\
		$(HANDOFF_FAULT_DIR)/pin.log,DIFF pin,an abstract with one pin moved)
	$(call handoff_sdc_run,$(call handoff_top_load,ff),func,ff,\
		$(HANDOFF_DIR)/$(HANDOFF_TOP_CELL)/$(call handoff_sdc_name,$(HANDOFF_TOP_CELL),func,ss),standalone,\
		$(call handoff_fault_slacks,$(HANDOFF_TOP_CELL),func,ff))
	$(call handoff_fault_join,$(HANDOFF_TOP_CELL),func,ff)
	$(call handoff_must_fail,$(call handoff_check_top,$(call handoff_fault_slacks_all,$(HANDOFF_TOP_CELL),func,ff)),\
		$(HANDOFF_FAULT_DIR)/sdc.log,DIFF sdc func at ff: worst setup,the top's func SDC of SS timed at FF)
	$(HANDOFF_PYTHON) scripts/handoff_fault.py budget \
		$(HANDOFF_DIR)/$(HANDOFF_TILE_CELL)/$(call handoff_sdc_name,$(HANDOFF_TILE_CELL),shift,tt) $(HANDOFF_FAULT_TILE_SDC)
	$(call handoff_sdc_run,$(handoff_tile_load),shift,tt,$(HANDOFF_FAULT_TILE_SDC),standalone,\
		$(call handoff_fault_slacks,$(HANDOFF_TILE_CELL),shift,tt))
	$(call handoff_fault_join,$(HANDOFF_TILE_CELL),shift,tt)
	$(call handoff_must_fail,$(call handoff_check_tile,$(call handoff_fault_slacks_all,$(HANDOFF_TILE_CELL),shift,tt)),\
		$(HANDOFF_FAULT_DIR)/budget.log,DIFF sdc shift at tt: worst output setup,the tile's shift SDC of TT with budgets 50 ps short)
	$(HANDOFF_PYTHON) scripts/handoff_fault.py reference \
		$(HANDOFF_DIR)/$(HANDOFF_TOP_CELL)/$(call handoff_sdc_name,$(HANDOFF_TOP_CELL),func,ff) $(HANDOFF_FAULT_TOP_SDC) \
		'$(HANDOFF_FAULT_INNER_PIN)'
	$(call handoff_must_fail,$(handoff_check_top) --replace $(HANDOFF_FAULT_TOP_SDC),$(HANDOFF_FAULT_DIR)/inner.log,\
		DIFF sdc $(notdir $(HANDOFF_FAULT_TOP_SDC)) names 1 pins inside a macro,the top's func SDC of FF with a port \
		delay from inside a tile)
