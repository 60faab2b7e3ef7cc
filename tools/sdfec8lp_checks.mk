# the low-power derivative's configurations before layout
LP_SIGNOFF_JOBS ?= 4

.PHONY: sdfec8lp-function sdfec8lp-early-tile sdfec8lp-early-top

sdfec8lp-function: $(LP_SRC)/.derived
	signoff run signoff/$(LP_TILE).toml --only lock,design,bench -j $(LP_SIGNOFF_JOBS) --out build/signoff/function_$(LP_TILE)
	signoff run signoff/$(LP).toml --only lock,design,bench -j $(LP_SIGNOFF_JOBS) --out build/signoff/function_$(LP)

# the tile on its placed layout, where its scan chains and spare cells stand
sdfec8lp-early-tile: $(LP_TILE_NETLIST)
	$(MAKE) --no-print-directory sdfec8lp-place-tile
	signoff run signoff/$(LP_TILE).toml --early $(LP_TILE_PNR)/3_4_place.def -j $(LP_SIGNOFF_JOBS) \
		--out build/signoff/early_$(LP_TILE)

sdfec8lp-early-top: sdfec8lp-tile-views $(LP_TOP_NETLIST)
	signoff run signoff/$(LP).toml --early $(LP_TOP_NETLIST) -j $(LP_SIGNOFF_JOBS) --out build/signoff/early_$(LP)

# project checks on the routed layouts
# Every memory clock pin is a sink of the clock checks, the write clocks'
# included, since each memory clock now has a gate and buffer of its own.
LP_CHECKS_OUT = $(LP_DIR)/checks
LP_CHECKS = CHECKS_TILE_PNR=$(abspath $(LP_TILE_PNR)) CHECKS_TOP_PNR=$(abspath $(LP_TOP_PNR)) \
	CHECKS_OUT=$(abspath $(LP_CHECKS_OUT)) CHECKS_SOURCES=$(abspath $(LP_SRC)) CHECKS_SYNTH=$(abspath $(LP_SYNTH)) \
	CHECK_TILE_CELL=$(LP_TILE) CHECK_TOP_CELL=$(LP) CHECKS_SCAN_SETUP_CUT=func CHECK_MEMORY_CLOCK_PINS=1

.PHONY: sdfec8lp-checks sdfec8lp-floorplan sdfec8lp-memory-clock-fail

sdfec8lp-checks: sdfec8lp-top
	status=0; \
	$(MAKE) --no-print-directory -k checks clock-flat $(LP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory sdfec8lp-memory-clock-fail || status=1; \
	$(MAKE) --no-print-directory sdfec8lp-gate-enables sdfec8lp-gate-enables-fail || status=1; \
	$(MAKE) --no-print-directory sdfec8lp-floorplan || status=1; \
	exit $$status

# the clock check must fail on the routed tile with one write clock pin off its net
LP_CLOCK_FAULT = $(LP_CHECKS_OUT)/clock/write_clock_off

sdfec8lp-memory-clock-fail:
	$(call checks_need,$(LP_TILE_PNR)/6_final.def)
	mkdir -p $(dir $(LP_CLOCK_FAULT))
	sed -E 's/\( u_ext\\\[0\\\]\.u_macro wclk \) ?//' $(LP_TILE_PNR)/6_final.def >$(LP_CLOCK_FAULT).def
	! cmp -s $(LP_TILE_PNR)/6_final.def $(LP_CLOCK_FAULT).def
	$(call checks_must_fail,CHECK_CORNER=ss CHECK_DEF=$(LP_CLOCK_FAULT).def CHECK_MEMORY_CLOCK_PINS=1 \
		CHECK_TILE_CELL=$(LP_TILE) CHECK_TOP_CELL=$(LP) $(CHECKS_OPENROAD) scripts/check_clock.tcl,$(LP_CLOCK_FAULT).log,clock,memory clock pins have no clock arrival,the routed tile with the write clock pin of u_ext[0] off its net)

# Every instantiated clock gate's enable meets its setup at the gate's own
# clock pin at SS: 20 memory gates, 12 output-register gates, the counters'
# and the core's. The check must fail on the tile's func constraints at a
# period of 800 ps.
LP_GATES := 34
lp_gate_check = CHECK_CORNER=ss CHECK_DEF=$(LP_TILE_PNR)/6_final.def CHECK_SPEF=$(LP_TILE_PNR)/6_final.spef \
	CHECK_GATES=$(LP_GATES) CHECK_TILE_CELL=$(LP_TILE) CHECK_TOP_CELL=$(LP) $(1) $(CHECKS_OPENROAD) scripts/check_gate_enables.tcl

.PHONY: sdfec8lp-gate-enables sdfec8lp-gate-enables-fail
sdfec8lp-gate-enables:
	$(call checks_need,$(LP_TILE_PNR)/6_final.def $(LP_TILE_PNR)/6_final.spef)
	mkdir -p $(LP_CHECKS_OUT)/gates
	$(call lp_gate_check,) > $(LP_CHECKS_OUT)/gates/enables.log 2>&1; status=$$?; \
	grep '^gate enables' $(LP_CHECKS_OUT)/gates/enables.log; exit $$status

sdfec8lp-gate-enables-fail:
	$(call checks_need,$(LP_TILE_PNR)/6_final.def $(LP_TILE_PNR)/6_final.spef)
	mkdir -p $(LP_CHECKS_OUT)/gates
	sed -e 's/^set core_period 1000$$/set core_period 800/' \
	  -e 's|\[file join \[file dirname \[info script\]\] sdfec_tile.common.sdc\]|constraints/sdfec_tile.common.sdc|' \
	  constraints/$(LP_TILE).func.sdc > $(LP_CHECKS_OUT)/gates/fast.sdc
	grep -q '^set core_period 800$$' $(LP_CHECKS_OUT)/gates/fast.sdc
	$(call checks_must_fail,$(call lp_gate_check,CHECK_SDC=$(LP_CHECKS_OUT)/gates/fast.sdc),$(LP_CHECKS_OUT)/gates/fast.log,\
	  gate enables,misses its setup at the gate,the tile's func constraints at a period of 800 ps)

# both routed levels, then the routed tile with its first memory turned, which must fail
sdfec8lp-floorplan: PNR_DIR = $(LP_PNR)
sdfec8lp-floorplan: PNR_TILE_CELL = $(LP_TILE)
sdfec8lp-floorplan: PNR_TOP_CELL = $(LP)
sdfec8lp-floorplan:
	( $(call check_floorplan,sdfec_tile,$(LP_TILE_PNR)/6_final.def,,check_floorplan_tile) ) && \
	( $(call check_floorplan,sdfec,$(LP_TOP_PNR)/6_final.def,$(LP_TILE_PNR)/$(LP_TILE).lef,check_floorplan_top) )
	CHECK_DEF=$(LP_TILE_PNR)/6_final.def FAULT_DEF=$(PNR_DIR)/fault_turned.def \
	$(PNR_TOOL) scripts/floorplan_fault.tcl >$(PNR_DIR)/floorplan_fault.log 2>&1
	( $(call check_floorplan,sdfec_tile,$(PNR_DIR)/fault_turned.def,,check_floorplan_fault) ) && \
	{ echo "check_floorplan passed a turned memory"; exit 1; } || \
	grep '^FAIL memories' $(PNR_DIR)/check_floorplan_fault.log

# The routed tile against the low-power RTL with scan_en and test_mode at 0
# and the scan inputs free, and the routed top likewise with its tiles
# compared at their pins: the proof behind the func-mode cut of the scan
# inputs' setup.
.PHONY: sdfec8lp-equivalence-tile sdfec8lp-equivalence-top sdfec8lp-equivalence-fail

sdfec8lp-equivalence-tile: $(LP_TILE_PNR)/6_final.v | $(LP_SRC)/.derived
	$(MAKE) --no-print-directory eqcheck-tile EQ_TOP=$(LP_TILE) EQ_RTL="$(LP_RTL_FILES)" \
		EQ_NETLIST=$(LP_TILE_PNR)/6_final.v EQ_HINTS=$(LP_SYNTH)/$(LP_TILE)/hints EQ_REMOVE_PORTS=scan_out

sdfec8lp-equivalence-top: $(LP_TOP_PNR)/6_final.v | $(LP_SRC)/.derived
	$(MAKE) --no-print-directory eqcheck-tile EQ_TOP=$(LP) EQ_RTL="$(LP_RTL_FILES)" EQ_BLACKBOX=$(LP_TILE) \
		EQ_NETLIST=$(LP_TOP_PNR)/6_final.v EQ_HINTS=$(LP_SYNTH)/$(LP)/hints EQ_REMOVE_PORTS=scan_out

# each proof must fail on a copy where one output flip-flop takes its scan enable from scan_in[0]
LP_EQ_FAULT = $(LP_DIR)/equivalence_fault

sdfec8lp-equivalence-fail: $(LP_TILE_PNR)/6_final.v $(LP_TOP_PNR)/6_final.v | $(LP_SRC)/.derived
	mkdir -p $(LP_EQ_FAULT)
	$(call scan_func_tie,$(LP_TILE_PNR)/6_final.v,$(SCAN_FUNC_TILE_FLOP),$(LP_EQ_FAULT)/tile.v)
	$(call scan_func_tie,$(LP_TOP_PNR)/6_final.v,$(SCAN_FUNC_TOP_FLOP),$(LP_EQ_FAULT)/top.v)
	! $(MAKE) --no-print-directory eqcheck-tile EQ_TOP=$(LP_TILE) EQ_RTL="$(LP_RTL_FILES)" \
		EQ_NETLIST=$(LP_EQ_FAULT)/tile.v EQ_HINTS=$(LP_SYNTH)/$(LP_TILE)/hints \
		EQ_REMOVE_PORTS=scan_out EQ_TILE_DIR=build/eqcheck/$(LP_TILE)_fault
	$(call d8_eq_must_fail,$(LP_TILE))
	! $(MAKE) --no-print-directory eqcheck-tile EQ_TOP=$(LP) EQ_RTL="$(LP_RTL_FILES)" EQ_BLACKBOX=$(LP_TILE) \
		EQ_NETLIST=$(LP_EQ_FAULT)/top.v EQ_HINTS=$(LP_SYNTH)/$(LP)/hints \
		EQ_REMOVE_PORTS=scan_out EQ_TILE_DIR=build/eqcheck/$(LP)_fault
	$(call d8_eq_must_fail,$(LP))

# hand-off views of both levels, their model check and the check's own faults
# The typical views are judged against flat timing at TT as well: a top's
# hold arc of a scan input sums the port's buffers and the tile's own arc,
# which do not scale alike, and can lie below the span from FF to SS (5.2 ps
# for scan_in[0] on release 3.2's top).
LP_HANDOFF = HANDOFF_TILE_CELL=$(LP_TILE) HANDOFF_TOP_CELL=$(LP) HANDOFF_TILE_PNR=$(LP_TILE_PNR) \
	HANDOFF_TOP_PNR=$(LP_TOP_PNR) HANDOFF_DIR=$(LP_DIR)/handoff CHECK_TILE_CELL=$(LP_TILE) CHECK_TOP_CELL=$(LP) \
	HANDOFF_FLAT_CORNERS="ss tt ff"

.PHONY: sdfec8lp-handoff sdfec8lp-handoff-check sdfec8lp-handoff-check-fail

sdfec8lp-handoff: sdfec8lp-top
	$(MAKE) --no-print-directory handoff $(LP_HANDOFF)

sdfec8lp-handoff-check: sdfec8lp-top
	$(MAKE) --no-print-directory handoff-check $(LP_HANDOFF)

sdfec8lp-handoff-check-fail: sdfec8lp-top
	$(MAKE) --no-print-directory handoff-check-fail $(LP_HANDOFF)
	$(MAKE) --no-print-directory sdfec8lp-handoff-typical-fail

# the check must also fail on the tile's TT view with one arc made faster,
# which only the comparison with flat timing at TT finds
LP_HANDOFF_TT_FAULT = $(LP_DIR)/handoff/check/fault_tt

.PHONY: sdfec8lp-handoff-typical-fail
sdfec8lp-handoff-typical-fail:
	rm -rf $(LP_HANDOFF_TT_FAULT) && mkdir -p $(LP_HANDOFF_TT_FAULT)
	$(MAKE) --no-print-directory sdfec8lp-handoff-typical-fail-run $(LP_HANDOFF)

.PHONY: sdfec8lp-handoff-typical-fail-run
sdfec8lp-handoff-typical-fail-run:
	$(HANDOFF_PYTHON) scripts/handoff_fault.py arc $(HANDOFF_DIR)/$(HANDOFF_TILE_CELL)/$(HANDOFF_TILE_CELL)_tt.lib \
		$(LP_HANDOFF_TT_FAULT)/$(HANDOFF_TILE_CELL)_tt.lib
	$(call handoff_must_fail,$(call handoff_check_tile,) --replace $(LP_HANDOFF_TT_FAULT)/$(HANDOFF_TILE_CELL)_tt.lib,\
		$(LP_HANDOFF_TT_FAULT)/arc.log,DIFF setup tt,the tile's TT view with one arc changed)

# the top bench on the routed netlists with random scan inputs, revision 2's runs included
SCAN_FUNC_SDFEC8LP = SCAN_FUNC_TOP=$(LP) SCAN_FUNC_TILE=$(LP_TILE) SCAN_FUNC_PNR=$(SCAN_FUNC_ROOT)/$(LP_PNR) \
	SCAN_FUNC_BENCH=$(SCAN_FUNC_ROOT)/$(LP_SRC)/tb SCAN_FUNC_OUT=$(SCAN_FUNC_OUT)/$(LP) \
	SCAN_FUNC_RUNS="$(SCAN_FUNC_RUNS) saturate third_position frame_flag"

.PHONY: scan-func-sdfec8lp scan-func-sdfec8lp-fail

scan-func-sdfec8lp:
	$(MAKE) --no-print-directory sdfec8lp-sources
	$(MAKE) --no-print-directory scan-func $(SCAN_FUNC_SDFEC8LP)

scan-func-sdfec8lp-fail:
	$(MAKE) --no-print-directory sdfec8lp-sources
	$(MAKE) --no-print-directory scan-func-fail $(SCAN_FUNC_SDFEC8LP)

# spare cells of both routed levels, and the check's faults on the tile
LP_SPARES = SPARES_TILE_DEF=$(LP_TILE_PNR)/6_final.def SPARES_TOP_DEF=$(LP_TOP_PNR)/6_final.def \
	SPARES_TILE_LEF=$(LP_TILE_PNR)/$(LP_TILE).lef SPARES_TILE_NETLIST=$(LP_TILE_NETLIST) \
	SPARES_TOP_NETLIST=$(LP_TOP_NETLIST) SPARES_OUT=$(LP_DIR)/spares

.PHONY: sdfec8lp-spares sdfec8lp-spares-fail

sdfec8lp-spares:
	$(MAKE) --no-print-directory spares $(LP_SPARES)

sdfec8lp-spares-fail:
	$(MAKE) --no-print-directory spares-fail $(LP_SPARES)

# The synthesized netlists against release 3.0's estimates of 22,000 cells a
# tile and 11,000 at the top, at most 1.5 times each.
.PHONY: sdfec8lp-size sdfec8lp-size-fail

sdfec8lp-size: $(LP_TILE_NETLIST) $(LP_TOP_NETLIST)
	python3 scripts/check_size.py --netlist $(LP_TILE_NETLIST) --module $(LP_TILE) --estimate 22000
	python3 scripts/check_size.py --netlist $(LP_TOP_NETLIST) --module $(LP) --estimate 11000

# the check must fail on a copy of the tile netlist in which every cell is counted twice
LP_SIZE_FAULT = $(LP_DIR)/size/doubled

sdfec8lp-size-fail: $(LP_TILE_NETLIST)
	mkdir -p $(dir $(LP_SIZE_FAULT))
	awk '{ print } $$1 ~ /_ASAP7_75t_(R|L|SL)$$/ { print }' $(LP_TILE_NETLIST) >$(LP_SIZE_FAULT).v
	$(call checks_must_fail,python3 scripts/check_size.py --netlist $(LP_SIZE_FAULT).v --module $(LP_TILE) --estimate 22000,$(LP_SIZE_FAULT).log,size,size: FAIL,the tile netlist with every cell counted twice)
