# Functional ECO 1 on the released tile: saturating counters and the tile's
# revision. The patches in eco/ apply to a copy of the sources, and the
# released files stay as they are.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH := $(ECO_DIR)/synth
ECO_TILE_NETLIST := $(ECO_SYNTH)/sdfec_tile/synth.v
ECO_RTL_FILES = $(ECO_SRC)/$(RTL_PACKAGE) $(filter-out $(ECO_SRC)/$(RTL_PACKAGE),$(addprefix $(ECO_SRC)/,$(RTL_FILES)))

.PHONY: eco1-sources eco1-synth

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/unit/*.sv tb/models/*.sv)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) <$$patch || exit 1; done
	touch $@

eco1-sources: $(ECO_SRC)/.applied

# synthesis follows the RTL patch alone, not the testbench's
$(ECO_TILE_NETLIST): eco/eco1_rtl.patch $(RTL_FILES) $(SYNTH_INPUTS) $(wildcard constraints/sdfec_tile.*.sdc) | $(ECO_SRC)/.applied
	$(call synth_run,sdfec_tile,$(ECO_RTL_FILES),)

eco1-synth: $(ECO_TILE_NETLIST)

# the functional difference, as edits of the released tile's database
ECO_TILE_PNR := $(ECO_DIR)/pnr/sdfec_tile
ECO_RELEASED_TILE := build/pnr/sdfec_tile
# the clock trunks' layers, which the change leaves as they are
ECO_HELD_LAYERS := M5 V5 M6
ECO_SETUP := flow/lib.tcl flow/padding.tcl flow/sdfec_tile/setup.tcl
ECO_KIT_LIBS = $(foreach vt,RVT LVT SLVT,$(call kit_libs,$(vt))) $(MEMORY_LIBS)

$(ECO_DIR)/diff/edits.tcl: $(ECO_RELEASED_TILE)/6_final.v $(ECO_RELEASED_TILE)/6_final.def $(ECO_TILE_NETLIST) flow/eco/netlist_diff.py
	mkdir -p $(@D)
	python3 flow/eco/netlist_diff.py --routed $(ECO_RELEASED_TILE)/6_final.v --new $(ECO_TILE_NETLIST) \
		--liberty $(ECO_KIT_LIBS) --hold scan_en=0 test_mode=0 --ignore 'scan_out*' \
		--def $(ECO_RELEASED_TILE)/6_final.def --held-layers $(ECO_HELD_LAYERS) \
		--tcl $@.part --summary $(@D)/summary.json >$(@D)/diff.log 2>&1 || { tail -5 $(@D)/diff.log; exit 1; }
	mv $@.part $@
	cat $(@D)/diff.log

$(ECO_TILE_PNR)/6_0_released.odb: $(ECO_RELEASED_TILE)/6_final.odb
	mkdir -p $(@D) && cp $< $@

eco_stage = $(call pnr_stage,$(1),NETLIST=$(ECO_TILE_NETLIST) LAYOUT_DIR=$(ECO_TILE_PNR) $(2))

$(ECO_TILE_PNR)/6_1_edit.odb: $(ECO_TILE_PNR)/6_0_released.odb $(ECO_DIR)/diff/edits.tcl flow/eco/edit.tcl $(ECO_SETUP)
	$(call eco_stage,flow/eco/edit.tcl,ECO_EDITS=$(ECO_DIR)/diff/edits.tcl)

# the changed nets on the layers below the clock trunks, the rest held
# the changed nets on the layers below the clock trunks, the rest held; a try
# that leaves violations names the held neighbours to release in the next
ECO_ROUTE_TRIES := 4

$(ECO_TILE_PNR)/6_2_route.def: $(ECO_TILE_PNR)/6_1_edit.odb flow/eco/held_route.tcl
	rm -f $(@D)/6_2_route.release $(@D)/6_2_route.release.next
	for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	  ( $(call eco_stage,flow/eco/held_route.tcl) ) && exit 0; \
	  test -s $(@D)/6_2_route.release.next || exit 1; \
	  mv $(@D)/6_2_route.release.next $(@D)/6_2_route.release; \
	done; exit 1

$(ECO_TILE_PNR)/6_3_splice.odb: $(ECO_TILE_PNR)/6_2_route.def flow/eco/splice.py flow/eco/splice.tcl
	python3 flow/eco/splice.py --edited $(@D)/6_1_edit.def --routed $< \
		--nets $(@D)/6_1_edit.nets $(wildcard $(@D)/6_2_route.release) --out $(@D)/6_3_splice.def
	$(call eco_stage,flow/eco/splice.tcl)

$(ECO_TILE_PNR)/6_final.odb: $(ECO_TILE_PNR)/6_3_splice.odb flow/eco/final.tcl
	$(call eco_stage,flow/eco/final.tcl)

$(ECO_TILE_PNR)/6_final.gds: $(ECO_TILE_PNR)/6_final.odb flow/gds_merge.py
	$(call gds_merge,$(ECO_TILE_PNR)/6_final.def,$(PNR_LEFS) $(PNR_MEMORY_LEFS),$(PNR_CELL_GDS))

$(ECO_TILE_PNR)/6_final.spef: $(ECO_TILE_PNR)/6_final.odb flow/extract.tcl
	$(call pnr_extract,env LEVEL=sdfec_tile LAYOUT_DIR=$(ECO_TILE_PNR))

$(ECO_TILE_PNR)/sdfec_tile.lef: $(ECO_TILE_PNR)/6_final.odb flow/abstract.tcl
	$(call eco_stage,flow/abstract.tcl,LEVEL=sdfec_tile STAGE=6_final)

$(ECO_TILE_PNR)/sdfec_tile_%.lib: $(ECO_TILE_PNR)/6_final.odb $(ECO_TILE_PNR)/6_final.spef flow/timing_view.tcl
	$(call eco_stage,flow/timing_view.tcl,LEVEL=sdfec_tile VIEW_CORNER=$* STAGE=6_final)

ECO_TILE_VIEWS := $(ECO_TILE_PNR)/6_final.gds $(ECO_TILE_PNR)/6_final.spef $(ECO_TILE_PNR)/sdfec_tile.lef \
	$(foreach corner,ss tt ff,$(ECO_TILE_PNR)/sdfec_tile_$(corner).lib)

.PHONY: eco1-tile
eco1-tile: $(ECO_TILE_VIEWS)
	$(MAKE) --no-print-directory eco1-frozen-check

# the frozen layout's exceptions follow the run: the committed list must match
ECO_FROZEN := signoff/sdfec_tile_eco1.frozen.toml
eco_frozen = python3 flow/eco/frozen.py --summary $(ECO_DIR)/diff/summary.json --start $(ECO_RELEASED_TILE)/6_final.def \
	--held-layers $(ECO_HELD_LAYERS) --nets $(ECO_TILE_PNR)/6_1_edit.nets $(wildcard $(ECO_TILE_PNR)/6_2_route.release) \
	--out $(ECO_FROZEN)

.PHONY: eco1-frozen eco1-frozen-check
eco1-frozen: $(ECO_TILE_PNR)/6_final.odb
	$(eco_frozen)

eco1-frozen-check: $(ECO_TILE_PNR)/6_final.odb
	$(eco_frozen) --check

# The top keeps its database: it is assembled anew with the revised tile's
# layout and views, and its own files are copies of the released ones.
ECO_TOP_PNR := $(ECO_DIR)/pnr/sdfec
ECO_RELEASED_TOP := build/pnr/sdfec
ECO_TOP_COPIES := 6_final.def 6_final.v 6_final.spef 6_final.odb reports/scan_chains.txt

$(addprefix $(ECO_TOP_PNR)/,$(ECO_TOP_COPIES)): $(ECO_TOP_PNR)/%: $(ECO_RELEASED_TOP)/%
	mkdir -p $(@D) && cp $< $@

$(ECO_TILE_PNR)/reports/scan_chains.txt: $(ECO_RELEASED_TILE)/reports/scan_chains.txt
	mkdir -p $(@D) && cp $< $@

$(ECO_TOP_PNR)/6_final.gds: $(ECO_TOP_PNR)/6_final.def $(ECO_TILE_PNR)/6_final.gds $(ECO_TILE_PNR)/sdfec_tile.lef flow/gds_merge.py
	$(call gds_merge,$(ECO_TOP_PNR)/6_final.def,$(PNR_LEFS) $(ECO_TILE_PNR)/sdfec_tile.lef,$(PNR_CELL_GDS) $(ECO_TILE_PNR)/6_final.gds)

# the database that sign-off reads, in OpenROAD's format, which the router's isn't
$(ECO_TOP_PNR)/6_final.assembled.odb: $(ECO_RELEASED_TOP)/6_final.def $(ECO_TILE_PNR)/sdfec_tile.lef flow/eco/assemble_top.tcl
	mkdir -p $(@D)/logs
	TILE_DIR=$(ECO_TILE_PNR) RELEASED_DEF=$< ASSEMBLED_ODB=$@ openroad -exit -no_splash flow/eco/assemble_top.tcl \
		>$(@D)/logs/6_final.assembled.log 2>&1 || { tail -5 $(@D)/logs/6_final.assembled.log; exit 1; }

.PHONY: eco1-top eco1
eco1-top: eco1-tile $(addprefix $(ECO_TOP_PNR)/,$(ECO_TOP_COPIES)) $(ECO_TOP_PNR)/6_final.gds \
	$(ECO_TOP_PNR)/6_final.assembled.odb $(ECO_TILE_PNR)/reports/scan_chains.txt

# release 1.1 first where it is missing, then the revised tile and the top on it
eco1: signoff-layouts
	$(MAKE) --no-print-directory eco1-top

# the project's checks, the floorplan's and the hand-off's on the revised layouts
ECO_CHECKS := CHECKS_TILE_PNR=$(abspath $(ECO_TILE_PNR)) CHECKS_TOP_PNR=$(abspath $(ECO_TOP_PNR)) \
	CHECKS_TILE_PLACED_DEF=$(abspath $(ECO_TILE_PNR))/6_final.def \
	CHECKS_OUT=$(abspath $(ECO_DIR))/checks CHECKS_SOURCES=$(abspath $(ECO_SRC))
ECO_HANDOFF := HANDOFF_TILE_PNR=$(ECO_TILE_PNR) HANDOFF_TOP_PNR=$(ECO_TOP_PNR) HANDOFF_DIR=$(ECO_DIR)/handoff

.PHONY: eco1-checks eco1-floorplan eco1-handoff-check
eco1-checks: eco1-top
	status=0; \
	$(MAKE) --no-print-directory -k checks clock-flat $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco1-floorplan || status=1; \
	exit $$status

# The tile is checked routed, its fill as free sites and its chains through
# the inverter pairs of repair, and must fail with one inverter of a pair
# left out. The top's floorplan and placement are the released ones.
eco1-floorplan: PNR_DIR := $(ECO_DIR)/pnr
eco1-floorplan:
	( $(call check_floorplan,sdfec_tile,$(ECO_TILE_PNR)/6_final.def,,check_floorplan_tile) ) && \
	( $(call check_floorplan,sdfec,$(ECO_RELEASED_TOP)/3_4_place.def,$(ECO_TILE_PNR)/sdfec_tile.lef,check_floorplan_top) )
	CHECK_DEF=$(ECO_TILE_PNR)/6_final.def FAULT_DEF=$(PNR_DIR)/fault_inverter.def FAULT=inverter \
	$(PNR_TOOL) scripts/floorplan_fault.tcl >$(PNR_DIR)/floorplan_fault_inverter.log 2>&1
	( $(call check_floorplan,sdfec_tile,$(PNR_DIR)/fault_inverter.def,,check_floorplan_fault_inverter) ) && \
	{ echo "check_floorplan passed a chain link through one inverter"; exit 1; } || \
	grep '^FAIL chain_scan_in\[0\]' $(PNR_DIR)/check_floorplan_fault_inverter.log

eco1-handoff-check: eco1-top
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF)

# a picture of the change alone: the new cells and the rerouted wires on the tile
$(ECO_TILE_PNR)/eco1_change.png: $(ECO_TILE_PNR)/6_final.odb flow/eco/picture_def.py flow/picture.tcl
	python3 flow/eco/picture_def.py --def $(ECO_TILE_PNR)/6_final.def --nets $(ECO_TILE_PNR)/6_1_edit.nets \
		$(wildcard $(ECO_TILE_PNR)/6_2_route.release) --out $(ECO_TILE_PNR)/eco1_change.def
	$(call picture,$(ECO_TILE_PNR)/eco1_change.def,$@,,0.07,true)
