# Unit benches of the tile datapath and control, in Poppy and Verilator. Names carry
# a tile-unit prefix, since the top make file includes every fragment.
#
#   make tile-unit                     lint, the front bench and the tile benches in both simulators
#   make tile-unit-faults              seeded RTL faults, each of which must fail a bench
#   make tile-unit TILE_UNIT_SEED=7    another seed for stalls and random fill

TILE_UNIT_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TILE_UNIT_OUT ?= $(TILE_UNIT_REPO)/build/tile/unit
TILE_UNIT_SEED ?= 1
TILE_UNIT_JOBS ?= 4
TILE_UNIT_PATTERNS := 4 8 16
TILE_UNIT_FRONT_FRAME ?= 5

TILE_UNIT_RTL := $(TILE_UNIT_REPO)/rtl
TILE_UNIT_TB := $(TILE_UNIT_REPO)/tb/unit
TILE_UNIT_MODELS := $(TILE_UNIT_REPO)/tb/models
TILE_UNIT_CASES := $(TILE_UNIT_REPO)/tests/cases

TILE_UNIT_TILE_FILES := $(addprefix $(TILE_UNIT_RTL)/,sdfec_pkg.sv sync_2ff.sv sdfec_reset_sync.sv \
  stream_skid.sv clock_gate.sv tile_counters.sv sdfec_ring_node.sv sram_sp_256x64.sv \
  sram_1r1w_128x64.sv tile_bank_map.sv tile_ctrl.sv chase_front.sv symbol_delay.sv gf_mul.sv \
  gf_mul_const.sv gf_inv_rom.sv pattern_decoder.sv sdfec_tile.sv)
TILE_UNIT_MODEL_FILES := $(addprefix $(TILE_UNIT_MODELS)/,fakeram_256x64.sv fakeregfile_128x64.sv \
  ICGx1_ASAP7_75t_R.sv)
TILE_UNIT_REAL_FILES := $(TILE_UNIT_TILE_FILES) $(TILE_UNIT_RTL)/chase_select.sv \
  $(TILE_UNIT_MODEL_FILES) $(TILE_UNIT_TB)/tile_tb.sv
TILE_UNIT_BYPASS_FILES := $(TILE_UNIT_TILE_FILES) $(TILE_UNIT_TB)/tile_bypass_select.sv \
  $(TILE_UNIT_MODEL_FILES) $(TILE_UNIT_TB)/tile_tb.sv
TILE_UNIT_FRONT_FILES := $(TILE_UNIT_RTL)/sdfec_pkg.sv $(TILE_UNIT_RTL)/chase_front.sv \
  $(TILE_UNIT_TB)/front_tb.sv

TILE_UNIT_POPPY := poppy sim --timescale 1ns/1ps --seed $(TILE_UNIT_SEED)
TILE_UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-ZERODLY -Wno-TICKCOUNT \
  -Wno-INITIALDLY --x-initial unique --x-assign unique -j $(TILE_UNIT_JOBS)
# flip-flops and memories start from random values
TILE_UNIT_VL_RUN := +verilator+seed+$(TILE_UNIT_SEED) +verilator+rand+reset+2
TILE_UNIT_LINT := verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-TICKCOUNT $(TILE_UNIT_REPO)/tools/tile_unit.vlt

# tile runs: name, then the bench's options. late writes the alternative settings while the
# first frame (at reset settings) decodes; the reset runs pull the core reset while frame 1
# loads, decodes and unloads.
TILE_UNIT_RUNS := plain stall alt late reset_load reset_decode reset_unload
tile_unit_plain_ARGS := +frames=32
tile_unit_stall_ARGS := +frames=32 +stall=1 +framing=1
tile_unit_alt_ARGS := +in=$(TILE_UNIT_CASES)/frames_alt_in.hex +out=$(TILE_UNIT_CASES)/frames_alt_out.hex \
  +stats=$(TILE_UNIT_CASES)/frames_alt_stats.hex +alpha=00088888 +beta=3f +frames=2
tile_unit_late_ARGS := +in=$(TILE_UNIT_OUT)/late_in.hex +out=$(TILE_UNIT_OUT)/late_out.hex \
  +stats=$(TILE_UNIT_OUT)/late_stats.hex +alpha=00088888 +beta=3f +frames=3 +late_settings=1
tile_unit_reset_load_ARGS := +frames=4 +reset_beat=1300
tile_unit_reset_decode_ARGS := +frames=4 +reset_beat=1799 +reset_delay=3000
tile_unit_reset_unload_ARGS := +frames=4 +reset_beat=1799 +reset_delay=6400 +stall=1
TILE_UNIT_LATE := $(TILE_UNIT_OUT)/late_in.hex $(TILE_UNIT_OUT)/late_out.hex $(TILE_UNIT_OUT)/late_stats.hex
TILE_UNIT_BYPASS_FRAMES := 4
TILE_UNIT_BYPASS_ARGS := +in=$(TILE_UNIT_CASES)/frames_in.hex +out=$(TILE_UNIT_OUT)/bypass_out.hex \
  +stats=$(TILE_UNIT_OUT)/bypass_stats.hex +frames=$(TILE_UNIT_BYPASS_FRAMES) +stall=1 +framing=1

# seeded faults: file, bench (front, bypass, late or stall), the message that must appear, then a
# sed expression
TILE_UNIT_FAULTS := rotation write_lane tie squash lane_order latch delay schedule bound collision
tile_unit_rotation_FAULT := tile_bank_map.sv|bypass|got|s/access_column ? access_word\[1:0\] : access_bank/access_column ? access_row[1:0] : access_bank/
tile_unit_write_lane_FAULT := tile_bank_map.sv|bypass|got|s/ - write_word\[1:0\];/ + write_word[1:0];/
tile_unit_tie_FAULT := chase_front.sv|front|expected|s/if (lrp_list\[i\].rel <= beat_best\[j\].rel)/if (lrp_list[i].rel < beat_best[j].rel)/
tile_unit_squash_FAULT := tile_ctrl.sv|stall|got|s/ \&\& !head_free;/ \&\& !head_free \&\& reset;/
tile_unit_lane_order_FAULT := tile_ctrl.sv|stall|got|s/lane_next = lane + 2.d1;/lane_next = lane;/
tile_unit_latch_FAULT := tile_ctrl.sv|late|reads|s/scale <= frame_alpha\[/scale <= alpha[/g
tile_unit_delay_FAULT := sdfec_tile.sv|bypass|write-back beat out of the write schedule|s/FRONT_LATENCY + SELECT_LATENCY + 1;/FRONT_LATENCY + SELECT_LATENCY + 2;/
tile_unit_schedule_FAULT := tile_ctrl.sv|bypass|last write is not|s/if (phase_cycle == 13.(WRITE_DELAY - 1)) begin/if (phase_cycle == 13'(WRITE_DELAY)) begin/
tile_unit_bound_FAULT := sdfec_tile.sv|bypass|exceeds the drain bound|s/FRONT_LATENCY + SELECT_LATENCY + 1;/FRONT_LATENCY + SELECT_LATENCY + 10;/
tile_unit_collision_FAULT := sdfec_tile.sv|bypass|extrinsic read and write on address|s/FRONT_LATENCY + SELECT_LATENCY + 1;/FRONT_LATENCY + SELECT_LATENCY + 181;/

.PHONY: tile-unit tile-unit-lint tile-unit-front tile-unit-tile tile-unit-bypass tile-unit-faults \
  tile-unit-clean $(TILE_UNIT_PATTERNS:%=tile-unit-front-poppy-%) \
  $(TILE_UNIT_PATTERNS:%=tile-unit-front-verilator-%) $(TILE_UNIT_RUNS:%=tile-unit-tile-poppy-%) \
  $(TILE_UNIT_RUNS:%=tile-unit-tile-verilator-%) $(TILE_UNIT_FAULTS:%=tile-unit-fault-%)

tile-unit: tile-unit-lint tile-unit-front tile-unit-tile tile-unit-bypass

$(TILE_UNIT_OUT):
	mkdir -p $@

# lint of each unit, all pattern counts for the front

tile-unit-lint: | $(TILE_UNIT_OUT)
	$(TILE_UNIT_LINT) --top-module sdfec_tile $(TILE_UNIT_TILE_FILES) $(TILE_UNIT_RTL)/chase_select.sv $(TILE_UNIT_MODEL_FILES)
	$(TILE_UNIT_LINT) --top-module tile_bank_map $(TILE_UNIT_RTL)/tile_bank_map.sv
	$(TILE_UNIT_LINT) --top-module tile_ctrl $(TILE_UNIT_RTL)/sdfec_pkg.sv $(TILE_UNIT_RTL)/tile_ctrl.sv
	$(TILE_UNIT_LINT) --top-module symbol_delay $(TILE_UNIT_RTL)/symbol_delay.sv
	$(TILE_UNIT_LINT) --top-module sram_sp_256x64 $(TILE_UNIT_RTL)/sram_sp_256x64.sv $(TILE_UNIT_MODELS)/fakeram_256x64.sv
	$(TILE_UNIT_LINT) --top-module sram_1r1w_128x64 $(TILE_UNIT_RTL)/sram_1r1w_128x64.sv $(TILE_UNIT_MODELS)/fakeregfile_128x64.sv
	for t in $(TILE_UNIT_PATTERNS); do \
	  $(TILE_UNIT_LINT) --top-module chase_front -GTEST_PATTERNS=$$t $(TILE_UNIT_RTL)/sdfec_pkg.sv $(TILE_UNIT_RTL)/chase_front.sv || exit 1; \
	done
	cd $(TILE_UNIT_OUT) && $(TILE_UNIT_POPPY) --lint-only -W all $(TILE_UNIT_TILE_FILES) $(TILE_UNIT_RTL)/chase_select.sv $(TILE_UNIT_MODEL_FILES) --top sdfec_tile

# chase_front against the model, one frame's six half-iterations

$(TILE_UNIT_OUT)/front_stim_%.hex: $(TILE_UNIT_TB)/front_vectors.py $(TILE_UNIT_REPO)/model/sdfec_model.py | $(TILE_UNIT_OUT)
	python3 $(TILE_UNIT_TB)/front_vectors.py --input $(TILE_UNIT_CASES)/frames_in.hex --frame $(TILE_UNIT_FRONT_FRAME) --patterns $* \
	  --stimulus $@ --expected $(TILE_UNIT_OUT)/front_expect_$*.hex

tile-unit-front: $(TILE_UNIT_PATTERNS:%=tile-unit-front-poppy-%) $(TILE_UNIT_PATTERNS:%=tile-unit-front-verilator-%)

$(TILE_UNIT_PATTERNS:%=tile-unit-front-poppy-%): tile-unit-front-poppy-%: $(TILE_UNIT_OUT)/front_stim_%.hex
	cd $(TILE_UNIT_OUT) && $(TILE_UNIT_POPPY) $(TILE_UNIT_FRONT_FILES) --top front_tb -G TEST_PATTERNS=$* \
	  +stimulus=front_stim_$*.hex +expected=front_expect_$*.hex > front_poppy_$*.log 2>&1; \
	  status=$$?; tail -n 3 front_poppy_$*.log; exit $$status
	grep -q "front_tb: PASS" $(TILE_UNIT_OUT)/front_poppy_$*.log

$(TILE_UNIT_PATTERNS:%=tile-unit-front-verilator-%): tile-unit-front-verilator-%: $(TILE_UNIT_OUT)/front_stim_%.hex
	$(TILE_UNIT_VERILATOR) --top-module front_tb -GTEST_PATTERNS=$* -Mdir $(TILE_UNIT_OUT)/vl_front_$* $(TILE_UNIT_FRONT_FILES) \
	  > $(TILE_UNIT_OUT)/front_vl_build_$*.log 2>&1 || { tail -n 30 $(TILE_UNIT_OUT)/front_vl_build_$*.log; exit 1; }
	cd $(TILE_UNIT_OUT) && vl_front_$*/Vfront_tb $(TILE_UNIT_VL_RUN) +stimulus=front_stim_$*.hex \
	  +expected=front_expect_$*.hex > front_vl_$*.log 2>&1; \
	  status=$$?; grep -v '^- ' front_vl_$*.log | tail -n 3; exit $$status
	grep -q "front_tb: PASS" $(TILE_UNIT_OUT)/front_vl_$*.log

# the tile with the real decoders against the model's case files

# frame 0 at reset settings, then the two frames at the alternative settings
$(TILE_UNIT_OUT)/late_%.hex: $(TILE_UNIT_CASES)/frames_%.hex $(TILE_UNIT_CASES)/frames_alt_%.hex | $(TILE_UNIT_OUT)
	words=$$(case $* in in) echo 900;; out) echo 784;; *) echo 4;; esac); \
	  { grep -v '^//' $(TILE_UNIT_CASES)/frames_$*.hex | head -n $$words; \
	    grep -v '^//' $(TILE_UNIT_CASES)/frames_alt_$*.hex; } > $@

tile-unit-tile: $(TILE_UNIT_RUNS:%=tile-unit-tile-poppy-%) $(TILE_UNIT_RUNS:%=tile-unit-tile-verilator-%)

$(TILE_UNIT_RUNS:%=tile-unit-tile-poppy-%): tile-unit-tile-poppy-%: $(TILE_UNIT_LATE) | $(TILE_UNIT_OUT)
	cd $(TILE_UNIT_REPO) && $(TILE_UNIT_POPPY) $(TILE_UNIT_REAL_FILES) --top tile_tb $(tile_unit_$*_ARGS) > $(TILE_UNIT_OUT)/tile_poppy_$*.log 2>&1; \
	  status=$$?; grep -v "^tile_tb: [A-Z_]* = " $(TILE_UNIT_OUT)/tile_poppy_$*.log | tail -n 4; exit $$status
	grep -q "tile_tb: PASS" $(TILE_UNIT_OUT)/tile_poppy_$*.log

$(TILE_UNIT_OUT)/vl_tile/Vtile_tb: $(TILE_UNIT_REAL_FILES) | $(TILE_UNIT_OUT)
	$(TILE_UNIT_VERILATOR) --top-module tile_tb -Mdir $(TILE_UNIT_OUT)/vl_tile $(TILE_UNIT_REAL_FILES) > $(TILE_UNIT_OUT)/tile_vl_build.log 2>&1 || \
	  { tail -n 30 $(TILE_UNIT_OUT)/tile_vl_build.log; exit 1; }

$(TILE_UNIT_RUNS:%=tile-unit-tile-verilator-%): tile-unit-tile-verilator-%: $(TILE_UNIT_OUT)/vl_tile/Vtile_tb \
  $(TILE_UNIT_LATE)
	cd $(TILE_UNIT_REPO) && $< $(TILE_UNIT_VL_RUN) $(tile_unit_$*_ARGS) > $(TILE_UNIT_OUT)/tile_vl_$*.log 2>&1; \
	  status=$$?; grep -v -e '^- ' -e "^tile_tb: [A-Z_]* = " $(TILE_UNIT_OUT)/tile_vl_$*.log | tail -n 3; exit $$status
	grep -q "tile_tb: PASS" $(TILE_UNIT_OUT)/tile_vl_$*.log

# the tile with a stand-in select, against the bypass model

$(TILE_UNIT_OUT)/bypass_out.hex: $(TILE_UNIT_TB)/tile_bypass_model.py $(TILE_UNIT_REPO)/model/sdfec_model.py | $(TILE_UNIT_OUT)
	python3 $(TILE_UNIT_TB)/tile_bypass_model.py --input $(TILE_UNIT_CASES)/frames_in.hex --frames $(TILE_UNIT_BYPASS_FRAMES) \
	  --output $@ --stats $(TILE_UNIT_OUT)/bypass_stats.hex

tile-unit-bypass: $(TILE_UNIT_OUT)/bypass_out.hex
	cd $(TILE_UNIT_REPO) && $(TILE_UNIT_POPPY) $(TILE_UNIT_BYPASS_FILES) --top tile_tb $(TILE_UNIT_BYPASS_ARGS) > $(TILE_UNIT_OUT)/bypass_poppy.log 2>&1; \
	  status=$$?; grep -v "^tile_tb: [A-Z_]* = " $(TILE_UNIT_OUT)/bypass_poppy.log | tail -n 3; exit $$status
	grep -q "tile_tb: PASS" $(TILE_UNIT_OUT)/bypass_poppy.log
	$(TILE_UNIT_VERILATOR) --top-module tile_tb -Mdir $(TILE_UNIT_OUT)/vl_bypass $(TILE_UNIT_BYPASS_FILES) > $(TILE_UNIT_OUT)/bypass_vl_build.log 2>&1 || \
	  { tail -n 30 $(TILE_UNIT_OUT)/bypass_vl_build.log; exit 1; }
	cd $(TILE_UNIT_REPO) && $(TILE_UNIT_OUT)/vl_bypass/Vtile_tb $(TILE_UNIT_VL_RUN) $(TILE_UNIT_BYPASS_ARGS) > $(TILE_UNIT_OUT)/bypass_vl.log 2>&1; \
	  status=$$?; grep -v -e '^- ' -e "^tile_tb: [A-Z_]* = " $(TILE_UNIT_OUT)/bypass_vl.log | tail -n 3; exit $$status
	grep -q "tile_tb: PASS" $(TILE_UNIT_OUT)/bypass_vl.log

# each fault must really be in the copy, must make its bench fail, and must be reported as expected

tile-unit-faults: $(TILE_UNIT_FAULTS:%=tile-unit-fault-%)

$(TILE_UNIT_FAULTS:%=tile-unit-fault-%): tile-unit-fault-%: $(TILE_UNIT_OUT)/bypass_out.hex \
  $(TILE_UNIT_OUT)/front_stim_8.hex $(TILE_UNIT_LATE)
	rm -rf $(TILE_UNIT_OUT)/fault_$* && mkdir -p $(TILE_UNIT_OUT)/fault_$*
	@fault='$(subst ','"'"',$(tile_unit_$*_FAULT))'; \
	  file=$$(echo "$$fault" | cut -d'|' -f1); bench=$$(echo "$$fault" | cut -d'|' -f2); \
	  message=$$(echo "$$fault" | cut -d'|' -f3); edit=$$(echo "$$fault" | cut -d'|' -f4-); \
	  cp $(TILE_UNIT_RTL)/$$file $(TILE_UNIT_OUT)/fault_$*/$$file; \
	  sed -i "$$edit" $(TILE_UNIT_OUT)/fault_$*/$$file; \
	  if cmp -s $(TILE_UNIT_RTL)/$$file $(TILE_UNIT_OUT)/fault_$*/$$file; then echo "$*: fault not applied"; exit 1; fi; \
	  case $$bench in \
	    front) files="$(TILE_UNIT_FRONT_FILES)"; \
	      args="--top front_tb -G TEST_PATTERNS=8 +stimulus=$(TILE_UNIT_OUT)/front_stim_8.hex +expected=$(TILE_UNIT_OUT)/front_expect_8.hex";; \
	    bypass) files="$(TILE_UNIT_BYPASS_FILES)"; args="--top tile_tb $(TILE_UNIT_BYPASS_ARGS)";; \
	    late) files="$(TILE_UNIT_REAL_FILES)"; args="--top tile_tb $(tile_unit_late_ARGS)";; \
	    *) files="$(TILE_UNIT_REAL_FILES)"; args="--top tile_tb +frames=2 +stall=1";; \
	  esac; \
	  files=$$(echo "$$files" | sed "s#$(TILE_UNIT_RTL)/$$file#$(TILE_UNIT_OUT)/fault_$*/$$file#"); \
	  cd $(TILE_UNIT_REPO) && if $(TILE_UNIT_POPPY) $$files $$args > $(TILE_UNIT_OUT)/fault_$*/run.log 2>&1; then \
	    echo "$*: seeded fault in $$file passed the $$bench bench"; exit 1; \
	  elif ! grep -q "$$message" $(TILE_UNIT_OUT)/fault_$*/run.log; then \
	    echo "$*: seeded fault in $$file failed without \"$$message\""; exit 1; \
	  else \
	    grep -m 1 "$$message" $(TILE_UNIT_OUT)/fault_$*/run.log; echo "$*: seeded fault in $$file caught"; \
	  fi

tile-unit-clean:
	rm -rf $(TILE_UNIT_OUT)
