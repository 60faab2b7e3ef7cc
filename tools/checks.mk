CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_OUT ?= $(CHECKS_ROOT)/build/checks
CHECKS_SEED ?= 1
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# cell names of the two levels, which a derivative block renames, passed to every script
CHECK_TILE_CELL ?= sdfec_tile
CHECK_TOP_CELL ?= sdfec
CHECKS_NAMES = CHECK_TILE_CELL=$(CHECK_TILE_CELL) CHECK_TOP_CELL=$(CHECK_TOP_CELL)

CHECKS_KIT := $(FLOW_HOME)/platforms/asap7
CHECKS_LEFS := $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECKS_KIT)/lef/fakeram_256x64.lef $(CHECKS_KIT)/lef/fakeregfile_128x64.lef

# layouts and netlists: the last stage the flow has written, unless named
checks_last = $(lastword $(sort $(wildcard $(1))))
CHECKS_TILE_PNR := $(CHECKS_ROOT)/build/pnr/$(CHECK_TILE_CELL)
CHECKS_TOP_PNR := $(CHECKS_ROOT)/build/pnr/$(CHECK_TOP_CELL)
CHECKS_TILE_DEF ?= $(call checks_last,$(CHECKS_TILE_PNR)/[0-9]*.def)
CHECKS_TOP_DEF ?= $(call checks_last,$(CHECKS_TOP_PNR)/[0-9]*.def)
CHECKS_TILE_LEF ?= $(CHECKS_TILE_PNR)/$(CHECK_TILE_CELL).lef
CHECKS_TILE_PLACED_DEF ?= $(CHECKS_TILE_PNR)/3_4_place.def
CHECKS_SYNTH ?= $(CHECKS_ROOT)/build/synth
CHECKS_TILE_NETLIST ?= $(or $(call checks_last,$(CHECKS_TILE_PNR)/[0-9]*.v),$(CHECKS_SYNTH)/$(CHECK_TILE_CELL)/synth.v)
CHECKS_TOP_NETLIST ?= $(or $(call checks_last,$(CHECKS_TOP_PNR)/[0-9]*.v),$(CHECKS_SYNTH)/$(CHECK_TOP_CELL)/synth.v)
CHECKS_TILE_SPEF ?= $(call checks_last,$(CHECKS_TILE_PNR)/*.spef)
CHECKS_TILE_VIEWS ?= $(CHECKS_TILE_PNR)
CHECKS_TOP_SPEF ?= $(call checks_last,$(CHECKS_TOP_PNR)/*.spef)
CHECKS_SCAN_NETLIST ?= $(call checks_last,$(CHECKS_TILE_PNR)/[0-9]*.v)
CHECKS_SCAN_MAP ?= $(CHECKS_TILE_PNR)/reports/scan_chains.txt
CHECKS_TOP_SCAN_NETLIST ?= $(call checks_last,$(CHECKS_TOP_PNR)/[0-9]*.v)
CHECKS_TOP_SCAN_MAP ?= $(CHECKS_TOP_PNR)/reports/scan_chains.txt

# a named input that is missing fails the check
checks_need = @for file in $(1); do test -f "$$file" || { echo "checks: missing input '$$file'"; exit 1; }; done; \
  test -n "$(strip $(1))" || { echo "checks: no input given"; exit 1; }

# the bad run must fail, and for the reason given
checks_must_fail = if $(1) > $(2) 2>&1; then echo "checks: $(3) passed a bad input"; exit 1; fi; \
  grep -q -- "$(4)" $(2) || { echo "checks: $(3) failed without '$(4)'"; tail -5 $(2); exit 1; }; \
  echo "checks: $(3) failed as it should on $(5)"

.PHONY: checks four-state slvt utilization utilization-tile utilization-top rules rules-tile \
  rules-top clock clock-flat scan-shift scan-shift-top flat-timing flat-timing-placed checks-fail-once four-state-fail slvt-fail \
  utilization-fail rules-fail clock-fail scan-shift-fail scan-shift-top-fail flat-timing-fail flat-timing-cut-fail \
  checks-fixtures

checks: four-state slvt utilization rules clock scan-shift scan-shift-top flat-timing

# four-state run of the RTL from X

# sources: the released ones unless a copy is named (the ECO's patched copy)
CHECKS_SOURCES ?= $(CHECKS_ROOT)
CHECKS_RTL = $(CHECKS_SOURCES)/rtl/sdfec_pkg.sv \
  $(filter-out %/sdfec_pkg.sv,$(sort $(wildcard $(CHECKS_SOURCES)/rtl/*.sv)))
CHECKS_RTL_MODELS := $(CHECKS_ROOT)/tb/models/fakeram_256x64.sv \
  $(CHECKS_ROOT)/tb/models/fakeregfile_128x64.sv $(CHECKS_ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv
CHECKS_POPPY := poppy sim --timescale 1ns/1ps --seed $(CHECKS_SEED)

four-state:
	mkdir -p $(CHECKS_OUT)/four_state
	cd $(CHECKS_OUT)/four_state && $(CHECKS_POPPY) $(CHECKS_RTL) $(CHECKS_RTL_MODELS) \
	  $(CHECKS_SOURCES)/tb/four_state_tb.sv --top four_state_tb > run.log 2>&1; \
	  status=$$?; grep "four_state_tb:" run.log | tail -n 6; exit $$status
	grep -q "four_state_tb: PASS" $(CHECKS_OUT)/four_state/run.log

# the ring host's returned-byte valid loses its reset
four-state-fail:
	rm -rf $(CHECKS_OUT)/four_state/fault && mkdir -p $(CHECKS_OUT)/four_state/fault
	sed "/if (ring_reset) begin/,/end else begin/{/out_valid <= 1'b0;/d}" \
	  $(CHECKS_SOURCES)/rtl/sdfec_ring_host.sv > $(CHECKS_OUT)/four_state/fault/sdfec_ring_host.sv
	! cmp -s $(CHECKS_SOURCES)/rtl/sdfec_ring_host.sv $(CHECKS_OUT)/four_state/fault/sdfec_ring_host.sv
	cd $(CHECKS_OUT)/four_state/fault && \
	  $(call checks_must_fail,$(CHECKS_POPPY) $(subst $(CHECKS_SOURCES)/rtl/sdfec_ring_host.sv,sdfec_ring_host.sv,$(CHECKS_RTL)) \
	  $(CHECKS_RTL_MODELS) $(CHECKS_SOURCES)/tb/four_state_tb.sv --top four_state_tb,run.log,four-state,ring outputs,a copy of the RTL with the reset of ring_out_valid's flop removed)

# SLVT share

slvt:
	$(call checks_need,$(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST))
	$(CHECKS_NAMES) python3 $(CHECKS_ROOT)/scripts/check_slvt.py --tile $(CHECKS_TILE_NETLIST) --top $(CHECKS_TOP_NETLIST)

slvt-fail:
	$(call checks_need,$(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST))
	mkdir -p $(CHECKS_OUT)/slvt
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/' $(CHECKS_TILE_NETLIST) > $(CHECKS_OUT)/slvt/all_slvt.v
	$(call checks_must_fail,$(CHECKS_NAMES) python3 $(CHECKS_ROOT)/scripts/check_slvt.py --tile $(CHECKS_OUT)/slvt/all_slvt.v \
	  --top $(CHECKS_TOP_NETLIST),$(CHECKS_OUT)/slvt/all_slvt.log,slvt,over 35%,the tile netlist with every RVT cell made SLVT)
	sed '0,/^ *wire /s//  garbled text ;\n&/' $(CHECKS_TILE_NETLIST) > $(CHECKS_OUT)/slvt/garbled.v
	! cmp -s $(CHECKS_TILE_NETLIST) $(CHECKS_OUT)/slvt/garbled.v
	$(call checks_must_fail,$(CHECKS_NAMES) python3 $(CHECKS_ROOT)/scripts/check_slvt.py --tile $(CHECKS_OUT)/slvt/garbled.v \
	  --top $(CHECKS_TOP_NETLIST),$(CHECKS_OUT)/slvt/garbled.log,slvt,unknown statement,the tile netlist with a line it cannot read)

# utilization, channels and outline

utilization: utilization-tile utilization-top

utilization-tile:
	$(call checks_need,$(CHECKS_TILE_DEF))
	python3 $(CHECKS_ROOT)/scripts/check_utilization.py --level tile --def $(CHECKS_TILE_DEF) --lef $(CHECKS_LEFS)

utilization-top:
	$(call checks_need,$(CHECKS_TOP_DEF) $(CHECKS_TILE_LEF))
	python3 $(CHECKS_ROOT)/scripts/check_utilization.py --level top --def $(CHECKS_TOP_DEF) \
	  --lef $(CHECKS_LEFS) $(CHECKS_TILE_LEF)

CHECKS_FIXTURES := $(CHECKS_OUT)/fixtures

checks-fixtures:
	$(CHECKS_NAMES) python3 $(CHECKS_ROOT)/scripts/check_fixtures.py --out $(CHECKS_FIXTURES) --lef $(CHECKS_LEFS)

utilization-fail: checks-fixtures
	python3 $(CHECKS_ROOT)/scripts/check_utilization.py --level top --def $(CHECKS_FIXTURES)/top_good.def \
	  --lef $(CHECKS_LEFS) $(CHECKS_FIXTURES)/$(CHECK_TILE_CELL).lef > $(CHECKS_FIXTURES)/utilization_good.log
	python3 $(CHECKS_ROOT)/scripts/check_utilization.py --level tile --def $(CHECKS_FIXTURES)/tile_good.def \
	  --lef $(CHECKS_LEFS) > $(CHECKS_FIXTURES)/utilization_tile_good.log
	$(call checks_must_fail,python3 $(CHECKS_ROOT)/scripts/check_utilization.py --level top \
	  --def $(CHECKS_FIXTURES)/top_channel.def --lef $(CHECKS_LEFS) $(CHECKS_FIXTURES)/$(CHECK_TILE_CELL).lef,$(CHECKS_FIXTURES)/utilization_channel.log,utilization,outside 0 to 12 um,a top with a 14 um channel)
	$(call checks_must_fail,python3 $(CHECKS_ROOT)/scripts/check_utilization.py --level top \
	  --def $(CHECKS_FIXTURES)/top_orient.def --lef $(CHECKS_LEFS) $(CHECKS_FIXTURES)/$(CHECK_TILE_CELL).lef,$(CHECKS_FIXTURES)/utilization_orient.log,utilization,want FS,a top with a north tile at R0)
	$(call checks_must_fail,python3 $(CHECKS_ROOT)/scripts/check_utilization.py --level top \
	  --def $(CHECKS_FIXTURES)/top_aspect.def --lef $(CHECKS_LEFS) $(CHECKS_FIXTURES)/$(CHECK_TILE_CELL).lef,$(CHECKS_FIXTURES)/utilization_aspect.log,utilization,aspect outside,a top of aspect 1.04)
	$(call checks_must_fail,python3 $(CHECKS_ROOT)/scripts/check_utilization.py --level tile \
	  --def $(CHECKS_FIXTURES)/tile_dense.def --lef $(CHECKS_LEFS),$(CHECKS_FIXTURES)/utilization_dense.log,utilization,outside 50 to 56%,a routed tile at 62%)

# manufacturing rules

CHECKS_RULES := $(CHECKS_OUT)/rules
checks_rules_run = $(CHECKS_NAMES) $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_rules.py --level $(1) --def $(2) --report $(3) \
  --lef $(CHECKS_LEFS) $(4)

rules: rules-tile rules-top

rules-tile:
	$(call checks_need,$(CHECKS_TILE_DEF))
	@$(call checks_rules_run,tile,$(CHECKS_TILE_DEF),$(CHECKS_RULES)/$(CHECK_TILE_CELL).rst)

rules-top:
	$(call checks_need,$(CHECKS_TOP_DEF) $(CHECKS_TILE_LEF))
	@$(call checks_rules_run,top,$(CHECKS_TOP_DEF),$(CHECKS_RULES)/$(CHECK_TOP_CELL).rst,$(CHECKS_TILE_LEF))

checks_rules = $(call checks_rules_run,top,$(CHECKS_FIXTURES)/top_$(1).def,$(CHECKS_FIXTURES)/rules_$(1).rst,\
  $(CHECKS_FIXTURES)/$(CHECK_TILE_CELL).lef)

# the report of a bad input must carry the count that failed it
checks_rules_report = grep -Eq -- '$(2)' $(CHECKS_FIXTURES)/rules_$(1).rst \
  || { echo "checks: rules report $(CHECKS_FIXTURES)/rules_$(1).rst lacks '$(2)'"; exit 1; }

rules-fail: checks-fixtures
	@$(call checks_rules,good) > $(CHECKS_FIXTURES)/rules_good.log
	@$(call checks_rules_report,good,^shapes on reserved M7 tracks +0 +0 +pass$$)
	@$(call checks_must_fail,$(call checks_rules,padding),$(CHECKS_FIXTURES)/rules_padding.log,rules,FAIL (padding),a top with a cell abutting a scan flop)
	@$(call checks_rules_report,padding,^padding breaches +1 +0 +fail$$)
	@$(call checks_must_fail,$(call checks_rules,m7),$(CHECKS_FIXTURES)/rules_m7.log,rules,FAIL (tracks),a top with a clock wire on a reserved M7 track)
	@$(call checks_rules_report,m7,^shapes on reserved M7 tracks +[1-9][0-9]* +0 +fail$$)
	@$(call checks_must_fail,$(call checks_rules,trunk),$(CHECKS_FIXTURES)/rules_trunk.log,rules,FAIL (trunks),a top with 20 um of clock trunk on M3)
	@$(call checks_rules_report,trunk,^trunk wire off M6-M7 \(um\) +20\.00 +0 +fail$$)
	@$(call checks_rules_report,trunk,^trunk nets with wire off M6-M7 +1 +0 +fail$$)
	@$(call checks_must_fail,$(call checks_rules,unrouted),$(CHECKS_FIXTURES)/rules_unrouted.log,rules,no routed wire,a top with no routed clock wire)
	@$(call checks_rules_report,unrouted,^routed trunk wire \(um\) +0\.00 +above 0 +fail$$)
	@sed 's/^- clk_leaf /garbled &/' $(CHECKS_FIXTURES)/top_good.def > $(CHECKS_FIXTURES)/top_garbled.def
	@$(call checks_must_fail,$(call checks_rules,garbled),$(CHECKS_FIXTURES)/rules_garbled.log,rules,ParseError,a top with a line it cannot read)
	@$(call checks_rules_report,garbled,could not be checked)

# clock insertion and skew, at SS and FF

CHECKS_OPENROAD := openroad -no_init -threads 4 -exit
CHECKS_STA := sta -no_init -exit

clock:
	$(call checks_need,$(CHECKS_TILE_DEF))
	mkdir -p $(CHECKS_OUT)/clock
	status=0; for corner in ss ff; do \
	  CHECK_CORNER=$$corner CHECK_DEF=$(CHECKS_TILE_DEF) CHECK_SPEF=$(CHECKS_TILE_SPEF) \
	    $(CHECKS_NAMES) $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_clock.tcl > $(CHECKS_OUT)/clock/tile_$$corner.log 2>&1 || status=1; \
	  sed -n '/^check:/,$$p' $(CHECKS_OUT)/clock/tile_$$corner.log | grep -v "^\[\(INFO\|WARNING\)"; \
	done; exit $$status

clock-flat:
	$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) $(CHECKS_TOP_SPEF) $(CHECKS_TILE_SPEF))
	mkdir -p $(CHECKS_OUT)/clock
	status=0; for corner in ss ff; do \
	  CHECK_CORNER=$$corner CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_TILE_NETLIST=$(CHECKS_TILE_NETLIST) \
	  CHECK_TOP_SPEF=$(CHECKS_TOP_SPEF) CHECK_TILE_SPEF=$(CHECKS_TILE_SPEF) \
	    $(CHECKS_NAMES) $(CHECKS_STA) $(CHECKS_ROOT)/scripts/check_clock.tcl > $(CHECKS_OUT)/clock/flat_$$corner.log 2>&1 || status=1; \
	  sed -n '/^check:/,$$p' $(CHECKS_OUT)/clock/flat_$$corner.log | grep -v "^Warning"; \
	done; exit $$status

# a placed tile has no tree yet
clock-fail:
	$(call checks_need,$(CHECKS_TILE_PLACED_DEF))
	mkdir -p $(CHECKS_OUT)/clock
	$(call checks_must_fail,CHECK_CORNER=ss CHECK_DEF=$(CHECKS_TILE_PLACED_DEF) $(CHECKS_NAMES) $(CHECKS_OPENROAD) \
	  $(CHECKS_ROOT)/scripts/check_clock.tcl,$(CHECKS_OUT)/clock/no_tree.log,clock,no clock tree,the placed tile before its clock tree)

# scan shift through the stitched tile netlist

CHECKS_CELLS := $(CHECKS_OUT)/cells
CHECKS_CELL_MODELS := $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ EMPTY,$(CHECKS_CELLS)/$(group)_$(vt).v))
CHECKS_SCAN_MODELS = $(CHECKS_CELL_MODELS) $(CHECKS_ROOT)/tb/models/fakeram_256x64.sv \
  $(CHECKS_ROOT)/tb/models/fakeregfile_128x64.sv

# the kit models RVT alone; the other flavours are copies under their own names
$(CHECKS_CELLS)/%_R.v:
	mkdir -p $(@D)
	cp $(firstword $(wildcard $(CHECKS_KIT)/verilog/stdcell/asap7sc7p5t_$*_RVT_TT_*.v)) $@

# fill, decap and tap cells, with no ports
$(CHECKS_CELLS)/EMPTY_R.v:
	mkdir -p $(@D)
	cp $(CHECKS_KIT)/verilog/stdcell/empty.v $@

$(CHECKS_CELLS)/%_L.v $(CHECKS_CELLS)/%_SL.v: $(CHECKS_CELLS)/%_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $(CHECKS_CELLS)/$*_L.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $(CHECKS_CELLS)/$*_SL.v

checks_scan = $(CHECKS_POPPY) -nospecify +define+SCAN_DUT=$(CHECK_TILE_CELL) $(CHECKS_SCAN_MODELS) $(1) $(CHECKS_ROOT)/tb/scan_shift_tb.sv \
  --top scan_shift_tb +seed=$(CHECKS_SEED) +max_length=$$(( $$(grep -c 'SDF[HL]x' $(1)) + 16 )) \
  $(if $(wildcard $(CHECKS_SCAN_MAP)),+map=$(CHECKS_SCAN_MAP))

scan-shift: $(CHECKS_CELL_MODELS)
	$(call checks_need,$(CHECKS_SCAN_NETLIST))
	mkdir -p $(CHECKS_OUT)/scan_shift
	cd $(CHECKS_OUT)/scan_shift && $(call checks_scan,$(abspath $(CHECKS_SCAN_NETLIST))) > run.log 2>&1; \
	  status=$$?; grep "scan_shift_tb:" run.log; exit $$status
	grep -q "scan_shift_tb: PASS" $(CHECKS_OUT)/scan_shift/run.log

# the first flop's scan input is tied low
scan-shift-fail: $(CHECKS_CELL_MODELS)
	$(call checks_need,$(CHECKS_SCAN_NETLIST))
	mkdir -p $(CHECKS_OUT)/scan_shift
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(CHECKS_SCAN_NETLIST) > $(CHECKS_OUT)/scan_shift/broken.v
	! cmp -s $(CHECKS_SCAN_NETLIST) $(CHECKS_OUT)/scan_shift/broken.v
	cd $(CHECKS_OUT)/scan_shift && $(call checks_must_fail,$(call checks_scan,broken.v),broken.log,scan-shift,never passed a one,a netlist with one chain link tied low)

# scan shift through the top and its eight tiles, against the two levels' maps combined

checks_scan_top = $(CHECKS_POPPY) -nospecify +define+SCAN_DUT=$(CHECK_TOP_CELL) -G CHAINS=9 $(CHECKS_SCAN_MODELS) $(1) \
  $(abspath $(CHECKS_SCAN_NETLIST)) $(CHECKS_ROOT)/tb/scan_shift_tb.sv --top scan_shift_tb +seed=$(CHECKS_SEED) \
  +max_length=$$(( $$(grep -c 'SDF[HL]x' $(1)) + 8 * $$(grep -c 'SDF[HL]x' $(abspath $(CHECKS_SCAN_NETLIST))) + 16 )) \
  +map=$(CHECKS_OUT)/scan_shift/top_map.txt

$(CHECKS_OUT)/scan_shift/top_map.txt: $(CHECKS_TOP_SCAN_MAP) $(CHECKS_SCAN_MAP)
	mkdir -p $(@D)
	python3 $(CHECKS_ROOT)/scripts/check_scan_map.py --top-map $(CHECKS_TOP_SCAN_MAP) --tile-map $(CHECKS_SCAN_MAP) --out $@

scan-shift-top: $(CHECKS_CELL_MODELS) $(CHECKS_OUT)/scan_shift/top_map.txt
	$(call checks_need,$(CHECKS_TOP_SCAN_NETLIST) $(CHECKS_SCAN_NETLIST))
	cd $(CHECKS_OUT)/scan_shift && $(call checks_scan_top,$(abspath $(CHECKS_TOP_SCAN_NETLIST))) > top.log 2>&1; \
	  status=$$?; grep "scan_shift_tb:" top.log; exit $$status
	grep -q "scan_shift_tb: PASS" $(CHECKS_OUT)/scan_shift/top.log

# the top's first scan flip-flop's scan input is tied low
scan-shift-top-fail: $(CHECKS_CELL_MODELS) $(CHECKS_OUT)/scan_shift/top_map.txt
	$(call checks_need,$(CHECKS_TOP_SCAN_NETLIST) $(CHECKS_SCAN_NETLIST))
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(CHECKS_TOP_SCAN_NETLIST) > $(CHECKS_OUT)/scan_shift/top_broken.v
	! cmp -s $(CHECKS_TOP_SCAN_NETLIST) $(CHECKS_OUT)/scan_shift/top_broken.v
	cd $(CHECKS_OUT)/scan_shift && $(call checks_must_fail,$(call checks_scan_top,top_broken.v),top_broken.log,scan-shift-top,never passed a one,a top netlist with one chain link tied low)

# flat timing of the whole block against each level's own

CHECKS_MODES := func shift
# modes whose constraints cut the setup of the scan inputs' paths (the derivative's func mode)
CHECKS_SCAN_SETUP_CUT ?=

flat-timing:
	$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_SPEF) \
	  $(filter-out none,$(or $(CHECKS_TOP_SPEF),missing-top-spef)))
	mkdir -p $(CHECKS_OUT)/flat
	status=0; for mode in $(CHECKS_MODES); do for corner in ss ff; do \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_NETLIST=$(CHECKS_TILE_NETLIST) CHECK_DESIGN=$(CHECK_TILE_CELL) \
	  CHECK_SPEF=$(CHECKS_TILE_SPEF) CHECK_JUDGE=0 CHECK_FIGURES=$(CHECKS_OUT)/flat/tile_$${corner}_$$mode.txt \
	    $(CHECKS_NAMES) $(CHECKS_STA) $(CHECKS_ROOT)/scripts/check_flat_timing.tcl > $(CHECKS_OUT)/flat/tile_$${corner}_$$mode.log 2>&1 \
	    || { echo "tile alone, $$corner $$mode: see $(CHECKS_OUT)/flat/tile_$${corner}_$$mode.log"; \
	         grep -m 1 "^Error" $(CHECKS_OUT)/flat/tile_$${corner}_$$mode.log; status=1; continue; }; \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_DESIGN=$(CHECK_TOP_CELL) \
	  CHECK_SPEF=$(CHECKS_TOP_SPEF) CHECK_TILE_VIEWS=$(CHECKS_TILE_VIEWS) CHECK_JUDGE=0 \
	  CHECK_FIGURES=$(CHECKS_OUT)/flat/top_$${corner}_$$mode.txt \
	    $(CHECKS_NAMES) $(CHECKS_STA) $(CHECKS_ROOT)/scripts/check_flat_timing.tcl > $(CHECKS_OUT)/flat/top_$${corner}_$$mode.log 2>&1 \
	    || { echo "top alone, $$corner $$mode: see $(CHECKS_OUT)/flat/top_$${corner}_$$mode.log"; \
	         grep -m 1 "^Error" $(CHECKS_OUT)/flat/top_$${corner}_$$mode.log; status=1; continue; }; \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_FROM_PORTS='scan_in*' \
	  CHECK_FROM_SETUP_CUT="$(CHECKS_SCAN_SETUP_CUT)" \
	  CHECK_TILE_NETLIST=$(CHECKS_TILE_NETLIST) CHECK_TOP_SPEF=$(CHECKS_TOP_SPEF) CHECK_TILE_SPEF=$(CHECKS_TILE_SPEF) \
	  CHECK_LEVEL_FIGURES="$(CHECKS_OUT)/flat/tile_$${corner}_$$mode.txt $(CHECKS_OUT)/flat/top_$${corner}_$$mode.txt" \
	  CHECK_FIGURES=$(CHECKS_OUT)/flat/flat_$${corner}_$$mode.txt \
	    $(CHECKS_NAMES) $(CHECKS_STA) $(CHECKS_ROOT)/scripts/check_flat_timing.tcl > $(CHECKS_OUT)/flat/flat_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -m 1 "^Error" $(CHECKS_OUT)/flat/flat_$${corner}_$$mode.log; \
	  sed -n '/^check: $(CHECK_TOP_CELL),/,$$p' $(CHECKS_OUT)/flat/flat_$${corner}_$$mode.log | grep -v "^Warning"; \
	done; done; exit $$status

# before routing: both levels' placed netlists with wires estimated from placement
CHECKS_TOP_PLACED_DEF ?= $(CHECKS_TOP_PNR)/3_4_place.def

$(CHECKS_OUT)/flat/$(CHECK_TILE_CELL)_estimated.spef: $(CHECKS_TILE_PLACED_DEF)
$(CHECKS_OUT)/flat/$(CHECK_TOP_CELL)_estimated.spef: $(CHECKS_TOP_PLACED_DEF) $(CHECKS_TILE_LEF)
$(CHECKS_OUT)/flat/%_estimated.spef:
	mkdir -p $(@D)
	CHECK_CORNER=ss CHECK_DEF=$< CHECK_LEFS=$(CHECKS_TILE_LEF) CHECK_WRITE_SPEF=$@ \
	  $(CHECKS_NAMES) $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_load.tcl > $(@D)/$*_estimated.log 2>&1 \
	  || { tail -5 $(@D)/$*_estimated.log; exit 1; }

flat-timing-placed: $(CHECKS_OUT)/flat/$(CHECK_TILE_CELL)_estimated.spef $(CHECKS_OUT)/flat/$(CHECK_TOP_CELL)_estimated.spef
	$(MAKE) -f $(CHECKS_ROOT)/tools/checks.mk flat-timing \
	  CHECKS_TOP_NETLIST=$(CHECKS_TOP_PNR)/3_4_place.v CHECKS_TILE_NETLIST=$(CHECKS_TILE_PNR)/3_4_place.v \
	  CHECKS_TOP_SPEF=$(word 2,$^) CHECKS_TILE_SPEF=$(word 1,$^)

# a tile SPEF with 200 nets left out, from the extracted one or else the estimate
CHECKS_FAIL_SPEF = $(or $(CHECKS_TILE_SPEF),$(CHECKS_OUT)/flat/$(CHECK_TILE_CELL)_estimated.spef)

flat-timing-fail: $(CHECKS_FAIL_SPEF)
	$(call checks_need,$(CHECKS_TILE_NETLIST) $(CHECKS_FAIL_SPEF))
	mkdir -p $(CHECKS_OUT)/flat
	awk '/^\*D_NET/ {count++} count > 100 && count <= 300 {next} {print}' $(CHECKS_FAIL_SPEF) \
	  > $(CHECKS_OUT)/flat/partial.spef
	$(call checks_must_fail,CHECK_CORNER=ss CHECK_NETLIST=$(CHECKS_TILE_NETLIST) CHECK_DESIGN=$(CHECK_TILE_CELL) \
	  CHECK_SPEF=$(CHECKS_OUT)/flat/partial.spef CHECK_FIGURES=$(CHECKS_OUT)/flat/partial.txt \
	  $(CHECKS_NAMES) $(CHECKS_STA) $(CHECKS_ROOT)/scripts/check_flat_timing.tcl,$(CHECKS_OUT)/flat/partial.log,flat-timing,have no parasitics,a tile SPEF with 200 nets left out)

# the tile alone, once with the scan inputs' setup named as cut in shift mode, which times it, and
# once with func constraints that cut it where it is named as timed
checks_from_ports = CHECK_CORNER=ss CHECK_NETLIST=$(CHECKS_TILE_NETLIST) CHECK_DESIGN=$(CHECK_TILE_CELL) \
  CHECK_SPEF=$(CHECKS_TILE_SPEF) CHECK_FIGURES=$(CHECKS_OUT)/flat/$(1).txt CHECK_FROM_PORTS='scan_in*' $(2) \
  $(CHECKS_NAMES) $(CHECKS_STA) $(CHECKS_ROOT)/scripts/check_flat_timing.tcl

flat-timing-cut-fail:
	$(call checks_need,$(CHECKS_TILE_NETLIST) $(CHECKS_TILE_SPEF))
	mkdir -p $(CHECKS_OUT)/flat
	printf 'set cut_scan_inputs 1\nsource %s\n' $(CHECKS_ROOT)/constraints/$(CHECK_TILE_CELL)$(CHECK_GRADE).func.sdc \
	  > $(CHECKS_OUT)/flat/scan_cut.sdc
	$(call checks_must_fail,$(call checks_from_ports,scan_timed,CHECK_MODE=shift CHECK_FROM_SETUP_CUT=shift),\
	  $(CHECKS_OUT)/flat/scan_timed.log,flat-timing,should cut it,shift mode with the scan inputs' setup named as cut)
	$(call checks_must_fail,$(call checks_from_ports,scan_cut,CHECK_MODE=func CHECK_SDC=$(CHECKS_OUT)/flat/scan_cut.sdc),\
	  $(CHECKS_OUT)/flat/scan_cut.log,flat-timing,no setup path,func constraints that cut the scan inputs' setup)
	printf 'set cut_scan_inputs 1\nsource %s\nset_false_path -from [get_ports {scan_in[*]}]\n' \
	  $(CHECKS_ROOT)/constraints/$(CHECK_TILE_CELL)$(CHECK_GRADE).func.sdc > $(CHECKS_OUT)/flat/scan_whole_cut.sdc
	$(call checks_must_fail,$(call checks_from_ports,scan_whole_cut,CHECK_MODE=func CHECK_FROM_SETUP_CUT=func \
	  CHECK_SDC=$(CHECKS_OUT)/flat/scan_whole_cut.sdc),\
	  $(CHECKS_OUT)/flat/scan_whole_cut.log,flat-timing,no hold path,func constraints that cut the scan inputs' setup and hold)

checks-fail-once: four-state-fail slvt-fail utilization-fail rules-fail clock-fail scan-shift-fail \
  scan-shift-top-fail flat-timing-fail flat-timing-cut-fail
	@echo "checks: every check failed on its bad input"
