# tile_counters bench of tile register revision 2, from the patched copy

ECO2_UNIT_OUT := $(ECO2_DIR)/unit
ECO2_UNIT_SEEDS ?= 1 2 3 11
ECO2_UNIT_JOBS ?= 8
ECO2_UNIT_TB = $(ECO2_SRC)/tb/unit/tile_counters_tb.sv
eco2_unit_rtl_revised = $(ECO2_SRC)/rtl/tile_counters.sv
eco2_unit_rtl_released = $(D8_SRC)/rtl/tile_counters.sv

ECO2_UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(ECO2_UNIT_JOBS) -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0
ECO2_UNIT_POPPY := poppy sim --timescale 1ns/1ps --seed 1

# messages that release 3.0's RTL must fail with (grep patterns)
ECO2_UNIT_RELEASED_SAYS := ID reads 5df80101, 5df80201 expected|STATUS reads 00000000, 00000002 expected|directed STATUS read: 00000000, 00000002 expected|BENCH FAIL [0-9]* mismatches

.PHONY: eco2-unit-bench eco2-unit-bench-released eco2-unit-bench-poppy eco2-unit-bench-faults eco2-unit-bench-clean

$(ECO2_UNIT_OUT)/revised/bench $(ECO2_UNIT_OUT)/released/bench: $(ECO2_UNIT_OUT)/%/bench: $(ECO2_SRC)/.applied
	rm -rf $(@D) && mkdir -p $(@D)
	$(ECO2_UNIT_VERILATOR) --top-module tile_counters_tb --Mdir $(abspath $(@D))/obj -o $(abspath $@) \
	  $(eco2_unit_rtl_$*) $(ECO2_UNIT_TB) >$(@D)/build.log 2>&1 || { grep -A3 '%Error' $(@D)/build.log; exit 1; }

eco2-unit-bench: $(ECO2_UNIT_OUT)/revised/bench
	@for seed in $(ECO2_UNIT_SEEDS); do \
	  log=$(ECO2_UNIT_OUT)/revised/seed$$seed.log; \
	  $< +seed=$$seed >$$log 2>&1; \
	  $(call eco_bench_verdict,$$log); \
	  echo "verilator tile_counters_tb on revision 2, seed $$seed: BENCH PASS"; \
	done

# every named message must appear
eco2-unit-bench-released: $(ECO2_UNIT_OUT)/released/bench
	$< +seed=1 >$(ECO2_UNIT_OUT)/released/seed1.log 2>&1 || true
	@log=$(ECO2_UNIT_OUT)/released/seed1.log; \
	if grep -q 'BENCH PASS' $$log; then echo "tile_counters_tb passed on release 3.0's RTL"; exit 1; fi; \
	echo '$(ECO2_UNIT_RELEASED_SAYS)' | tr '|' '\n' | while read -r says; do \
	  if line=$$(grep -m 1 -e "$$says" $$log); then echo "release 3.0's RTL, tile_counters_tb: $$line"; \
	  else echo "release 3.0's RTL, tile_counters_tb: no failure with '$$says'"; exit 1; fi; \
	done

eco2-unit-bench-poppy: $(ECO2_SRC)/.applied
	mkdir -p $(ECO2_UNIT_OUT)/poppy
	$(ECO2_UNIT_POPPY) --top tile_counters_tb $(eco2_unit_rtl_revised) $(ECO2_UNIT_TB) +seed=1 \
	  >$(ECO2_UNIT_OUT)/poppy/seed1.log 2>&1 || true
	@$(call eco_bench_verdict,$(ECO2_UNIT_OUT)/poppy/seed1.log)
	@echo "poppy tile_counters_tb on revision 2: BENCH PASS"

# seeded faults: the file (rtl or tb), the message that must appear, then a sed script.
# The recipe puts each script in single quotes, so a script matches a quote or a dollar
# sign with a dot and takes a quote for its replacement from the match.
ECO2_UNIT_FAULTS := never_clears early ignores_frame reset_keeps reset_priority busy_flag wrong_bit \
  write_clears write_at_frame counter_bound status_write status_no_error lone_sets \
  no_status_access model_ignores_fail frame_fails_not_held no_random_frames
eco2_unit_never_clears_FAULT := rtl|(flag cleared by a clean frame, .*directed STATUS read: 00000002, 00000000 expected|s/frame_failed <= ev_frame_fail;/frame_failed <= frame_failed | ev_frame_fail;/
eco2_unit_early_FAULT := rtl|(flag set by a failed frame, .*directed STATUS read: 00000002, 00000000 expected|s/{\(30.d0\), frame_failed, busy}/{\1, ev_frame ? ev_frame_fail : frame_failed, busy}/
eco2_unit_ignores_frame_FAULT := rtl|(flag set by a failed frame, .*directed STATUS read: 00000000, 00000002 expected|/frame_failed <= 1.b0;/,/frame_failed <= ev_frame_fail;/s/end else if (ev_frame) begin/end else begin/
eco2_unit_reset_keeps_FAULT := rtl|(flag after reset, .*directed STATUS read: 00000002, 00000000 expected|s/frame_failed <= 1.b0;/frame_failed <= frame_failed;/
eco2_unit_reset_priority_FAULT := rtl|(flag cleared by reset, .*directed STATUS read: 00000002, 00000000 expected|0,/if (reset) begin/s//if (reset \&\& !ev_frame) begin/
eco2_unit_busy_flag_FAULT := rtl|(flag beside busy, .*directed STATUS read: 00000003, 00000001 expected|s/{30\(.\)d0, frame_failed, busy}/{30\1d0, frame_failed | busy, busy}/
eco2_unit_wrong_bit_FAULT := rtl|(flag set by a failed frame, .*directed STATUS read: 00000004, 00000002 expected|s/{30\(.\)d0, frame_failed, busy}/{29\1d0, frame_failed, 1\1b0, busy}/
eco2_unit_write_clears_FAULT := rtl|(flag across counter writes, .*directed STATUS read: 00000000, 00000002 expected|/frame_failed <= 1.b0;/,/frame_failed <= ev_frame_fail;/s/else if (ev_frame)/else if (ev_frame || write \&\& (reg_addr == ADDR_FRAMES || reg_addr == ADDR_FRAME_FAILS))/;s/frame_failed <= ev_frame_fail;/frame_failed <= ev_frame \&\& ev_frame_fail;/
eco2_unit_write_at_frame_FAULT := rtl|(counter writes at a frame, .*directed STATUS read: 00000000, 00000002 expected|s/frame_failed <= ev_frame_fail;/frame_failed <= write \&\& reg_addr == ADDR_FRAME_FAILS ? frame_failed : ev_frame_fail;/
eco2_unit_counter_bound_FAULT := rtl|(flag with FRAME_FAILS at all ones, .*directed STATUS read: 00000000, 00000002 expected|s/frame_failed <= ev_frame_fail;/frame_failed <= ev_frame_fail \&\& !(\&frame_fails);/
eco2_unit_status_write_FAULT := rtl|(STATUS writes, .*directed STATUS read: 00000000, 00000002 expected|/frame_failed <= 1.b0;/,/frame_failed <= ev_frame_fail;/s/else if (ev_frame)/else if (ev_frame || write \&\& reg_addr == ADDR_STATUS)/;s/frame_failed <= ev_frame_fail;/frame_failed <= ev_frame ? ev_frame_fail : reg_wdata[1];/
eco2_unit_status_no_error_FAULT := rtl|(STATUS writes, .*directed STATUS write: reg_error 0, 1 expected|/ADDR_STATUS: begin/,/end/s/reg_error = reg_write;/reg_error = 0;/
eco2_unit_lone_sets_FAULT := rtl|(FRAME_FAILS event without a frame, .*directed STATUS read: 00000002, 00000000 expected|/frame_failed <= 1.b0;/,/frame_failed <= ev_frame_fail;/s/else if (ev_frame)/else if (ev_frame || ev_frame_fail)/
eco2_unit_no_status_access_FAULT := tb|directed flag check without a STATUS access|0,/reg_addr = REG_STATUS;/s//reg_addr = REG_FRAMES;/
eco2_unit_model_ignores_fail_FAULT := tb|reference flag 0, 1 expected|s/failed = ev_frame_fail;/failed = 0;/
eco2_unit_frame_fails_not_held_FAULT := tb|(flag with FRAME_FAILS at all ones, .*reference FRAME_FAILS left all ones|s/write_reg(REG_FRAME_FAILS, ALL_ONES);/write_reg(REG_FRAME_FAILS, 16);/
eco2_unit_no_random_frames_FAULT := tb|a flag case did not run: .* 0 random reads at a set, 0 at a clear|s/ev_frame = (.urandom_range(2) == 0);/ev_frame = 0;/

eco2-unit-bench-faults: $(ECO2_UNIT_FAULTS:%=eco2-unit-fault-%)

.PHONY: $(ECO2_UNIT_FAULTS:%=eco2-unit-fault-%)
$(ECO2_UNIT_FAULTS:%=eco2-unit-fault-%): eco2-unit-fault-%: $(ECO2_SRC)/.applied
	rm -rf $(ECO2_UNIT_OUT)/fault_$* && mkdir -p $(ECO2_UNIT_OUT)/fault_$*
	@dir=$(abspath $(ECO2_UNIT_OUT))/fault_$*; fault='$(eco2_unit_$*_FAULT)'; \
	  kind=$${fault%%|*}; rest=$${fault#*|}; says=$${rest%%|*}; edit=$${rest#*|}; \
	  case $$kind in rtl) file=tile_counters.sv; from=$(eco2_unit_rtl_revised);; *) file=tile_counters_tb.sv; from=$(ECO2_UNIT_TB);; esac; \
	  cp $(eco2_unit_rtl_revised) $$dir/tile_counters.sv && cp $(ECO2_UNIT_TB) $$dir/tile_counters_tb.sv || exit 1; \
	  sed -i "$$edit" $$dir/$$file; \
	  if cmp -s $$from $$dir/$$file; then echo "$*: fault not applied"; exit 1; fi; \
	  $(ECO2_UNIT_VERILATOR) --top-module tile_counters_tb --Mdir $$dir/obj -o $$dir/bench \
	    $$dir/tile_counters.sv $$dir/tile_counters_tb.sv >$$dir/build.log 2>&1 || { grep -A3 '%Error' $$dir/build.log; exit 1; }; \
	  $$dir/bench +seed=1 >$$dir/seed1.log 2>&1; \
	  if grep -q 'BENCH PASS' $$dir/seed1.log; then echo "$*: seeded fault in $$file passed"; exit 1; fi; \
	  if line=$$(grep -m 1 -e "$$says" $$dir/seed1.log); then echo "$*: $$line"; \
	  else echo "$*: seeded fault in $$file failed without '$$says'"; grep -m 3 ERROR $$dir/seed1.log; exit 1; fi

eco2-unit-bench-clean:
	rm -rf $(ECO2_UNIT_OUT)
