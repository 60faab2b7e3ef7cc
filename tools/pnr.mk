PNR_THREADS ?= 4
PNR_TOOL := laypnr -threads $(PNR_THREADS) -exit -no_splash
PNR_DIR := build/pnr
PNR_TILE_NETLIST ?= build/synth/sdfec_tile/synth.v
PNR_TOP_NETLIST ?= build/synth/sdfec/synth.v
PNR_COMMON := flow/lib.tcl flow/padding.tcl

TILE_PNR := $(PNR_DIR)/sdfec_tile
TILE_SETUP := $(PNR_COMMON) flow/sdfec_tile/setup.tcl constraints/sdfec_tile.func.sdc \
	constraints/sdfec_tile.common.sdc constraints/sdfec_tile.drivers.sdc
TOP_PNR := $(PNR_DIR)/sdfec
TOP_SETUP := $(PNR_COMMON) flow/sdfec/setup.tcl constraints/sdfec.func.sdc \
	constraints/sdfec.common.sdc constraints/sdfec.drivers.sdc $(TILE_PNR)/sdfec_tile.lef \
	$(TILE_PNR)/sdfec_tile_ss.lib $(TILE_PNR)/sdfec_tile_ff.lib

# one stage a call, logged beside its database
pnr_stage = mkdir -p $(@D)/logs && \
	env $(2) $(PNR_TOOL) -log $(@D)/logs/$(basename $(@F)).log $(1) >/dev/null 2>&1 || \
	{ grep -v '^read ' $(@D)/logs/$(basename $(@F)).log | tail -20; exit 1; }

picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS="$(3)" PICTURE_RESOLUTION=$(4) \
	openroad -exit -no_splash flow/picture.tcl >$(basename $(2)).log 2>&1

.PHONY: place-tile place-top check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-fault

# tile
$(TILE_PNR)/1_floorplan.odb: $(PNR_TILE_NETLIST) $(TILE_SETUP) flow/sdfec_tile/floorplan.tcl flow/scan_swap.tcl
	$(call pnr_stage,flow/sdfec_tile/floorplan.tcl,NETLIST=$(PNR_TILE_NETLIST))

$(TILE_PNR)/2_pdn.odb: $(TILE_PNR)/1_floorplan.odb flow/sdfec_tile/pdn.tcl
	$(call pnr_stage,flow/sdfec_tile/pdn.tcl,NETLIST=$(PNR_TILE_NETLIST))

$(TILE_PNR)/3_1_global.odb: $(TILE_PNR)/2_pdn.odb flow/sdfec_tile/place.tcl
	$(call pnr_stage,flow/sdfec_tile/place.tcl,NETLIST=$(PNR_TILE_NETLIST) PLACE_STEP=global)

$(TILE_PNR)/3_2_stitch.odb: $(TILE_PNR)/3_1_global.odb flow/scan_stitch.tcl
	$(call pnr_stage,flow/sdfec_tile/place.tcl,NETLIST=$(PNR_TILE_NETLIST) PLACE_STEP=stitch)

$(TILE_PNR)/3_3_repair.odb: $(TILE_PNR)/3_2_stitch.odb
	$(call pnr_stage,flow/sdfec_tile/place.tcl,NETLIST=$(PNR_TILE_NETLIST) PLACE_STEP=repair)

$(TILE_PNR)/3_4_place.odb: $(TILE_PNR)/3_3_repair.odb
	$(call pnr_stage,flow/sdfec_tile/place.tcl,NETLIST=$(PNR_TILE_NETLIST) PLACE_STEP=detail)

$(TILE_PNR)/sdfec_tile.lef: $(TILE_PNR)/3_4_place.odb flow/abstract.tcl
	$(call pnr_stage,flow/abstract.tcl,LEVEL=sdfec_tile STAGE=3_4_place)

# timing views, one corner a session
$(TILE_PNR)/sdfec_tile_%.lib: $(TILE_PNR)/3_4_place.odb flow/timing_view.tcl
	$(call pnr_stage,flow/timing_view.tcl,VIEW_CORNER=$*)

$(TILE_PNR)/3_4_place.png: $(TILE_PNR)/3_4_place.odb flow/picture.tcl
	$(call picture,$(TILE_PNR)/3_4_place.def,$@,,0.27)

place-tile: $(TILE_PNR)/3_4_place.odb $(TILE_PNR)/3_4_place.png $(TILE_PNR)/sdfec_tile.lef \
	$(foreach corner,ss tt ff,$(TILE_PNR)/sdfec_tile_$(corner).lib)

# top, on the tile's abstract
$(TOP_PNR)/1_floorplan.odb: $(PNR_TOP_NETLIST) $(TOP_SETUP) flow/sdfec/floorplan.tcl flow/scan_swap.tcl
	$(call pnr_stage,flow/sdfec/floorplan.tcl,NETLIST=$(PNR_TOP_NETLIST))

$(TOP_PNR)/2_pdn.odb: $(TOP_PNR)/1_floorplan.odb flow/sdfec/pdn.tcl flow/m7_tracks.tcl
	$(call pnr_stage,flow/sdfec/pdn.tcl,NETLIST=$(PNR_TOP_NETLIST))

$(TOP_PNR)/3_1_global.odb: $(TOP_PNR)/2_pdn.odb flow/sdfec/place.tcl
	$(call pnr_stage,flow/sdfec/place.tcl,NETLIST=$(PNR_TOP_NETLIST) PLACE_STEP=global)

$(TOP_PNR)/3_2_stitch.odb: $(TOP_PNR)/3_1_global.odb flow/scan_stitch.tcl
	$(call pnr_stage,flow/sdfec/place.tcl,NETLIST=$(PNR_TOP_NETLIST) PLACE_STEP=stitch)

$(TOP_PNR)/3_3_repair.odb: $(TOP_PNR)/3_2_stitch.odb
	$(call pnr_stage,flow/sdfec/place.tcl,NETLIST=$(PNR_TOP_NETLIST) PLACE_STEP=repair)

$(TOP_PNR)/3_4_place.odb: $(TOP_PNR)/3_3_repair.odb
	$(call pnr_stage,flow/sdfec/place.tcl,NETLIST=$(PNR_TOP_NETLIST) PLACE_STEP=detail)

$(TOP_PNR)/3_4_place.png: $(TOP_PNR)/3_4_place.odb flow/picture.tcl
	$(call picture,$(TOP_PNR)/3_4_place.def,$@,$(TILE_PNR)/sdfec_tile.lef,0.5)

place-top: $(TOP_PNR)/3_4_place.odb $(TOP_PNR)/3_4_place.png

# floorplan and scan targets on the placed designs; a missing design fails
check_floorplan = mkdir -p $(PNR_DIR) && \
	CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" \
	$(PNR_TOOL) scripts/check_floorplan.tcl >$(PNR_DIR)/$(4).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|check_floorplan|Error)' $(PNR_DIR)/$(4).log; exit $$status

check-floorplan-tile:
	$(call check_floorplan,sdfec_tile,$(TILE_PNR)/3_4_place.def,,check_floorplan_tile)

check-floorplan-top:
	$(call check_floorplan,sdfec,$(TOP_PNR)/3_4_place.def,$(TILE_PNR)/sdfec_tile.lef,check_floorplan_top)

check-floorplan: check-floorplan-tile check-floorplan-top

# the check must fail on the placed tile with its first memory turned
check-floorplan-fault:
	mkdir -p $(PNR_DIR)
	CHECK_DEF=$(TILE_PNR)/3_4_place.def FAULT_DEF=$(PNR_DIR)/fault_turned.def \
	$(PNR_TOOL) scripts/floorplan_fault.tcl >$(PNR_DIR)/floorplan_fault.log 2>&1
	( $(call check_floorplan,sdfec_tile,$(PNR_DIR)/fault_turned.def,,check_floorplan_fault) ) && \
	{ echo "check_floorplan passed a turned memory"; exit 1; } || \
	grep '^FAIL memories' $(PNR_DIR)/check_floorplan_fault.log
