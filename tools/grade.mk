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
	PNR_TOP_SETTINGS="$(GRADE_TOP_SETTINGS)"

grade-tile: $(GRADE_TILE_NETLIST) $(GRADE_SLOT_TILE_PINS:.def=.odb)
	$(MAKE) --no-print-directory route-tile gds-tile views-tile $(GRADE_PNR_VARS)

grade-top: grade-tile $(GRADE_TOP_NETLIST) $(GRADE_SLOT_TOP_PINS:.def=.odb)
	$(MAKE) --no-print-directory route-top gds-top $(GRADE_PNR_VARS)

grade: grade-top
