# the project's checks and the floorplan's on the derivative's routed layouts
D8_CHECKS_OUT = $(D8_DIR)/checks
D8_FLOORPLAN_DIR = $(D8_PNR)
D8_CHECKS = CHECKS_TILE_PNR=$(abspath $(D8_TILE_PNR)) CHECKS_TOP_PNR=$(abspath $(D8_TOP_PNR)) \
	CHECKS_OUT=$(abspath $(D8_CHECKS_OUT)) CHECKS_SOURCES=$(abspath $(D8_SRC)) CHECKS_SYNTH=$(abspath $(D8_SYNTH)) \
	CHECK_TILE_CELL=$(D8_TILE) CHECK_TOP_CELL=$(D8) CHECKS_SCAN_SETUP_CUT=func

.PHONY: sdfec8-checks sdfec8-floorplan
sdfec8-checks: sdfec8-top
	status=0; \
	$(MAKE) --no-print-directory -k checks clock-flat $(D8_CHECKS) || status=1; \
	$(MAKE) --no-print-directory sdfec8-floorplan || status=1; \
	exit $$status

# both routed levels, then the routed tile with its first memory turned, which must fail
sdfec8-floorplan: PNR_DIR = $(D8_FLOORPLAN_DIR)
sdfec8-floorplan: PNR_TILE_CELL = $(D8_TILE)
sdfec8-floorplan: PNR_TOP_CELL = $(D8)
sdfec8-floorplan:
	( $(call check_floorplan,sdfec_tile,$(D8_TILE_PNR)/6_final.def,,check_floorplan_tile) ) && \
	( $(call check_floorplan,sdfec,$(D8_TOP_PNR)/6_final.def,$(D8_TILE_PNR)/$(D8_TILE).lef,check_floorplan_top) )
	CHECK_DEF=$(D8_TILE_PNR)/6_final.def FAULT_DEF=$(PNR_DIR)/fault_turned.def \
	$(PNR_TOOL) scripts/floorplan_fault.tcl >$(PNR_DIR)/floorplan_fault.log 2>&1
	( $(call check_floorplan,sdfec_tile,$(PNR_DIR)/fault_turned.def,,check_floorplan_fault) ) && \
	{ echo "check_floorplan passed a turned memory"; exit 1; } || \
	grep '^FAIL memories' $(PNR_DIR)/check_floorplan_fault.log
