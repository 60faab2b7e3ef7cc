# Metal-only ECO 2 on the eight-pattern derivative's tile (release 3.1):
# tile register revision 2 (STATUS bit 1, ID 0x5DF80201), made on release
# 3.0's routed tile by rewiring its spare cells. The patches in eco2/ apply
# to a copy of the derivative's sources; the rules of releases 1.2 and 2.0,
# which apply every eco/*.patch, and the derivative's sources script do not
# read them.
ECO2 := eco2
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_TILE_NETLIST := $(ECO2_SYNTH)/$(D8_TILE)/synth.v
ECO2_TOP_NETLIST := $(ECO2_SYNTH)/$(D8)/synth.v
ECO2_RTL_FILES = $(ECO2_SRC)/$(RTL_PACKAGE) $(filter-out $(ECO2_SRC)/$(RTL_PACKAGE),$(addprefix $(ECO2_SRC)/,$(RTL_FILES)))
ECO2_RTL_INPUTS := $(D8_RTL_INPUTS) eco2/eco2_rtl.patch

.PHONY: eco2-sources eco2-synth

$(ECO2_SRC)/.applied: $(D8_SRC)/.derived $(ECO2_PATCHES)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(D8_SRC)/rtl $(D8_SRC)/tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) <$$patch || exit 1; done
	touch $@

eco2-sources: $(ECO2_SRC)/.applied

# the patched tile with the release's script, settings and constraints: the
# equivalence reference of the revised tile
$(ECO2_TILE_NETLIST): $(ECO2_RTL_INPUTS) tools/synth.tcl flow/synth/settings.mk constraints/$(D8_TILE).func.sdc \
		constraints/sdfec_tile.common.sdc constraints/sdfec_tile.drivers.sdc | $(ECO2_SRC)/.applied
	$(call synth_run,$(D8_TILE),$(ECO2_RTL_FILES),,,constraints/$(D8_TILE).func.sdc)

eco2-synth: $(ECO2_TILE_NETLIST)

# the difference of release 3.0's routed tile and the patched synthesis:
# the sinks whose next state changes and the registers that are new
ECO2_RELEASED_TILE := $(D8_TILE_PNR)
ECO2_RELEASED_TOP := $(D8_TOP_PNR)
ECO2_DIFF := $(ECO2_DIR)/diff
ECO2_ECO := eco2/eco2_tile.eco
ECO2_FLAG := spare_west_7_dff_0=u_counters.frame_failed$$_DFFE_PP_
ECO2_COMPARE = --liberty $(ECO_KIT_LIBS) --hold scan_en=0 test_mode=0 --ignore scan_out

.PHONY: eco2-difference eco2-edit-check eco2-edit-check-fail

$(ECO2_DIFF)/difference.json: $(ECO2_RELEASED_TILE)/6_final.v $(ECO2_TILE_NETLIST) flow/eco2/difference.py flow/eco/netlist_diff.py
	mkdir -p $(@D)
	python3 flow/eco2/difference.py --routed $(ECO2_RELEASED_TILE)/6_final.v --new $(ECO2_TILE_NETLIST) \
		$(ECO2_COMPARE) --summary $@.part >$(@D)/difference.log 2>&1 || { tail -5 $(@D)/difference.log; exit 1; }
	mv $@.part $@
	tail -1 $(@D)/difference.log

eco2-difference: $(ECO2_DIFF)/difference.json

# the ECO file on the routed netlist against the patched synthesis, sink by
# sink in simulation, before any layout work
$(ECO2_DIFF)/edit.json: $(ECO2_ECO) $(ECO2_RELEASED_TILE)/6_final.v $(ECO2_TILE_NETLIST) flow/eco2/check_edit.py \
		| $(ECO2_DIFF)/difference.json
	python3 flow/eco2/check_edit.py --routed $(ECO2_RELEASED_TILE)/6_final.v --new $(ECO2_TILE_NETLIST) \
		--eco $(ECO2_ECO) --register '$(ECO2_FLAG)' $(ECO2_COMPARE) \
		--summary $@.part --nets $(@D)/edit.nets >$(@D)/edit.log 2>&1 || { tail -3 $(@D)/edit.log; exit 1; }
	mv $@.part $@
	cat $(@D)/edit.log

eco2-edit-check: $(ECO2_DIFF)/edit.json

# the check must fail on an ECO file whose STATUS term takes the flag's
# next state (the flop's D net in place of its QN)
eco2-edit-check-fail: $(ECO2_DIFF)/edit.json
	sed 's/^pin spare_ring_0_nor2_0 A spare_ring_0_low spare_west_7_dff_0_scan_QN$$/pin spare_ring_0_nor2_0 A spare_ring_0_low eco2_flag_next/' \
		$(ECO2_ECO) >$(ECO2_DIFF)/fault.eco
	! cmp -s $(ECO2_ECO) $(ECO2_DIFF)/fault.eco
	! python3 flow/eco2/check_edit.py --routed $(ECO2_RELEASED_TILE)/6_final.v --new $(ECO2_TILE_NETLIST) \
		--eco $(ECO2_DIFF)/fault.eco --register '$(ECO2_FLAG)' $(ECO2_COMPARE) \
		--summary $(ECO2_DIFF)/fault.json --nets $(ECO2_DIFF)/fault.nets >$(ECO2_DIFF)/fault.log 2>&1
	grep 'differs from the new one at .*result_data\[1\]' $(ECO2_DIFF)/fault.log

# the ECO on release 3.0's routed tile
ECO2_TILE_PNR := $(ECO2_DIR)/pnr/$(D8_TILE)
ECO2_TOP_PNR := $(ECO2_DIR)/pnr/$(D8)
ECO2_TILE_ENV = DESIGN=$(D8_TILE) NETLIST=$(ECO2_TILE_NETLIST) LAYOUT_DIR=$(ECO2_TILE_PNR) \
	SDC=constraints/$(D8_TILE).func.sdc
eco2_stage = $(call pnr_stage,$(1),$(ECO2_TILE_ENV) $(2))

$(ECO2_TILE_PNR)/6_0_released.odb: $(ECO2_RELEASED_TILE)/6_final.odb
	mkdir -p $(@D) && cp $< $@

$(ECO2_TILE_PNR)/6_1_edit.odb: $(ECO2_TILE_PNR)/6_0_released.odb $(ECO2_DIFF)/edit.json flow/eco2/edit.tcl
	$(call eco2_stage,flow/eco2/edit.tcl,ECO_FILE=$(ECO2_ECO))
	cmp $(@D)/6_1_edit.nets $(ECO2_DIFF)/edit.nets

# the changed nets on M2 to M4, below the clock trunks, every other net held;
# a try that leaves violations names the held neighbours to release in the next
$(ECO2_TILE_PNR)/6_2_route.def: $(ECO2_TILE_PNR)/6_1_edit.odb flow/eco/held_route.tcl
	rm -f $(@D)/6_2_route.release $(@D)/6_2_route.release.next
	for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	  ( $(call eco2_stage,flow/eco/held_route.tcl) ) && exit 0; \
	  test -s $(@D)/6_2_route.release.next || exit 1; \
	  mv $(@D)/6_2_route.release.next $(@D)/6_2_route.release; \
	done; exit 1

$(ECO2_TILE_PNR)/6_3_splice.odb: $(ECO2_TILE_PNR)/6_2_route.def flow/eco/splice.py flow/eco/splice.tcl
	python3 flow/eco/splice.py --edited $(@D)/6_1_edit.def --routed $< \
		--nets $(@D)/6_1_edit.nets $(wildcard $(@D)/6_2_route.release) --out $(@D)/6_3_splice.def
	$(call eco2_stage,flow/eco/splice.tcl)

$(ECO2_TILE_PNR)/6_final.odb: $(ECO2_TILE_PNR)/6_3_splice.odb flow/eco/final.tcl
	$(call eco2_stage,flow/eco/final.tcl)

$(ECO2_TILE_PNR)/6_final.gds: $(ECO2_TILE_PNR)/6_final.odb flow/gds_merge.py
	$(call gds_merge,$(ECO2_TILE_PNR)/6_final.def,$(PNR_LEFS) $(PNR_MEMORY_LEFS),$(PNR_CELL_GDS))

$(ECO2_TILE_PNR)/6_final.spef: $(ECO2_TILE_PNR)/6_final.odb flow/extract.tcl
	$(call pnr_extract,env LEVEL=$(D8_TILE) TILE_CELL=$(D8_TILE) LAYOUT_DIR=$(ECO2_TILE_PNR) SDC=constraints/$(D8_TILE).func.sdc)

$(ECO2_TILE_PNR)/$(D8_TILE).lef: $(ECO2_TILE_PNR)/6_final.odb flow/abstract.tcl
	$(call eco2_stage,flow/abstract.tcl,LEVEL=$(D8_TILE) TILE_CELL=$(D8_TILE) STAGE=6_final)

# timing views, one corner a session
$(ECO2_TILE_PNR)/$(D8_TILE)_%.lib: $(ECO2_TILE_PNR)/6_final.odb $(ECO2_TILE_PNR)/6_final.spef flow/timing_view.tcl
	$(call eco2_stage,flow/timing_view.tcl,LEVEL=$(D8_TILE) TILE_CELL=$(D8_TILE) VIEW_CORNER=$* STAGE=6_final)

$(ECO2_TILE_PNR)/reports/scan_chains.txt: $(ECO2_RELEASED_TILE)/reports/scan_chains.txt
	mkdir -p $(@D) && cp $< $@

ECO2_TILE_VIEWS := $(ECO2_TILE_PNR)/6_final.gds $(ECO2_TILE_PNR)/6_final.spef $(ECO2_TILE_PNR)/$(D8_TILE).lef \
	$(foreach corner,ss tt ff,$(ECO2_TILE_PNR)/$(D8_TILE)_$(corner).lib) $(ECO2_TILE_PNR)/reports/scan_chains.txt

.PHONY: eco2-tile eco2-top eco2
eco2-tile: $(ECO2_TILE_VIEWS)

# The top keeps release 3.0's database and is assembled with the revised
# tile's layout and views; its own files are copies of the released ones.
ECO2_TOP_COPIES := 6_final.def 6_final.odb 6_final.v 6_final.spef 3_4_place.def reports/scan_chains.txt

$(addprefix $(ECO2_TOP_PNR)/,$(ECO2_TOP_COPIES)): $(ECO2_TOP_PNR)/%: $(ECO2_RELEASED_TOP)/%
	mkdir -p $(@D) && cp $< $@

$(ECO2_TOP_PNR)/6_final.gds: $(ECO2_TOP_PNR)/6_final.def $(ECO2_TILE_PNR)/6_final.gds $(ECO2_TILE_PNR)/$(D8_TILE).lef flow/gds_merge.py
	$(call gds_merge,$(ECO2_TOP_PNR)/6_final.def,$(PNR_LEFS) $(ECO2_TILE_PNR)/$(D8_TILE).lef,$(PNR_CELL_GDS) $(ECO2_TILE_PNR)/6_final.gds)

# the top's RTL is that of release 3.0; it is synthesized again from the
# patched sources against the revised tile's SS view, as the equivalence
# reference of the assembled top
$(ECO2_TOP_NETLIST): $(ECO2_RTL_INPUTS) tools/synth.tcl flow/synth/settings.mk constraints/$(D8).func.sdc \
		constraints/sdfec.common.sdc constraints/sdfec.drivers.sdc $(ECO2_TILE_PNR)/$(D8_TILE)_ss.lib | $(ECO2_SRC)/.applied
	$(call synth_run,$(D8),$(ECO2_RTL_FILES),$(D8_TILE),$(ECO2_TILE_PNR)/$(D8_TILE)_ss.lib,constraints/$(D8).func.sdc)

# the database that sign-off reads, in OpenROAD's format, which the router's
# isn't; sign-off refuses a final layout that is its frozen start itself
$(ECO2_TOP_PNR)/6_final.assembled.odb: $(ECO2_RELEASED_TOP)/6_final.def $(ECO2_TILE_PNR)/$(D8_TILE).lef flow/eco2/assemble_top.tcl
	mkdir -p $(@D)/logs
	TILE_LEF=$(ECO2_TILE_PNR)/$(D8_TILE).lef RELEASED_DEF=$< ASSEMBLED_ODB=$@ openroad -exit -no_splash flow/eco2/assemble_top.tcl \
		>$(@D)/logs/6_final.assembled.log 2>&1 || { tail -5 $(@D)/logs/6_final.assembled.log; exit 1; }

eco2-top: eco2-tile $(addprefix $(ECO2_TOP_PNR)/,$(ECO2_TOP_COPIES)) $(ECO2_TOP_PNR)/6_final.gds $(ECO2_TOP_NETLIST) \
	$(ECO2_TOP_PNR)/6_final.assembled.odb

# release 3.0 first where it is missing, then the revised tile and the top on it
eco2: sdfec8
	$(MAKE) --no-print-directory eco2-top

# The revised tile against the patched RTL and the top on it, with scan_en
# and test_mode at 0 and the scan inputs free, as for release 3.0. The
# checker pairs registers by name, so the tile's copy names the status
# flop as its RTL register; a renamed instance changes no logic.
ECO2_EQ_DIR := $(ECO2_DIR)/equivalence
eco2_flag_rename = sed -e 's/^ \(SDF[HL]x[0-9]_ASAP7_75t_[A-Z]*\) spare_west_7_dff_0 (/ \1 \\u_counters.frame_failed$$_DFFE_PP_  (/' $(1) >$(2) && \
	test "$$(grep -c 'u_counters.frame_failed\$$_DFFE_PP_  (' $(2))" -eq 1

$(ECO2_EQ_DIR)/tile.v: $(ECO2_TILE_PNR)/6_final.v
	mkdir -p $(@D)
	$(call eco2_flag_rename,$<,$@)

.PHONY: eco2-equivalence-tile eco2-equivalence-top eco2-equivalence-fail
eco2-equivalence-tile: $(ECO2_EQ_DIR)/tile.v | $(ECO2_SRC)/.applied
	$(MAKE) --no-print-directory eqcheck-tile EQ_TOP=$(D8_TILE) EQ_RTL="$(ECO2_RTL_FILES)" \
		EQ_NETLIST=$(ECO2_EQ_DIR)/tile.v EQ_HINTS=$(ECO2_SYNTH)/$(D8_TILE)/hints EQ_REMOVE_PORTS=scan_out \
		EQ_TILE_DIR=build/eqcheck/eco2_$(D8_TILE)

eco2-equivalence-top: $(ECO2_TOP_PNR)/6_final.v $(ECO2_TOP_NETLIST) | $(ECO2_SRC)/.applied
	$(MAKE) --no-print-directory eqcheck-tile EQ_TOP=$(D8) EQ_RTL="$(ECO2_RTL_FILES)" EQ_BLACKBOX=$(D8_TILE) \
		EQ_NETLIST=$(ECO2_TOP_PNR)/6_final.v EQ_HINTS=$(ECO2_SYNTH)/$(D8)/hints EQ_REMOVE_PORTS=scan_out \
		EQ_TILE_DIR=build/eqcheck/eco2_$(D8)

# The revised tile must fail against the patched RTL with one output flop's
# scan enable on scan_in[0], and so must release 3.0's tile.
eco2-equivalence-fail: $(ECO2_EQ_DIR)/tile.v | $(ECO2_SRC)/.applied
	$(call scan_func_tie,$(ECO2_EQ_DIR)/tile.v,$(SCAN_FUNC_TILE_FLOP),$(ECO2_EQ_DIR)/tile_fault.v)
	! $(MAKE) --no-print-directory eqcheck-tile EQ_TOP=$(D8_TILE) EQ_RTL="$(ECO2_RTL_FILES)" \
		EQ_NETLIST=$(ECO2_EQ_DIR)/tile_fault.v EQ_HINTS=$(ECO2_SYNTH)/$(D8_TILE)/hints \
		EQ_REMOVE_PORTS=scan_out EQ_TILE_DIR=build/eqcheck/eco2_$(D8_TILE)_fault
	$(call d8_eq_must_fail,eco2_$(D8_TILE))
	! $(MAKE) --no-print-directory eqcheck-tile EQ_TOP=$(D8_TILE) EQ_RTL="$(ECO2_RTL_FILES)" \
		EQ_NETLIST=$(ECO2_RELEASED_TILE)/6_final.v EQ_HINTS=$(ECO2_SYNTH)/$(D8_TILE)/hints \
		EQ_REMOVE_PORTS=scan_out EQ_TILE_DIR=build/eqcheck/eco2_$(D8_TILE)_released_fault
	$(call d8_eq_must_fail,eco2_$(D8_TILE)_released)

# the project's checks on the revised layouts: those of release 3.0, the
# floorplan's on both routed levels, and the spare cells taken and left
ECO2_CHECKS_OUT = $(ECO2_DIR)/checks
ECO2_CHECKS = CHECKS_TILE_PNR=$(abspath $(ECO2_TILE_PNR)) CHECKS_TOP_PNR=$(abspath $(ECO2_TOP_PNR)) \
	CHECKS_OUT=$(abspath $(ECO2_CHECKS_OUT)) CHECKS_SOURCES=$(abspath $(ECO2_SRC)) CHECKS_SYNTH=$(abspath $(ECO2_SYNTH)) \
	CHECKS_TILE_PLACED_DEF=$(abspath $(ECO2_RELEASED_TILE))/3_4_place.def \
	CHECK_TILE_CELL=$(D8_TILE) CHECK_TOP_CELL=$(D8) CHECKS_SCAN_SETUP_CUT=func

.PHONY: eco2-checks eco2-floorplan eco2-spares eco2-spares-fail
eco2-checks: eco2-top
	status=0; \
	$(MAKE) --no-print-directory -k checks clock-flat $(ECO2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco2-floorplan || status=1; \
	$(MAKE) --no-print-directory eco2-spares || status=1; \
	exit $$status

# both routed levels, then the revised tile with its first memory turned, which must fail
eco2-floorplan: PNR_DIR = $(ECO2_DIR)/pnr
eco2-floorplan: PNR_TILE_CELL = $(D8_TILE)
eco2-floorplan: PNR_TOP_CELL = $(D8)
eco2-floorplan:
	( $(call check_floorplan,sdfec_tile,$(ECO2_TILE_PNR)/6_final.def,,check_floorplan_tile) ) && \
	( $(call check_floorplan,sdfec,$(ECO2_TOP_PNR)/6_final.def,$(ECO2_TILE_PNR)/$(D8_TILE).lef,check_floorplan_top) )
	CHECK_DEF=$(ECO2_TILE_PNR)/6_final.def FAULT_DEF=$(PNR_DIR)/fault_turned.def \
	$(PNR_TOOL) scripts/floorplan_fault.tcl >$(PNR_DIR)/floorplan_fault.log 2>&1
	( $(call check_floorplan,sdfec_tile,$(PNR_DIR)/fault_turned.def,,check_floorplan_fault) ) && \
	{ echo "check_floorplan passed a turned memory"; exit 1; } || \
	grep '^FAIL memories' $(PNR_DIR)/check_floorplan_fault.log

# release 3.0's check on the top, whose spares are all left, and the taken
# and left spares of the tile against release 3.0's
ECO2_SPARES_TILE = python3 scripts/check_spares_eco.py --level tile --lef $(CHECKS_LEFS) --eco $(ECO2_ECO) \
	--start $(ECO2_RELEASED_TILE)/6_final.def --def
eco2-spares: eco2-top
	$(MAKE) --no-print-directory spares-top SPARES_TOP_DEF=$(ECO2_TOP_PNR)/6_final.def \
		SPARES_TILE_LEF=$(ECO2_TILE_PNR)/$(D8_TILE).lef SPARES_TOP_NETLIST=$(ECO2_TOP_NETLIST)
	$(ECO2_SPARES_TILE) $(ECO2_TILE_PNR)/6_final.def

# the check must fail with a spare left moved onto a logic net, with the
# status flop's scan input cut, and with a taken spare put back on its tie
ECO2_SPARES_OUT = $(ECO2_DIR)/spares
eco2-spares-fail: eco2-tile
	mkdir -p $(ECO2_SPARES_OUT)
	$(call spares_move,$(ECO2_TILE_PNR)/6_final.def,,$(ECO2_SPARES_OUT)/left_moved.def)
	$(call checks_must_fail,$(ECO2_SPARES_TILE) $(ECO2_SPARES_OUT)/left_moved.def,$(ECO2_SPARES_OUT)/left_moved.log,spares,FAIL left,a spare flop left with its scan input on a logic net)
	sed -E 's/\( spare_west_7_dff_0 SI \) ?//' $(ECO2_TILE_PNR)/6_final.def >$(ECO2_SPARES_OUT)/flag_unchained.def
	! cmp -s $(ECO2_TILE_PNR)/6_final.def $(ECO2_SPARES_OUT)/flag_unchained.def
	$(call checks_must_fail,$(ECO2_SPARES_TILE) $(ECO2_SPARES_OUT)/flag_unchained.def,$(ECO2_SPARES_OUT)/flag_unchained.log,spares,FAIL flops,the status flop off its chain)
	$(call checks_must_fail,$(ECO2_SPARES_TILE) $(ECO2_RELEASED_TILE)/6_final.def,$(ECO2_SPARES_OUT)/unused.log,spares,FAIL used,release 3.0's tile with no spare taken)

# the hand-off views of both levels and their model check, and the check's
# own faults, on the revised layouts
# The typical views are judged against flat timing at TT as the low-power
# levels' are: the top laid out for release 3.3 has the hold arc of
# scan_in[1] 5.0 ps below the span from FF to SS.
ECO2_HANDOFF = HANDOFF_TILE_CELL=$(D8_TILE) HANDOFF_TOP_CELL=$(D8) HANDOFF_TILE_PNR=$(ECO2_TILE_PNR) \
	HANDOFF_TOP_PNR=$(ECO2_TOP_PNR) HANDOFF_DIR=$(ECO2_DIR)/handoff CHECK_TILE_CELL=$(D8_TILE) CHECK_TOP_CELL=$(D8) \
	HANDOFF_FLAT_CORNERS="ss tt ff"

.PHONY: eco2-handoff eco2-handoff-check eco2-handoff-check-fail
eco2-handoff: eco2-top
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF)

eco2-handoff-check: eco2-top
	$(MAKE) --no-print-directory handoff-check $(ECO2_HANDOFF)

eco2-handoff-check-fail: eco2-top
	$(MAKE) --no-print-directory handoff-check-fail $(ECO2_HANDOFF)

# the top bench on the revised routed netlists with random scan inputs
ECO2_SCAN_FUNC = SCAN_FUNC_TOP=$(D8) SCAN_FUNC_TILE=$(D8_TILE) SCAN_FUNC_TOP_NETLIST=$(abspath $(ECO2_TOP_PNR))/6_final.v \
	SCAN_FUNC_TILE_NETLIST=$(abspath $(ECO2_TILE_PNR))/6_final.v SCAN_FUNC_BENCH=$(abspath $(ECO2_SRC))/tb \
	SCAN_FUNC_OUT=$(abspath $(ECO2_DIR))/scan_func SCAN_FUNC_RUNS="$(SCAN_FUNC_RUNS) saturate third_position frame_flag"

.PHONY: eco2-scan-func eco2-scan-func-fail
eco2-scan-func: eco2-top
	$(MAKE) --no-print-directory scan-func $(ECO2_SCAN_FUNC)

eco2-scan-func-fail: eco2-top
	$(MAKE) --no-print-directory scan-func-fail $(ECO2_SCAN_FUNC)

# the GDS layers whose shapes differ between release 3.0 and the revised
# tile: the masks that the change needs
.PHONY: eco2-masks
$(ECO2_DIR)/masks.txt: $(ECO2_RELEASED_TILE)/6_final.gds $(ECO2_TILE_PNR)/6_final.gds flow/eco2/mask_diff.py
	$(or $(PYTHON_EXE),python3) flow/eco2/mask_diff.py --tech $(PNR_KIT)/KLayout/asap7.lyt --cell $(D8_TILE) \
		--before $(ECO2_RELEASED_TILE)/6_final.gds --after $(ECO2_TILE_PNR)/6_final.gds --out $@.part
	mv $@.part $@
	cat $@

eco2-masks: $(ECO2_DIR)/masks.txt

# a picture of the change alone: the taken spares, the rewired cells and the rerouted wires
$(ECO2_TILE_PNR)/eco2_change.png: $(ECO2_TILE_PNR)/6_final.odb flow/eco2/picture_def.py flow/picture.tcl
	python3 flow/eco2/picture_def.py --def $(ECO2_TILE_PNR)/6_final.def --eco $(ECO2_ECO) \
		--nets $(ECO2_TILE_PNR)/6_1_edit.nets --out $(ECO2_TILE_PNR)/eco2_change.def
	$(call picture,$(ECO2_TILE_PNR)/eco2_change.def,$@,,0.07,true)
