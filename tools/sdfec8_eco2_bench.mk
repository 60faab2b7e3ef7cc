# Benches of tile register revision 2 (release 3.1), from the patched copy of the
# derivative's sources. Names carry an eco2-bench prefix.

ECO2_BENCH_OUT := $(ECO2_DIR)/bench
ECO2_BENCH_JOBS ?= 8
ECO2_BENCH_THREADS ?= 4
ECO2_BENCH_SEED ?= 1

ECO2_BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(ECO2_BENCH_JOBS) -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

# The project's own builds carry the probes inside the tile that aim frame_flag's read at the
# end of an unload. Sign-off builds the bench without them, as the ports builds below do.
ECO2_BENCH_PROBES := +define+FLAG_PROBES

ECO2_BENCH_MODELS = $(addprefix $(ECO2_SRC)/tb/models/,fakeram_256x64.sv fakeregfile_128x64.sv ICGx1_ASAP7_75t_R.sv)
ECO2_BENCH_TB = $(ECO2_SRC)/tb/sdfec_tb.sv

# the design under the patched bench: revision 2 (the copy) or release 3.0
eco2_bench_rtl_revised = $(ECO2_RTL_FILES)
eco2_bench_rtl_released = $(D8_RTL_FILES)

ECO2_BENCH_RUNS := frame_flag saturate random

# the messages each run must fail with on release 3.0, one grep pattern a line of the list
ECO2_BENCH_FLAG_PORTS_SAYS := node 1 ID reads 5df80101, 5df80201 expected|tile 2 STATUS bit 1 after frame 14 reads 0, 1 expected|tile 5 STATUS bit 1 after a ring reset reads 0, 1 expected|frame_flag: aimed reads left out, built without FLAG_PROBES|BENCH FAIL frame_flag (.*): [0-9]* mismatches
ECO2_BENCH_FLAG_SAYS := node 1 ID reads 5df80101, 5df80201 expected|tile 2 STATUS bit 1 after frame 14 reads 0, 1 expected|tile 2 STATUS bit 1 in the cycle frame 2 ends reads 0, 1 expected|tile 5 STATUS bit 1 after a ring reset reads 0, 1 expected|BENCH FAIL frame_flag (.*): [0-9]* mismatches
ECO2_BENCH_PAIR_SAYS := BENCH FAIL saturate (identities, .*): node 1 address 00 reads 5df80101, 5df80201 expected
ECO2_BENCH_RANDOM_SAYS := BENCH FAIL random (.*): node [1-8] address 03 reads 00000000, 00000002 expected

# a run passes when it printed BENCH PASS last, before the simulator's own closing lines
define eco2_bench_verdict
grep -v -e '^- ' -e '^ *$$' -e '^FIGURE ' -e '^scan_in: ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  || { grep -m 3 -e 'BENCH FAIL' -e 'rror' $(1); echo "$(1): no pass"; exit 1; }
endef

# a run that must fail: no BENCH PASS, and every named message
define eco2_bench_must_fail
if grep -q '^BENCH PASS' $(1); then echo "$(2) passed"; exit 1; fi; \
echo '$(3)' | tr '|' '\n' | while read -r says; do \
  if line=$$(grep -m 1 -e "$$says" $(1)); then echo "$(2): $$line"; \
  else echo "$(2): no failure with '$$says'"; exit 1; fi; \
done
endef

.PHONY: eco2-bench eco2-bench-released eco2-bench-ci eco2-bench-clean \
  $(ECO2_BENCH_RUNS:%=eco2-bench-run-%) eco2-bench-run-saturate_frame_flag eco2-bench-released-frame_flag \
  eco2-bench-released-random eco2-bench-released-ports-frame_flag eco2-bench-released-saturate_frame_flag

$(ECO2_BENCH_OUT)/revised/top $(ECO2_BENCH_OUT)/released/top: $(ECO2_BENCH_OUT)/%/top: $(ECO2_SRC)/.applied
	rm -rf $(@D)/obj && mkdir -p $(@D)
	$(ECO2_BENCH_VERILATOR) $(ECO2_BENCH_PROBES) --top-module sdfec_tb --Mdir $(abspath $(@D))/obj -o $(abspath $@) \
	  $(eco2_bench_rtl_$*) $(ECO2_BENCH_MODELS) $(ECO2_BENCH_TB) > $(@D)/build.log 2>&1 \
	  || { grep -A3 '%Error' $(@D)/build.log; exit 1; }

# without the probes no name inside the design may survive the preprocessor
$(ECO2_BENCH_OUT)/ports/revised/top $(ECO2_BENCH_OUT)/ports/released/top: $(ECO2_BENCH_OUT)/ports/%/top: $(ECO2_SRC)/.applied
	rm -rf $(@D)/obj && mkdir -p $(@D)
	verilator -E $(ECO2_BENCH_TB) > $(@D)/bench.E 2>&1
	! grep -n 'dut\.' $(@D)/bench.E || { echo "$(ECO2_BENCH_TB) reaches inside the design without FLAG_PROBES"; exit 1; }
	$(ECO2_BENCH_VERILATOR) --top-module sdfec_tb --Mdir $(abspath $(@D))/obj -o $(abspath $@) \
	  $(eco2_bench_rtl_$*) $(ECO2_BENCH_MODELS) $(ECO2_BENCH_TB) > $(@D)/build.log 2>&1 \
	  || { grep -A3 '%Error' $(@D)/build.log; exit 1; }

eco2-bench: $(ECO2_BENCH_RUNS:%=eco2-bench-run-%) eco2-bench-run-saturate_frame_flag

# runs start from the project's root, where the bench reads the case files
$(ECO2_BENCH_RUNS:%=eco2-bench-run-%): eco2-bench-run-%: $(ECO2_BENCH_OUT)/revised/top
	$< +test=$* +seed=$(ECO2_BENCH_SEED) +period_ns=1.0 > $(ECO2_BENCH_OUT)/revised/$*.log 2>&1 || true
	@$(call eco2_bench_verdict,$(ECO2_BENCH_OUT)/revised/$*.log)
	@echo "verilator $* on the revision-2 RTL: BENCH PASS"

# saturate and then frame_flag in one run, built as sign-off builds it
eco2-bench-run-saturate_frame_flag: $(ECO2_BENCH_OUT)/ports/revised/top
	$< +test=saturate +and_frame_flag +seed=$(ECO2_BENCH_SEED) +period_ns=1.0 \
	  > $(ECO2_BENCH_OUT)/ports/revised/saturate_frame_flag.log 2>&1 || true
	@$(call eco2_bench_verdict,$(ECO2_BENCH_OUT)/ports/revised/saturate_frame_flag.log)
	@grep -q '^frame_flag: aimed reads left out, built without FLAG_PROBES' $(ECO2_BENCH_OUT)/ports/revised/saturate_frame_flag.log \
	  || { echo "$(ECO2_BENCH_OUT)/ports/revised/saturate_frame_flag.log: frame_flag did not run"; exit 1; }
	@echo "verilator saturate and frame_flag without probes on the revision-2 RTL: BENCH PASS"

eco2-bench-released: eco2-bench-released-frame_flag eco2-bench-released-random \
  eco2-bench-released-ports-frame_flag eco2-bench-released-saturate_frame_flag

eco2-bench-released-frame_flag: $(ECO2_BENCH_OUT)/released/top
	$< +test=frame_flag +seed=$(ECO2_BENCH_SEED) +period_ns=1.0 > $(ECO2_BENCH_OUT)/released/frame_flag.log 2>&1 || true
	@$(call eco2_bench_must_fail,$(ECO2_BENCH_OUT)/released/frame_flag.log,frame_flag on the release 3.0 RTL,$(ECO2_BENCH_FLAG_SAYS))

eco2-bench-released-random: $(ECO2_BENCH_OUT)/released/top
	$< +test=random +seed=$(ECO2_BENCH_SEED) +period_ns=1.0 > $(ECO2_BENCH_OUT)/released/random.log 2>&1 || true
	@$(call eco2_bench_must_fail,$(ECO2_BENCH_OUT)/released/random.log,random on the release 3.0 RTL,$(ECO2_BENCH_RANDOM_SAYS))

eco2-bench-released-ports-frame_flag: $(ECO2_BENCH_OUT)/ports/released/top
	$< +test=frame_flag +seed=$(ECO2_BENCH_SEED) +period_ns=1.0 > $(ECO2_BENCH_OUT)/ports/released/frame_flag.log 2>&1 || true
	@$(call eco2_bench_must_fail,$(ECO2_BENCH_OUT)/ports/released/frame_flag.log,frame_flag without probes on the release 3.0 RTL,$(ECO2_BENCH_FLAG_PORTS_SAYS))

# saturate already fails on the tile ID, so frame_flag does not start
eco2-bench-released-saturate_frame_flag: $(ECO2_BENCH_OUT)/ports/released/top
	$< +test=saturate +and_frame_flag +seed=$(ECO2_BENCH_SEED) +period_ns=1.0 \
	  > $(ECO2_BENCH_OUT)/ports/released/saturate_frame_flag.log 2>&1 || true
	@$(call eco2_bench_must_fail,$(ECO2_BENCH_OUT)/ports/released/saturate_frame_flag.log,saturate and frame_flag without probes on the release 3.0 RTL,$(ECO2_BENCH_PAIR_SAYS))

# the four builds side by side, then the runs
eco2-bench-ci:
	$(MAKE) --no-print-directory -j 4 $(ECO2_BENCH_OUT)/revised/top $(ECO2_BENCH_OUT)/released/top \
	  $(ECO2_BENCH_OUT)/ports/revised/top $(ECO2_BENCH_OUT)/ports/released/top
	$(MAKE) --no-print-directory -j 8 eco2-bench eco2-bench-released

eco2-bench-clean:
	rm -rf $(ECO2_BENCH_OUT)

# The patched bench on routed netlists in the simulator, from X with the kit's cell
# models, as scan_func.mk runs it: release 3.0's top around a tile netlist. The probes of
# frame_flag then read the tile's flip-flops by their instance names (TILE_NETLIST).
ECO2_BENCH_TOP_NETLIST ?= $(D8_PNR)/$(D8)/6_final.v
ECO2_BENCH_TILE_NETLIST ?= $(ECO2_DIR)/pnr/$(D8_TILE)/6_final.v
ECO2_BENCH_RELEASED_TILE_NETLIST ?= $(D8_PNR)/$(D8_TILE)/6_final.v
ECO2_BENCH_GATE_RUNS := workload frame_flag

eco2_bench_gate_tile_revised = $(ECO2_BENCH_TILE_NETLIST)
eco2_bench_gate_tile_released = $(ECO2_BENCH_RELEASED_TILE_NETLIST)

eco2_bench_gate_sim = poppy sim --timescale 1ns/1ps --seed $(ECO2_BENCH_SEED) --threads $(ECO2_BENCH_THREADS) \
  --cache $(abspath $(ECO2_BENCH_OUT))/gate/cache -nospecify +define+SCAN_IN_RANDOM +define+TILE_NETLIST $(ECO2_BENCH_PROBES) \
  $(CHECKS_CELL_MODELS) $(abspath $(ECO2_BENCH_TOP_NETLIST) $(1) $(ECO2_SRC)/rtl/sdfec_pkg.sv \
  $(ECO2_SRC)/tb/models/fakeram_256x64.sv $(ECO2_SRC)/tb/models/fakeregfile_128x64.sv $(ECO2_BENCH_TB)) \
  --top sdfec_tb +test=$(2) +seed=$(ECO2_BENCH_SEED) +period_ns=1.0

# the netlists must define their cells, the top must hold eight tiles, and the bench
# must have drawn the scan inputs
define eco2_bench_gate_inputs
$(call checks_need,$(ECO2_BENCH_TOP_NETLIST) $(1) $(ECO2_BENCH_TB))
@grep -q '^module $(D8) ' $(ECO2_BENCH_TOP_NETLIST) || { echo "$(ECO2_BENCH_TOP_NETLIST) has no module $(D8)"; exit 1; }
@grep -q '^module $(D8_TILE) *(' $(1) || { echo "$(1) has no module $(D8_TILE)"; exit 1; }
@test "$$(grep -c '^ $(D8_TILE) ' $(ECO2_BENCH_TOP_NETLIST))" -eq 8 \
  || { echo "$(ECO2_BENCH_TOP_NETLIST) does not hold eight $(D8_TILE)"; exit 1; }
endef

eco2_bench_scan_drawn = grep -q '^scan_in: [1-9][0-9]* random values' $(1) \
  || { echo "$(1): the scan inputs were not driven"; exit 1; }

.PHONY: eco2-bench-gate eco2-bench-gate-released \
  $(ECO2_BENCH_GATE_RUNS:%=eco2-bench-gate-run-%) eco2-bench-gate-released-workload eco2-bench-gate-released-frame_flag

eco2-bench-gate: $(ECO2_BENCH_GATE_RUNS:%=eco2-bench-gate-run-%)

$(ECO2_BENCH_GATE_RUNS:%=eco2-bench-gate-run-%): eco2-bench-gate-run-%: $(ECO2_SRC)/.applied $(CHECKS_CELL_MODELS)
	$(call eco2_bench_gate_inputs,$(ECO2_BENCH_TILE_NETLIST))
	mkdir -p $(ECO2_BENCH_OUT)/gate/revised
	$(call eco2_bench_gate_sim,$(ECO2_BENCH_TILE_NETLIST),$*) > $(ECO2_BENCH_OUT)/gate/revised/$*.log 2>&1 || true
	@$(call eco2_bench_scan_drawn,$(ECO2_BENCH_OUT)/gate/revised/$*.log)
	@$(call eco2_bench_verdict,$(ECO2_BENCH_OUT)/gate/revised/$*.log)
	@echo "simulator $* on $(ECO2_BENCH_TILE_NETLIST): BENCH PASS"

# the workload must still pass on release 3.0's tile, so that the failure is the flag's
eco2-bench-gate-released: eco2-bench-gate-released-workload eco2-bench-gate-released-frame_flag

eco2-bench-gate-released-workload: $(ECO2_SRC)/.applied $(CHECKS_CELL_MODELS)
	$(call eco2_bench_gate_inputs,$(ECO2_BENCH_RELEASED_TILE_NETLIST))
	mkdir -p $(ECO2_BENCH_OUT)/gate/released
	$(call eco2_bench_gate_sim,$(ECO2_BENCH_RELEASED_TILE_NETLIST),workload) \
	  > $(ECO2_BENCH_OUT)/gate/released/workload.log 2>&1 || true
	@$(call eco2_bench_scan_drawn,$(ECO2_BENCH_OUT)/gate/released/workload.log)
	@$(call eco2_bench_verdict,$(ECO2_BENCH_OUT)/gate/released/workload.log)
	@echo "simulator workload on $(ECO2_BENCH_RELEASED_TILE_NETLIST): BENCH PASS"

eco2-bench-gate-released-frame_flag: $(ECO2_SRC)/.applied $(CHECKS_CELL_MODELS)
	$(call eco2_bench_gate_inputs,$(ECO2_BENCH_RELEASED_TILE_NETLIST))
	mkdir -p $(ECO2_BENCH_OUT)/gate/released
	$(call eco2_bench_gate_sim,$(ECO2_BENCH_RELEASED_TILE_NETLIST),frame_flag) \
	  > $(ECO2_BENCH_OUT)/gate/released/frame_flag.log 2>&1 || true
	@$(call eco2_bench_scan_drawn,$(ECO2_BENCH_OUT)/gate/released/frame_flag.log)
	@$(call eco2_bench_must_fail,$(ECO2_BENCH_OUT)/gate/released/frame_flag.log,frame_flag on $(ECO2_BENCH_RELEASED_TILE_NETLIST),$(ECO2_BENCH_FLAG_SAYS))

# Seeded faults in copies of the revision-2 sources, each of which must make frame_flag
# fail with its message: a file of the copy, a sed expression and the message. The skew
# fault is the revised bench with every aimed release three cycles late.
ECO2_BENCH_FAULTS := sticky early core_reset ring_reset high_bits access_probe end_probe
eco2_fault_sticky_FILE := rtl/tile_counters.sv
eco2_fault_sticky_SED := s/frame_failed <= ev_frame_fail;/frame_failed <= frame_failed | ev_frame_fail;/
eco2_fault_sticky_SAYS := tile 2 STATUS bit 1 after frame 2 reads 1, 0 expected
eco2_fault_early_FILE := rtl/tile_counters.sv
eco2_fault_early_SED := s/frame_failed, busy}/ev_frame ? ev_frame_fail : frame_failed, busy}/
eco2_fault_early_SAYS := tile 5 STATUS bit 1 in the cycle frame 28 ends reads 1, 0 expected
eco2_fault_core_reset_FILE := rtl/tile_counters.sv
eco2_fault_core_reset_SED := s/frame_failed <= 1'b0;/frame_failed <= frame_failed;/
eco2_fault_core_reset_SAYS := tile 0 STATUS bit 1 after a core reset in mid-frame reads 1, 0 expected
eco2_fault_ring_reset_FILE := rtl/sdfec_tile.sv
eco2_fault_ring_reset_SED := /tile_counters u_counters (/,/);/s/(reset)/(reset | ring_reset)/
eco2_fault_ring_reset_SAYS := tile 0 STATUS bit 1 after a ring reset reads 0, 1 expected
eco2_fault_high_bits_FILE := rtl/tile_counters.sv
eco2_fault_high_bits_SED := s/{30'd0, frame_failed, busy}/{29'd0, frame_failed, frame_failed, busy}/
eco2_fault_high_bits_SAYS := tile 2 STATUS after frame 14 reads 0000000[67], bits 31 to 2 not 0
eco2_fault_access_probe_FILE := tb/sdfec_tb.sv
eco2_fault_access_probe_SED := s/assign probe_access\[k\] = dut/assign probe_access[k] = 1'b0 \&\& dut/
eco2_fault_access_probe_SAYS := no ring access seen at tile 0 for its STATUS read
eco2_fault_end_probe_FILE := tb/sdfec_tb.sv
eco2_fault_end_probe_SED := s/assign probe_frames_bit\[k\] = dut/assign probe_frames_bit[k] = 1'b0 \&\& dut/
eco2_fault_end_probe_SAYS := tile 0 ended 0 frames after frame 24 was let go
ECO2_BENCH_SKEW_SAYS := no aimed STATUS read fell in the cycle in which a frame that changes the flag ends

.PHONY: eco2-bench-faults eco2-bench-fault-skew $(ECO2_BENCH_FAULTS:%=eco2-bench-fault-%)

eco2-bench-faults: $(ECO2_BENCH_FAULTS:%=eco2-bench-fault-%) eco2-bench-fault-skew

$(ECO2_BENCH_FAULTS:%=$(ECO2_BENCH_OUT)/faults/%/top): $(ECO2_BENCH_OUT)/faults/%/top: $(ECO2_SRC)/.applied
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(@D)/
	sed -e "$(eco2_fault_$*_SED)" $(ECO2_SRC)/$(eco2_fault_$*_FILE) > $(@D)/$(eco2_fault_$*_FILE)
	! cmp -s $(ECO2_SRC)/$(eco2_fault_$*_FILE) $(@D)/$(eco2_fault_$*_FILE) \
	  || { echo "fault $*: the expression changed nothing in $(eco2_fault_$*_FILE)"; exit 1; }
	$(ECO2_BENCH_VERILATOR) $(ECO2_BENCH_PROBES) --top-module sdfec_tb --Mdir $(abspath $(@D))/obj -o $(abspath $@) \
	  $(subst $(ECO2_SRC)/,$(@D)/,$(ECO2_RTL_FILES) $(ECO2_BENCH_MODELS) $(ECO2_BENCH_TB)) > $(@D)/build.log 2>&1 \
	  || { grep -A3 '%Error' $(@D)/build.log; exit 1; }

$(ECO2_BENCH_FAULTS:%=eco2-bench-fault-%): eco2-bench-fault-%: $(ECO2_BENCH_OUT)/faults/%/top
	$< +test=frame_flag +seed=$(ECO2_BENCH_SEED) +period_ns=1.0 > $(ECO2_BENCH_OUT)/faults/$*/frame_flag.log 2>&1 || true
	@$(call eco2_bench_must_fail,$(ECO2_BENCH_OUT)/faults/$*/frame_flag.log,fault $*,$(eco2_fault_$*_SAYS))

eco2-bench-fault-skew: $(ECO2_BENCH_OUT)/revised/top
	mkdir -p $(ECO2_BENCH_OUT)/faults/skew
	$< +test=frame_flag +seed=$(ECO2_BENCH_SEED) +period_ns=1.0 +flag_aim_skew=3 \
	  > $(ECO2_BENCH_OUT)/faults/skew/frame_flag.log 2>&1 || true
	@$(call eco2_bench_must_fail,$(ECO2_BENCH_OUT)/faults/skew/frame_flag.log,fault skew,$(ECO2_BENCH_SKEW_SAYS))
