PNR_THREADS ?= 8
PNR_TOOL := laypnr -threads $(PNR_THREADS) -exit -no_splash
PNR_DIR := build/pnr
PNR_TILE_NETLIST ?= build/synth/sdfec_tile/synth.v
PNR_TOP_NETLIST ?= build/synth/sdfec/synth.v
PNR_COMMON := flow/lib.tcl flow/padding.tcl flow/port_buffers.tcl
# the router's own commands for the steps that OpenROAD has none for
PNR_HOOKS := tools/pnr_hooks.tcl

# the cells of the two levels; a derivative block gives its own names
PNR_TILE_CELL ?= sdfec_tile
PNR_TOP_CELL ?= sdfec
TILE_PNR := $(PNR_DIR)/$(PNR_TILE_CELL)
TOP_PNR := $(PNR_DIR)/$(PNR_TOP_CELL)
# A speed grade's constraints carry its suffix (PNR_GRADE, such as _1100) and
# its own layout settings come as environment assignments (PNR_TILE_SETTINGS,
# PNR_TOP_SETTINGS); the 1.0 GHz grade has neither.
PNR_GRADE ?=
PNR_TILE_SETTINGS ?=
PNR_TOP_SETTINGS ?=
# the file that holds a grade's settings, so that a change there lays the grade out again
PNR_SETTINGS_DEPS ?=
TILE_SDC := constraints/$(PNR_TILE_CELL)$(PNR_GRADE).func.sdc
TOP_SDC := constraints/$(PNR_TOP_CELL)$(PNR_GRADE).func.sdc
TILE_ENV = DESIGN=$(PNR_TILE_CELL) NETLIST=$(PNR_TILE_NETLIST) LAYOUT_DIR=$(TILE_PNR) SDC=$(TILE_SDC) $(PNR_TILE_SETTINGS)
TOP_ENV = DESIGN=$(PNR_TOP_CELL) TILE_CELL=$(PNR_TILE_CELL) NETLIST=$(PNR_TOP_NETLIST) LAYOUT_DIR=$(TOP_PNR) SDC=$(TOP_SDC) \
	TILE_LEF=$(TILE_PNR)/$(PNR_TILE_CELL).lef \
	$(PNR_TOP_SETTINGS)
TILE_SETUP := $(PNR_COMMON) flow/sdfec_tile/setup.tcl $(TILE_SDC) $(PNR_SETTINGS_DEPS) \
	constraints/sdfec_tile.common.sdc constraints/sdfec_tile.drivers.sdc
TOP_SETUP := $(PNR_COMMON) flow/sdfec/setup.tcl $(TOP_SDC) $(PNR_SETTINGS_DEPS) \
	constraints/sdfec.common.sdc constraints/sdfec.drivers.sdc $(TILE_PNR)/$(PNR_TILE_CELL).lef \
	$(TILE_PNR)/$(PNR_TILE_CELL)_ss.lib $(TILE_PNR)/$(PNR_TILE_CELL)_tt.lib $(TILE_PNR)/$(PNR_TILE_CELL)_ff.lib

# one stage a call, logged beside its database
pnr_stage = mkdir -p $(@D)/logs && \
	env PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) $(2) $(PNR_TOOL) -log $(@D)/logs/$(basename $(@F)).log $(1) >/dev/null 2>&1 || \
	{ grep -v '^read ' $(@D)/logs/$(basename $(@F)).log | tail -20; exit 1; }

# cell layouts merged under the routed DEF; the memories ship no layout
PNR_KIT := $(FLOW_HOME)/platforms/asap7
PNR_LEFS := $(PNR_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PNR_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PNR_MEMORY_LEFS := $(PNR_KIT)/lef/fakeram_256x64.lef $(PNR_KIT)/lef/fakeregfile_128x64.lef
PNR_CELL_GDS := $(foreach vt,R L SL,$(PNR_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_merge = $(or $(PYTHON_EXE),python3) flow/gds_merge.py --def $(1) --tech $(PNR_KIT)/KLayout/asap7.lyt \
	--lef $(2) --gds $(3) --allow-empty 'fake(ram|regfile)_.*' --out $@ >$(basename $@).gds.log 2>&1 || \
	{ tail -5 $(basename $@).gds.log; exit 1; }

picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS="$(3)" PICTURE_RESOLUTION=$(4) \
	PICTURE_WIRES=$(or $(5),false) \
	openroad -exit -no_splash flow/picture.tcl >$(basename $(2)).log 2>&1

.PHONY: place-tile place-top cts-tile route-tile gds-tile views-tile cts-top route-top gds-top check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-fault

# tile
$(TILE_PNR)/1_floorplan.odb: $(PNR_TILE_NETLIST) $(TILE_SETUP) flow/sdfec_tile/floorplan.tcl flow/scan_swap.tcl
	$(call pnr_stage,flow/sdfec_tile/floorplan.tcl,$(TILE_ENV))

$(TILE_PNR)/2_pdn.odb: $(TILE_PNR)/1_floorplan.odb flow/sdfec_tile/pdn.tcl
	$(call pnr_stage,flow/sdfec_tile/pdn.tcl,$(TILE_ENV))

$(TILE_PNR)/3_1_global.odb: $(TILE_PNR)/2_pdn.odb flow/sdfec_tile/place.tcl
	$(call pnr_stage,flow/sdfec_tile/place.tcl,$(TILE_ENV) PLACE_STEP=global)

$(TILE_PNR)/3_2_stitch.odb: $(TILE_PNR)/3_1_global.odb flow/scan_stitch.tcl
	$(call pnr_stage,flow/sdfec_tile/place.tcl,$(TILE_ENV) PLACE_STEP=stitch)

$(TILE_PNR)/3_3_repair.odb: $(TILE_PNR)/3_2_stitch.odb
	$(call pnr_stage,flow/sdfec_tile/place.tcl,$(TILE_ENV) PLACE_STEP=repair)

$(TILE_PNR)/3_4_place.odb: $(TILE_PNR)/3_3_repair.odb
	$(call pnr_stage,flow/sdfec_tile/place.tcl,$(TILE_ENV) PLACE_STEP=detail)

$(TILE_PNR)/3_4_place.png: $(TILE_PNR)/3_4_place.odb flow/picture.tcl
	$(call picture,$(TILE_PNR)/3_4_place.def,$@,,0.27)

place-tile: $(TILE_PNR)/3_4_place.odb $(TILE_PNR)/3_4_place.png

# clock tree, routes and the tile's views for the top
$(TILE_PNR)/4_1_cts.odb: $(TILE_PNR)/3_4_place.odb flow/sdfec_tile/cts.tcl
	$(call pnr_stage,flow/sdfec_tile/cts.tcl,$(TILE_ENV))

$(TILE_PNR)/5_1_grt.odb: $(TILE_PNR)/4_1_cts.odb flow/sdfec_tile/route.tcl flow/clock_layers.tcl $(PNR_HOOKS)
	$(call pnr_stage,flow/sdfec_tile/route.tcl,$(TILE_ENV) ROUTE_STEP=global)

$(TILE_PNR)/5_2_route.odb: $(TILE_PNR)/5_1_grt.odb
	$(call pnr_stage,flow/sdfec_tile/route.tcl,$(TILE_ENV) ROUTE_STEP=detail)

$(TILE_PNR)/5_3_eco.odb: $(TILE_PNR)/5_2_route.odb flow/sdfec_tile/eco.tcl $(PNR_HOOKS)
	$(call pnr_stage,flow/sdfec_tile/eco.tcl,$(TILE_ENV))

$(TILE_PNR)/6_final.odb: $(TILE_PNR)/5_3_eco.odb flow/sdfec_tile/final.tcl
	$(call pnr_stage,flow/sdfec_tile/final.tcl,$(TILE_ENV))

$(TILE_PNR)/6_final.gds: $(TILE_PNR)/6_final.odb flow/gds_merge.py
	$(call gds_merge,$(TILE_PNR)/6_final.def,$(PNR_LEFS) $(PNR_MEMORY_LEFS),$(PNR_CELL_GDS))

# sign-off's extraction, and hold at FF on it
pnr_extract = $(1) openroad -threads $(PNR_THREADS) -exit -no_splash flow/extract.tcl >$(@D)/logs/6_final.extract.log 2>&1 || \
	{ tail -20 $(@D)/logs/6_final.extract.log; exit 1; }

$(TILE_PNR)/6_final.spef: $(TILE_PNR)/6_final.odb flow/extract.tcl
	$(call pnr_extract,env LEVEL=$(PNR_TILE_CELL) TILE_CELL=$(PNR_TILE_CELL) LAYOUT_DIR=$(TILE_PNR) SDC=$(TILE_SDC))

$(TILE_PNR)/$(PNR_TILE_CELL).lef: $(TILE_PNR)/6_final.odb flow/abstract.tcl
	$(call pnr_stage,flow/abstract.tcl,LEVEL=$(PNR_TILE_CELL) TILE_CELL=$(PNR_TILE_CELL) LAYOUT_DIR=$(TILE_PNR) STAGE=6_final)

# timing views, one corner a session
$(TILE_PNR)/$(PNR_TILE_CELL)_%.lib: $(TILE_PNR)/6_final.odb $(TILE_PNR)/6_final.spef flow/timing_view.tcl
	$(call pnr_stage,flow/timing_view.tcl,LEVEL=$(PNR_TILE_CELL) TILE_CELL=$(PNR_TILE_CELL) LAYOUT_DIR=$(TILE_PNR) SDC=$(TILE_SDC) VIEW_CORNER=$* STAGE=6_final)

$(TILE_PNR)/6_final.png: $(TILE_PNR)/6_final.odb flow/picture.tcl
	$(call picture,$(TILE_PNR)/6_final.def,$@,,0.27,true)

cts-tile: $(TILE_PNR)/4_1_cts.odb
route-tile: $(TILE_PNR)/6_final.odb $(TILE_PNR)/6_final.spef $(TILE_PNR)/6_final.png
gds-tile: $(TILE_PNR)/6_final.gds
views-tile: $(TILE_PNR)/$(PNR_TILE_CELL).lef $(foreach corner,ss tt ff,$(TILE_PNR)/$(PNR_TILE_CELL)_$(corner).lib)

# top, on the tile's abstract
$(TOP_PNR)/1_floorplan.odb: $(PNR_TOP_NETLIST) $(TOP_SETUP) flow/sdfec/floorplan.tcl flow/scan_swap.tcl
	$(call pnr_stage,flow/sdfec/floorplan.tcl,$(TOP_ENV))

$(TOP_PNR)/2_pdn.odb: $(TOP_PNR)/1_floorplan.odb flow/sdfec/pdn.tcl flow/m7_tracks.tcl
	$(call pnr_stage,flow/sdfec/pdn.tcl,$(TOP_ENV))

$(TOP_PNR)/3_1_global.odb: $(TOP_PNR)/2_pdn.odb flow/sdfec/place.tcl
	$(call pnr_stage,flow/sdfec/place.tcl,$(TOP_ENV) PLACE_STEP=global)

$(TOP_PNR)/3_2_stitch.odb: $(TOP_PNR)/3_1_global.odb flow/scan_stitch.tcl
	$(call pnr_stage,flow/sdfec/place.tcl,$(TOP_ENV) PLACE_STEP=stitch)

$(TOP_PNR)/3_3_repair.odb: $(TOP_PNR)/3_2_stitch.odb
	$(call pnr_stage,flow/sdfec/place.tcl,$(TOP_ENV) PLACE_STEP=repair)

$(TOP_PNR)/3_4_place.odb: $(TOP_PNR)/3_3_repair.odb
	$(call pnr_stage,flow/sdfec/place.tcl,$(TOP_ENV) PLACE_STEP=detail)

$(TOP_PNR)/3_4_place.png: $(TOP_PNR)/3_4_place.odb flow/picture.tcl
	$(call picture,$(TOP_PNR)/3_4_place.def,$@,$(TILE_PNR)/$(PNR_TILE_CELL).lef,0.5)

place-top: $(TOP_PNR)/3_4_place.odb $(TOP_PNR)/3_4_place.png

# clock tree and routes of the top, on the routed tile's views
$(TOP_PNR)/4_1_cts.odb: $(TOP_PNR)/3_4_place.odb flow/sdfec/cts.tcl
	$(call pnr_stage,flow/sdfec/cts.tcl,$(TOP_ENV))

$(TOP_PNR)/5_1_grt.odb: $(TOP_PNR)/4_1_cts.odb flow/sdfec/route.tcl flow/clock_layers.tcl $(PNR_HOOKS)
	$(call pnr_stage,flow/sdfec/route.tcl,$(TOP_ENV) ROUTE_STEP=global)

$(TOP_PNR)/5_2_route.odb: $(TOP_PNR)/5_1_grt.odb
	$(call pnr_stage,flow/sdfec/route.tcl,$(TOP_ENV) ROUTE_STEP=detail)

$(TOP_PNR)/5_3_eco.odb: $(TOP_PNR)/5_2_route.odb flow/sdfec/eco.tcl $(PNR_HOOKS)
	$(call pnr_stage,flow/sdfec/eco.tcl,$(TOP_ENV))

$(TOP_PNR)/6_final.odb: $(TOP_PNR)/5_3_eco.odb flow/sdfec/final.tcl
	$(call pnr_stage,flow/sdfec/final.tcl,$(TOP_ENV))

$(TOP_PNR)/6_final.spef: $(TOP_PNR)/6_final.odb $(TILE_PNR)/$(PNR_TILE_CELL).lef $(TILE_PNR)/$(PNR_TILE_CELL)_ff.lib flow/extract.tcl
	$(call pnr_extract,env LEVEL=$(PNR_TOP_CELL) TILE_CELL=$(PNR_TILE_CELL) LAYOUT_DIR=$(TOP_PNR) TILE_DIR=$(TILE_PNR) SDC=$(TOP_SDC))

$(TOP_PNR)/6_final.gds: $(TOP_PNR)/6_final.odb $(TILE_PNR)/6_final.gds flow/gds_merge.py
	$(call gds_merge,$(TOP_PNR)/6_final.def,$(PNR_LEFS) $(TILE_PNR)/$(PNR_TILE_CELL).lef,$(PNR_CELL_GDS) $(TILE_PNR)/6_final.gds)

$(TOP_PNR)/6_final.png: $(TOP_PNR)/6_final.odb flow/picture.tcl
	$(call picture,$(TOP_PNR)/6_final.def,$@,$(TILE_PNR)/$(PNR_TILE_CELL).lef,0.5,true)

cts-top: $(TOP_PNR)/4_1_cts.odb
route-top: $(TOP_PNR)/6_final.odb $(TOP_PNR)/6_final.spef $(TOP_PNR)/6_final.png
gds-top: $(TOP_PNR)/6_final.gds

# floorplan and scan targets on the placed designs; a missing design fails
check_floorplan = mkdir -p $(PNR_DIR) && \
	CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_TILE_CELL=$(PNR_TILE_CELL) CHECK_TOP_CELL=$(PNR_TOP_CELL) \
	$(PNR_TOOL) scripts/check_floorplan.tcl >$(PNR_DIR)/$(4).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|check_floorplan|Error)' $(PNR_DIR)/$(4).log; exit $$status

check-floorplan-tile:
	$(call check_floorplan,sdfec_tile,$(TILE_PNR)/3_4_place.def,,check_floorplan_tile)

check-floorplan-top:
	$(call check_floorplan,sdfec,$(TOP_PNR)/3_4_place.def,$(TILE_PNR)/$(PNR_TILE_CELL).lef,check_floorplan_top)

check-floorplan: check-floorplan-tile check-floorplan-top

# the check must fail on the placed tile with its first memory turned
check-floorplan-fault:
	mkdir -p $(PNR_DIR)
	CHECK_DEF=$(TILE_PNR)/3_4_place.def FAULT_DEF=$(PNR_DIR)/fault_turned.def \
	$(PNR_TOOL) scripts/floorplan_fault.tcl >$(PNR_DIR)/floorplan_fault.log 2>&1
	( $(call check_floorplan,sdfec_tile,$(PNR_DIR)/fault_turned.def,,check_floorplan_fault) ) && \
	{ echo "check_floorplan passed a turned memory"; exit 1; } || \
	grep '^FAIL memories' $(PNR_DIR)/check_floorplan_fault.log
