# Top-level testbench in Poppy and in Verilator. Names carry a bench prefix, since the top
# make file includes every fragment.
#
#   make bench                     every run in Poppy
#   make bench-verilator           every run in Verilator, with the CPU time of each
#   make bench-random-start        reset_min with the flip-flops of sdfec drawn at random
#   make bench-faults              a wrong expected word and seeded RTL faults, each of which must fail
#   make bench-run-ring            one run in Poppy (any name of BENCH_RUNS), bench-verilator-ring in Verilator

BENCH_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BENCH_OUT ?= $(BENCH_REPO)/build/tb/top
BENCH_PERIOD_NS ?= 1.0
BENCH_SEED ?= 1
BENCH_RANDOM_START_SEED ?= 1
BENCH_JOBS ?= 4

BENCH_RTL := $(BENCH_REPO)/rtl/sdfec_pkg.sv \
  $(filter-out %/sdfec_pkg.sv,$(sort $(wildcard $(BENCH_REPO)/rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard $(BENCH_REPO)/tb/models/*.sv))
BENCH_TB := $(BENCH_REPO)/tb/sdfec_tb.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_CASES := $(wildcard $(BENCH_REPO)/tests/cases/*.hex)

# run name, then its plusargs; the bench entry of design.json lists the same plusargs
BENCH_RUNS := workload random1 random2 backpressure framing busy_tiles reset_short ring ring_reset core_reset reset_min \
  third_position
bench_workload_ARGS := +test=workload
bench_random1_ARGS := +test=random +seed=1
bench_random2_ARGS := +test=random +seed=2
bench_backpressure_ARGS := +test=backpressure
bench_framing_ARGS := +test=framing
bench_busy_tiles_ARGS := +test=busy_tiles
bench_reset_short_ARGS := +test=reset_short
bench_ring_ARGS := +test=ring
bench_ring_reset_ARGS := +test=ring_reset
bench_core_reset_ARGS := +test=core_reset
bench_reset_min_ARGS := +test=reset_min
bench_third_position_ARGS := +test=third_position

BENCH_POPPY := poppy sim --top sdfec_tb --timescale 1ns/1ps --seed $(BENCH_SEED) \
  --cache $(BENCH_OUT)/poppy/cache
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(BENCH_JOBS) --top-module sdfec_tb

# a run passes when it printed BENCH PASS last, before the simulator's own closing lines
define bench_verdict
grep -v -e '^- ' -e '^ *$$' -e '^FIGURE ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  || { grep -m 1 -e 'BENCH FAIL' -e 'rror' $(1); echo "$(1): no pass"; exit 1; }
endef

.PHONY: bench bench-verilator bench-random-start bench-faults bench-clean \
  $(BENCH_RUNS:%=bench-run-%) $(BENCH_RUNS:%=bench-verilator-%)

bench: $(BENCH_RUNS:%=bench-run-%)

bench-verilator: $(BENCH_RUNS:%=bench-verilator-%)
	@for run in $(BENCH_RUNS); do \
	  printf '%-14s %s s\n' $$run "$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_OUT)/verilator/$$run.log)"; \
	done

$(BENCH_OUT)/poppy $(BENCH_OUT)/verilator $(BENCH_OUT)/faults:
	mkdir -p $@

$(BENCH_RUNS:%=bench-run-%): bench-run-%: | $(BENCH_OUT)/poppy
	cd $(BENCH_REPO) && $(BENCH_POPPY) $(BENCH_FILES) $(bench_$*_ARGS) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_OUT)/poppy/$*.log 2>&1 || true
	@$(call bench_verdict,$(BENCH_OUT)/poppy/$*.log)
	@echo "poppy $*: BENCH PASS"

$(BENCH_OUT)/verilator/bench: $(BENCH_FILES) | $(BENCH_OUT)/verilator
	$(BENCH_VERILATOR) --Mdir $(BENCH_OUT)/verilator/obj -o $@ $(BENCH_FILES) \
	  > $(BENCH_OUT)/verilator/build.log 2>&1 || { grep -A3 '%Error' $(BENCH_OUT)/verilator/build.log; exit 1; }

$(BENCH_RUNS:%=bench-verilator-%): bench-verilator-%: $(BENCH_OUT)/verilator/bench
	cd $(BENCH_REPO) && $< $(bench_$*_ARGS) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_OUT)/verilator/$*.log 2>&1 || true
	@$(call bench_verdict,$(BENCH_OUT)/verilator/$*.log)
	@echo "verilator $*: BENCH PASS"

bench-random-start: | $(BENCH_OUT)/poppy
	cd $(BENCH_REPO) && $(BENCH_POPPY) $(BENCH_FILES) \
	  --two-state=random:$(BENCH_RANDOM_START_SEED) --two-state-module sdfec \
	  $(bench_reset_min_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_OUT)/poppy/random_start.log 2>&1 || true
	@$(call bench_verdict,$(BENCH_OUT)/poppy/random_start.log)
	@echo "poppy reset_min from a random start: BENCH PASS"

# seeded faults: the files to change (case files or RTL files), the run that must fail, the
# words its failure must print and a sed expression. The word fault changes every digit of word
# 100 of frame 13 (line 1 is a comment) in both the expected output and the information, so
# that the flags still agree with them and only the comparison with the output can see it.
BENCH_FAULTS := word last_beat framing_count skid load_buffer tile_sums ring_phase armed_read armed_hold
bench_fault_word_FILE := tests/cases/frames_out.hex tests/cases/frames_info.hex
bench_fault_word_RUN := workload
bench_fault_word_SAYS := frame 13 word 100
bench_fault_word_EDIT := 10294y/0123456789abcdef/123456789abcdef0/
bench_fault_last_beat_FILE := rtl/sdfec_distributor.sv
bench_fault_last_beat_RUN := framing
bench_fault_last_beat_SAYS := no word for
bench_fault_last_beat_EDIT := s/FRAME_BEATS - 1)/FRAME_BEATS - 2)/
bench_fault_framing_count_FILE := rtl/sdfec_top_regs.sv
bench_fault_framing_count_RUN := framing
bench_fault_framing_count_SAYS := address 03 reads
bench_fault_framing_count_EDIT := s/end else if (ev_framing_error)/end else if (1'b0 \&\& ev_framing_error)/
bench_fault_skid_FILE := rtl/stream_skid.sv
bench_fault_skid_RUN := backpressure
bench_fault_skid_SAYS := changed while stalled
bench_fault_skid_EDIT := s/assign load_out = ~out_valid | out_ready;/assign load_out = 1'b1;/
# in the tiles' load buffers alone, an empty output register waits for out_ready, so a busy
# tile holds one beat instead of two
bench_fault_load_buffer_FILE := rtl/stream_skid.sv
bench_fault_load_buffer_RUN := busy_tiles
bench_fault_load_buffer_SAYS := 7 beats of frame 8 taken while tile 0
bench_fault_load_buffer_EDIT := s/assign load_out = ~out_valid | out_ready;/bit tile_load;\n  initial begin\n    string name;\n    name = $$sformatf("%m");\n    tile_load = name.substr(13, 18) == "u_tile" \&\& name.substr(21, 29) == "u_in_skid";\n  end\n  assign load_out = ~(out_valid | tile_load) | out_ready;/
bench_fault_tile_sums_FILE := rtl/tile_counters.sv
bench_fault_tile_sums_RUN := workload
bench_fault_tile_sums_SAYS := tile 0 counters
bench_fault_tile_sums_EDIT := s/cw_fails <= cw_fails + 32'd1;/cw_fails <= cw_fails + 32'd2;/
# the held error flag toggles between accesses, which only a crossing at another phase shows
bench_fault_ring_phase_FILE := rtl/sdfec_ring_node.sv
bench_fault_ring_phase_RUN := ring
bench_fault_ring_phase_SAYS := phases
bench_fault_ring_phase_EDIT := s/^      result_error <= reg_error;/&\n    end else begin\n      result_error <= ~result_error;/
# the core side leaves reset armed, or toggles armed while the request is high, so a
# request still high after a short core reset executes
bench_fault_armed_read_FILE := rtl/sdfec_ring_node.sv
bench_fault_armed_read_RUN := reset_short
bench_fault_armed_read_SAYS := after status 2
bench_fault_armed_read_EDIT := s/^      armed <= 1'b0;/      armed <= 1'b1;/;s/^        armed <= 1'b1;/        armed <= 1'b0;\n      end else begin\n        armed <= ~armed;/
bench_fault_armed_hold_FILE := rtl/sdfec_ring_node.sv
bench_fault_armed_hold_RUN := reset_short
bench_fault_armed_hold_SAYS := after status 2
bench_fault_armed_hold_EDIT := s/^        armed <= 1'b1;/&\n      end else begin\n        armed <= ~armed;/

bench_quote = '$(subst ','\'',$(1))'

bench-faults: $(BENCH_FAULTS:%=bench-fault-%)

# each fault gets a copy of rtl/, tb/ and tests/cases/, and its run starts there
$(BENCH_FAULTS:%=bench-fault-%): bench-fault-%: | $(BENCH_OUT)/faults
	@set -e; root=$(BENCH_OUT)/faults/$*; \
	rm -rf $$root; mkdir -p $$root/tests; \
	cp -r $(BENCH_REPO)/rtl $(BENCH_REPO)/tb $$root/; cp -r $(BENCH_REPO)/tests/cases $$root/tests/; \
	for file in $(bench_fault_$*_FILE); do \
	  sed -i -e $(call bench_quote,$(bench_fault_$*_EDIT)) $$root/$$file; \
	  if cmp -s $(BENCH_REPO)/$$file $$root/$$file; then echo "fault $*: the edit changed nothing"; exit 1; fi; \
	done; \
	files="$$root/rtl/sdfec_pkg.sv $$(ls $$root/rtl/*.sv | grep -v /sdfec_pkg.sv) $$(ls $$root/tb/models/*.sv) $$root/tb/sdfec_tb.sv"; \
	$(BENCH_VERILATOR) --Mdir $$root/obj -o $$root/bench $$files > $$root/build.log 2>&1 \
	  || { echo "fault $*: the build failed"; exit 1; }; \
	cd $$root && ./bench +test=$(bench_fault_$*_RUN) +period_ns=$(BENCH_PERIOD_NS) > run.log 2>&1 || true; \
	if grep -q $(call bench_quote,BENCH FAIL.*$(bench_fault_$*_SAYS)) run.log; then \
	  echo "fault $*: $$(grep -m 1 'BENCH FAIL' run.log)"; \
	else echo "fault $*: not caught"; tail -n 3 run.log; exit 1; fi

bench-clean:
	rm -rf $(BENCH_OUT)
