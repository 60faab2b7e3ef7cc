# The 1.1 GHz grade (release 2.0): register revision 1 of the tile, the
# sources that eco1-sources writes, synthesized and laid out anew at a
# 0.909 ns core period in the 1.0 GHz grade's slot. Its constraints are the
# *_1100.*.sdc files, its layout settings stand in flow/grade_1100.mk, and
# every stage runs the released scripts, which take the grade's files by
# their variables.
GRADE := _1100
GRADE_DIR := build/g1100
GRADE_SYNTH := $(GRADE_DIR)/synth
GRADE_PNR := $(GRADE_DIR)/pnr
GRADE_TILE_NETLIST := $(GRADE_SYNTH)/sdfec_tile/synth.v
GRADE_TOP_NETLIST := $(GRADE_SYNTH)/sdfec/synth.v
GRADE_TILE_PNR := $(GRADE_PNR)/sdfec_tile
GRADE_TOP_PNR := $(GRADE_PNR)/sdfec
# the 1.0 GHz grade's pins, from release 1.1's floorplans, which make builds
# first; named here, since the rules below read them before the settings
GRADE_SLOT_TILE_PINS := build/pnr/sdfec_tile/1_floorplan.def
GRADE_SLOT_TOP_PINS := build/pnr/sdfec/1_floorplan.def

.PHONY: grade-synth-tile grade-synth-top grade-tile grade-top grade

# synthesis of the patched sources at the grade's period
$(GRADE_TILE_NETLIST): eco/eco1_rtl.patch $(RTL_FILES) tools/synth.tcl flow/synth/settings.mk constraints/sdfec_tile$(GRADE).func.sdc \
		constraints/sdfec_tile.common.sdc constraints/sdfec_tile.drivers.sdc | $(ECO_SRC)/.applied
	$(call synth_run,sdfec_tile,$(ECO_RTL_FILES),,,constraints/sdfec_tile$(GRADE).func.sdc)

# the top, timed against the grade tile's routed SS view
$(GRADE_TOP_NETLIST): eco/eco1_rtl.patch $(RTL_FILES) tools/synth.tcl flow/synth/settings.mk constraints/sdfec$(GRADE).func.sdc \
		constraints/sdfec.common.sdc constraints/sdfec.drivers.sdc $(GRADE_TILE_PNR)/sdfec_tile_ss.lib \
		| $(ECO_SRC)/.applied
	$(call synth_run,sdfec,$(ECO_RTL_FILES),sdfec_tile,$(GRADE_TILE_PNR)/sdfec_tile_ss.lib,constraints/sdfec$(GRADE).func.sdc)

grade-synth-tile: $(GRADE_TILE_NETLIST)
grade-synth-top: $(GRADE_TOP_NETLIST)

# the layout, by the released rules with the grade's folders, constraints and settings
GRADE_PNR_VARS = PNR_DIR=$(GRADE_PNR) PNR_GRADE=$(GRADE) PNR_TILE_NETLIST=$(GRADE_TILE_NETLIST) \
	PNR_TOP_NETLIST=$(GRADE_TOP_NETLIST) PNR_TILE_SETTINGS="$(GRADE_TILE_SETTINGS)" \
	PNR_TOP_SETTINGS="$(GRADE_TOP_SETTINGS)" PNR_SETTINGS_DEPS=flow/grade_1100.mk

grade-tile: $(GRADE_TILE_NETLIST) $(GRADE_SLOT_TILE_PINS:.def=.odb)
	$(MAKE) --no-print-directory route-tile gds-tile views-tile $(GRADE_PNR_VARS)

# the grade tile's SS view, which the top's synthesis reads, from a make of
# the outer level alone (inside, the released rule with the grade's folder
# builds it)
ifeq ($(PNR_GRADE),)
$(GRADE_TILE_PNR)/sdfec_tile_ss.lib: $(GRADE_TILE_NETLIST) $(GRADE_SLOT_TILE_PINS:.def=.odb)
	$(MAKE) --no-print-directory $@ $(GRADE_PNR_VARS)
endif

# the grade tile's abstract and its views at every corner, as the top's early sign-off reads them
.PHONY: grade-tile-views
grade-tile-views: $(GRADE_TILE_NETLIST) $(GRADE_SLOT_TILE_PINS:.def=.odb)
	$(MAKE) --no-print-directory views-tile $(GRADE_PNR_VARS)

grade-top: grade-tile $(GRADE_TOP_NETLIST) $(GRADE_SLOT_TOP_PINS:.def=.odb)
	$(MAKE) --no-print-directory route-top gds-top $(GRADE_PNR_VARS)

grade: grade-top

# the project's checks, the floorplan's, the slot's and the hand-off's on the grade's routed layouts
GRADE_CHECKS = CHECKS_TILE_PNR=$(abspath $(GRADE_TILE_PNR)) CHECKS_TOP_PNR=$(abspath $(GRADE_TOP_PNR)) \
	CHECKS_OUT=$(abspath $(GRADE_DIR))/checks CHECKS_SOURCES=$(abspath $(ECO_SRC)) CHECK_GRADE=$(GRADE)
GRADE_HANDOFF = HANDOFF_TILE_PNR=$(GRADE_TILE_PNR) HANDOFF_TOP_PNR=$(GRADE_TOP_PNR) HANDOFF_DIR=$(GRADE_DIR)/handoff \
	HANDOFF_GRADE=$(GRADE) CHECK_GRADE=$(GRADE)

.PHONY: grade-checks grade-floorplan grade-slot grade-slot-fail grade-handoff-check grade-handoff-check-fail
grade-checks: grade-top
	status=0; \
	$(MAKE) --no-print-directory -k checks clock-flat $(GRADE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory grade-floorplan || status=1; \
	$(MAKE) --no-print-directory grade-slot grade-slot-fail || status=1; \
	exit $$status

# both levels checked routed, fill as free sites and chains through any
# inverter pairs of repair; the check must fail on the routed tile with its
# first memory turned (the grade's chains have no inverter pair to break)
grade-floorplan: PNR_DIR := $(GRADE_PNR)
grade-floorplan:
	( $(call check_floorplan,sdfec_tile,$(GRADE_TILE_PNR)/6_final.def,,check_floorplan_tile) ) && \
	( $(call check_floorplan,sdfec,$(GRADE_TOP_PNR)/6_final.def,$(GRADE_TILE_PNR)/sdfec_tile.lef,check_floorplan_top) )
	CHECK_DEF=$(GRADE_TILE_PNR)/6_final.def FAULT_DEF=$(PNR_DIR)/fault_turned.def \
	$(PNR_TOOL) scripts/floorplan_fault.tcl >$(PNR_DIR)/floorplan_fault.log 2>&1
	( $(call check_floorplan,sdfec_tile,$(PNR_DIR)/fault_turned.def,,check_floorplan_fault) ) && \
	{ echo "check_floorplan passed a turned memory"; exit 1; } || \
	grep '^FAIL memories' $(PNR_DIR)/check_floorplan_fault.log

# the slot: outlines, pins, tracks, the tiles' places, the held M7 tracks and
# both abstracts against the 1.0 GHz grade's (release 1.1)
GRADE_SLOT_DIR := $(GRADE_DIR)/slot
GRADE_SLOT_LEFS := build/handoff/sdfec/sdfec.lef $(GRADE_DIR)/handoff/sdfec/sdfec.lef
grade_slot_tile = python3 scripts/check_slot.py --ref $(TILE_PNR)/6_final.def --grade $(1) \
	--ref-lef $(TILE_PNR)/sdfec_tile.lef --grade-lef $(2)

grade-slot: grade-top
	$(MAKE) --no-print-directory build/handoff/sdfec/sdfec.lef
	$(MAKE) --no-print-directory $(GRADE_DIR)/handoff/sdfec/sdfec.lef $(GRADE_HANDOFF)
	mkdir -p $(GRADE_SLOT_DIR)
	$(call grade_slot_tile,$(GRADE_TILE_PNR)/6_final.def,$(GRADE_TILE_PNR)/sdfec_tile.lef) | tee $(GRADE_SLOT_DIR)/sdfec_tile.txt
	python3 scripts/check_slot.py --ref $(TOP_PNR)/6_final.def --grade $(GRADE_TOP_PNR)/6_final.def \
		--blocks sdfec_tile --m7 --ref-lef $(word 1,$(GRADE_SLOT_LEFS)) --grade-lef $(word 2,$(GRADE_SLOT_LEFS)) \
		| tee $(GRADE_SLOT_DIR)/sdfec.txt

# the check must fail on the grade tile with one pin moved by a track, in its DEF and in its abstract
grade-slot-fail: grade-top
	mkdir -p $(GRADE_SLOT_DIR)
	perl -0pe 's/(\nPINS .*?PLACED \( )(\d+)/$$1.($$2+48)/se' $(GRADE_TILE_PNR)/6_final.def > $(GRADE_SLOT_DIR)/moved_pin.def
	! cmp -s $(GRADE_TILE_PNR)/6_final.def $(GRADE_SLOT_DIR)/moved_pin.def
	$(HANDOFF_PYTHON) scripts/handoff_fault.py pin $(GRADE_TILE_PNR)/sdfec_tile.lef $(GRADE_SLOT_DIR)/moved_pin.lef
	$(call checks_must_fail,$(call grade_slot_tile,$(GRADE_SLOT_DIR)/moved_pin.def,$(GRADE_TILE_PNR)/sdfec_tile.lef),\
		$(GRADE_SLOT_DIR)/moved_pin_def.log,slot,FAIL pins,a grade tile DEF with one pin moved)
	$(call checks_must_fail,$(call grade_slot_tile,$(GRADE_TILE_PNR)/6_final.def,$(GRADE_SLOT_DIR)/moved_pin.lef),\
		$(GRADE_SLOT_DIR)/moved_pin_lef.log,slot,FAIL abstract,a grade tile abstract with one pin moved)

grade-handoff-check: grade-top
	$(MAKE) --no-print-directory handoff-check $(GRADE_HANDOFF)
