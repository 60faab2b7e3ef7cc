# Unit benches of the tile datapath and control, in Poppy and Verilator.
#
#   make -f tools/tile_unit.mk            lint, the front bench and the tile bench in both simulators
#   make -f tools/tile_unit.mk faults     seeded RTL faults, each of which must fail a bench
#   make -f tools/tile_unit.mk SEED=7     another seed for stalls and random fill

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OUT ?= $(REPO)/build/tile/unit
SEED ?= 1
JOBS ?= 4
PATTERNS := 4 8 16
FRONT_FRAME ?= 5

RTL := $(REPO)/rtl
TB := $(REPO)/tb/unit
MODELS := $(REPO)/tb/models
CASES := $(REPO)/tests/cases

SHELL_FILES := $(RTL)/sdfec_pkg.sv $(RTL)/sync_2ff.sv $(RTL)/sdfec_reset_sync.sv \
  $(RTL)/stream_skid.sv $(RTL)/clock_gate.sv $(RTL)/tile_counters.sv $(RTL)/sdfec_ring_node.sv
TILE_FILES := $(SHELL_FILES) $(RTL)/sram_sp_256x64.sv $(RTL)/sram_1r1w_128x64.sv \
  $(RTL)/tile_bank_map.sv $(RTL)/tile_ctrl.sv $(RTL)/chase_front.sv $(RTL)/symbol_delay.sv \
  $(RTL)/gf_mul.sv $(RTL)/gf_mul_const.sv $(RTL)/gf_inv_rom.sv $(RTL)/pattern_decoder.sv \
  $(RTL)/sdfec_tile.sv
MODEL_FILES := $(MODELS)/fakeram_256x64.sv $(MODELS)/fakeregfile_128x64.sv \
  $(MODELS)/ICGx1_ASAP7_75t_R.sv
REAL_FILES := $(TILE_FILES) $(RTL)/chase_select.sv $(MODEL_FILES) $(TB)/tile_tb.sv
BYPASS_FILES := $(TILE_FILES) $(TB)/tile_bypass_select.sv $(MODEL_FILES) $(TB)/tile_tb.sv
FRONT_FILES := $(RTL)/sdfec_pkg.sv $(RTL)/chase_front.sv $(TB)/front_tb.sv

POPPY := poppy sim --timescale 1ns/1ps --seed $(SEED)
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-ZERODLY -Wno-TICKCOUNT -Wno-INITIALDLY -j $(JOBS)
LINT := verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-TICKCOUNT $(REPO)/tools/tile_unit.vlt

# tile runs: name, then the bench's options
RUNS := plain stall alt
plain_ARGS := +frames=32
stall_ARGS := +frames=32 +stall=1 +framing=1
alt_ARGS := +in=$(CASES)/frames_alt_in.hex +out=$(CASES)/frames_alt_out.hex \
  +stats=$(CASES)/frames_alt_stats.hex +alpha=00088888 +beta=3f +frames=2
BYPASS_FRAMES := 4
BYPASS_ARGS := +in=$(CASES)/frames_in.hex +out=$(OUT)/bypass_out.hex +stats=$(OUT)/bypass_stats.hex \
  +frames=$(BYPASS_FRAMES) +stall=1 +framing=1

# seeded faults: file, bench (front, bypass or stall), the message that must appear, then a
# sed expression
FAULTS := rotation write_lane tie squash lane_order delay schedule bound collision
rotation_FAULT := tile_bank_map.sv|bypass|got|s/access_column ? access_word\[1:0\] : access_bank/access_column ? access_row[1:0] : access_bank/
write_lane_FAULT := tile_bank_map.sv|bypass|got|s/ - write_word\[1:0\];/ + write_word[1:0];/
tie_FAULT := chase_front.sv|front|expected|s/if (lrp_list\[i\].rel <= beat_best\[j\].rel)/if (lrp_list[i].rel < beat_best[j].rel)/
squash_FAULT := tile_ctrl.sv|stall|got|s/ \&\& !head_free;/ \&\& !head_free \&\& reset;/
lane_order_FAULT := tile_ctrl.sv|stall|got|s/lane_next = lane + 2.d1;/lane_next = lane;/
delay_FAULT := sdfec_tile.sv|bypass|write-back beat out of the write schedule|s/FRONT_LATENCY + SELECT_LATENCY + 1;/FRONT_LATENCY + SELECT_LATENCY + 2;/
schedule_FAULT := tile_ctrl.sv|bypass|last write is not|s/if (phase_cycle == 13.(WRITE_DELAY - 1)) begin/if (phase_cycle == 13'(WRITE_DELAY)) begin/
bound_FAULT := sdfec_tile.sv|bypass|exceeds the drain bound|s/FRONT_LATENCY + SELECT_LATENCY + 1;/FRONT_LATENCY + SELECT_LATENCY + 10;/
collision_FAULT := sdfec_tile.sv|bypass|extrinsic read and write on address|s/FRONT_LATENCY + SELECT_LATENCY + 1;/FRONT_LATENCY + SELECT_LATENCY + 181;/

.PHONY: all lint front tile bypass faults clean $(PATTERNS:%=front-poppy-%) \
  $(PATTERNS:%=front-verilator-%) $(RUNS:%=tile-poppy-%) $(RUNS:%=tile-verilator-%) $(FAULTS:%=fault-%)

all: lint front tile bypass

$(OUT):
	mkdir -p $@

# lint of each unit, all pattern counts for the front

lint: | $(OUT)
	$(LINT) --top-module sdfec_tile $(TILE_FILES) $(RTL)/chase_select.sv $(MODEL_FILES)
	$(LINT) --top-module tile_bank_map $(RTL)/tile_bank_map.sv
	$(LINT) --top-module tile_ctrl $(RTL)/sdfec_pkg.sv $(RTL)/tile_ctrl.sv
	$(LINT) --top-module symbol_delay $(RTL)/symbol_delay.sv
	$(LINT) --top-module sram_sp_256x64 $(RTL)/sram_sp_256x64.sv $(MODELS)/fakeram_256x64.sv
	$(LINT) --top-module sram_1r1w_128x64 $(RTL)/sram_1r1w_128x64.sv $(MODELS)/fakeregfile_128x64.sv
	for t in $(PATTERNS); do \
	  $(LINT) --top-module chase_front -GTEST_PATTERNS=$$t $(RTL)/sdfec_pkg.sv $(RTL)/chase_front.sv || exit 1; \
	done
	cd $(OUT) && $(POPPY) --lint-only -W all $(TILE_FILES) $(RTL)/chase_select.sv $(MODEL_FILES) --top sdfec_tile

# chase_front against the model, one frame's six half-iterations

$(OUT)/front_stim_%.hex: $(TB)/front_vectors.py $(REPO)/model/sdfec_model.py | $(OUT)
	python3 $(TB)/front_vectors.py --input $(CASES)/frames_in.hex --frame $(FRONT_FRAME) --patterns $* \
	  --stimulus $@ --expected $(OUT)/front_expect_$*.hex

front: $(PATTERNS:%=front-poppy-%) $(PATTERNS:%=front-verilator-%)

$(PATTERNS:%=front-poppy-%): front-poppy-%: $(OUT)/front_stim_%.hex
	cd $(OUT) && $(POPPY) $(FRONT_FILES) --top front_tb -G TEST_PATTERNS=$* \
	  +stimulus=front_stim_$*.hex +expected=front_expect_$*.hex > front_poppy_$*.log 2>&1; \
	  status=$$?; tail -n 3 front_poppy_$*.log; exit $$status
	grep -q "front_tb: PASS" $(OUT)/front_poppy_$*.log

$(PATTERNS:%=front-verilator-%): front-verilator-%: $(OUT)/front_stim_%.hex
	$(VERILATOR) --top-module front_tb -GTEST_PATTERNS=$* -Mdir $(OUT)/vl_front_$* $(FRONT_FILES) \
	  > $(OUT)/front_vl_build_$*.log 2>&1 || { tail -n 30 $(OUT)/front_vl_build_$*.log; exit 1; }
	cd $(OUT) && vl_front_$*/Vfront_tb +verilator+seed+$(SEED) +stimulus=front_stim_$*.hex \
	  +expected=front_expect_$*.hex > front_vl_$*.log 2>&1; \
	  status=$$?; grep -v '^- ' front_vl_$*.log | tail -n 3; exit $$status
	grep -q "front_tb: PASS" $(OUT)/front_vl_$*.log

# the tile with the real decoders against the model's case files

tile: $(RUNS:%=tile-poppy-%) $(RUNS:%=tile-verilator-%)

$(RUNS:%=tile-poppy-%): tile-poppy-%: | $(OUT)
	cd $(REPO) && $(POPPY) $(REAL_FILES) --top tile_tb $($*_ARGS) > $(OUT)/tile_poppy_$*.log 2>&1; \
	  status=$$?; grep -v "^tile_tb: [A-Z_]* = " $(OUT)/tile_poppy_$*.log | tail -n 4; exit $$status
	grep -q "tile_tb: PASS" $(OUT)/tile_poppy_$*.log

$(OUT)/vl_tile/Vtile_tb: $(REAL_FILES) | $(OUT)
	$(VERILATOR) --top-module tile_tb -Mdir $(OUT)/vl_tile $(REAL_FILES) > $(OUT)/tile_vl_build.log 2>&1 || \
	  { tail -n 30 $(OUT)/tile_vl_build.log; exit 1; }

$(RUNS:%=tile-verilator-%): tile-verilator-%: $(OUT)/vl_tile/Vtile_tb
	cd $(REPO) && $< +verilator+seed+$(SEED) $($*_ARGS) > $(OUT)/tile_vl_$*.log 2>&1; \
	  status=$$?; grep -v -e '^- ' -e "^tile_tb: [A-Z_]* = " $(OUT)/tile_vl_$*.log | tail -n 3; exit $$status
	grep -q "tile_tb: PASS" $(OUT)/tile_vl_$*.log

# the tile with a stand-in select, against the bypass model

$(OUT)/bypass_out.hex: $(TB)/tile_bypass_model.py $(REPO)/model/sdfec_model.py | $(OUT)
	python3 $(TB)/tile_bypass_model.py --input $(CASES)/frames_in.hex --frames $(BYPASS_FRAMES) \
	  --output $@ --stats $(OUT)/bypass_stats.hex

bypass: $(OUT)/bypass_out.hex
	cd $(REPO) && $(POPPY) $(BYPASS_FILES) --top tile_tb $(BYPASS_ARGS) > $(OUT)/bypass_poppy.log 2>&1; \
	  status=$$?; grep -v "^tile_tb: [A-Z_]* = " $(OUT)/bypass_poppy.log | tail -n 3; exit $$status
	grep -q "tile_tb: PASS" $(OUT)/bypass_poppy.log
	$(VERILATOR) --top-module tile_tb -Mdir $(OUT)/vl_bypass $(BYPASS_FILES) > $(OUT)/bypass_vl_build.log 2>&1 || \
	  { tail -n 30 $(OUT)/bypass_vl_build.log; exit 1; }
	cd $(REPO) && $(OUT)/vl_bypass/Vtile_tb +verilator+seed+$(SEED) $(BYPASS_ARGS) > $(OUT)/bypass_vl.log 2>&1; \
	  status=$$?; grep -v -e '^- ' -e "^tile_tb: [A-Z_]* = " $(OUT)/bypass_vl.log | tail -n 3; exit $$status
	grep -q "tile_tb: PASS" $(OUT)/bypass_vl.log

# each fault must really be in the copy, must make its bench fail, and must be reported as expected

faults: $(FAULTS:%=fault-%)

$(FAULTS:%=fault-%): fault-%: $(OUT)/bypass_out.hex $(OUT)/front_stim_8.hex
	rm -rf $(OUT)/fault_$* && mkdir -p $(OUT)/fault_$*
	@fault='$(subst ','"'"',$($*_FAULT))'; \
	  file=$$(echo "$$fault" | cut -d'|' -f1); bench=$$(echo "$$fault" | cut -d'|' -f2); \
	  message=$$(echo "$$fault" | cut -d'|' -f3); edit=$$(echo "$$fault" | cut -d'|' -f4-); \
	  cp $(RTL)/$$file $(OUT)/fault_$*/$$file; \
	  sed -i "$$edit" $(OUT)/fault_$*/$$file; \
	  if cmp -s $(RTL)/$$file $(OUT)/fault_$*/$$file; then echo "$*: fault not applied"; exit 1; fi; \
	  case $$bench in \
	    front) files="$(FRONT_FILES)"; \
	      args="--top front_tb +stimulus=$(OUT)/front_stim_8.hex +expected=$(OUT)/front_expect_8.hex";; \
	    bypass) files="$(BYPASS_FILES)"; args="--top tile_tb $(BYPASS_ARGS)";; \
	    *) files="$(REAL_FILES)"; args="--top tile_tb +frames=2 +stall=1";; \
	  esac; \
	  files=$$(echo "$$files" | sed "s#$(RTL)/$$file#$(OUT)/fault_$*/$$file#"); \
	  cd $(REPO) && if $(POPPY) $$files $$args > $(OUT)/fault_$*/run.log 2>&1; then \
	    echo "$*: seeded fault in $$file passed the $$bench bench"; exit 1; \
	  elif ! grep -q "$$message" $(OUT)/fault_$*/run.log; then \
	    echo "$*: seeded fault in $$file failed without \"$$message\""; exit 1; \
	  else \
	    grep -m 1 "$$message" $(OUT)/fault_$*/run.log; echo "$*: seeded fault in $$file caught"; \
	  fi

clean:
	rm -rf $(OUT)
