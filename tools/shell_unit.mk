# unit benches of the shell units, the ring and the top's stream blocks

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OUT ?= $(REPO)/build/shell
SEED ?= 1
JOBS ?= 4

RTL := $(REPO)/rtl
TB := $(REPO)/tb/unit
MODELS := $(REPO)/tb/models

BENCHES := shell_skid_tb shell_sync_tb shell_regs_tb ring_chain_tb dist_framing_tb coll_merge_tb

shell_skid_tb_FILES := $(RTL)/stream_skid.sv $(TB)/shell_skid_tb.sv
shell_sync_tb_FILES := $(RTL)/sync_2ff.sv $(RTL)/sdfec_reset_sync.sv $(RTL)/clock_gate.sv \
  $(MODELS)/ICGx1_ASAP7_75t_R.sv $(TB)/shell_sync_tb.sv
shell_regs_tb_FILES := $(RTL)/tile_counters.sv $(RTL)/sdfec_top_regs.sv $(TB)/shell_regs_tb.sv
ring_chain_tb_FILES := $(RTL)/sync_2ff.sv $(RTL)/sdfec_reset_sync.sv $(RTL)/sdfec_ring_node.sv \
  $(RTL)/sdfec_ring_host.sv $(TB)/ring_stub_regs.sv $(TB)/ring_chain_tb.sv
dist_framing_tb_FILES := $(RTL)/sdfec_pkg.sv $(RTL)/sdfec_reset_sync.sv $(RTL)/stream_skid.sv \
  $(RTL)/sdfec_distributor.sv $(TB)/dist_framing_tb.sv
coll_merge_tb_FILES := $(RTL)/sdfec_reset_sync.sv $(RTL)/stream_skid.sv $(RTL)/sdfec_collector.sv \
  $(TB)/coll_merge_tb.sv

# one seeded fault for each bench: the file and a sed expression
shell_skid_tb_FAULT_FILE := stream_skid.sv
shell_skid_tb_FAULT := s/in_ready <= ~skid_valid_next;/in_ready <= 1'b1;/
shell_sync_tb_FAULT_FILE := sdfec_reset_sync.sv
shell_sync_tb_FAULT := s/stages <= {stages\[0\], 1'b0};/stages <= 2'b00;/
shell_regs_tb_FAULT_FILE := tile_counters.sv
shell_regs_tb_FAULT := s/end else if (ev_frame) begin/end else if (ev_frame \&\& !write) begin/
ring_chain_tb_FAULT_FILE := sdfec_ring_node.sv
ring_chain_tb_FAULT := s/end else if (index != 3'd0) begin/end else begin/
dist_framing_tb_FAULT_FILE := sdfec_distributor.sv
dist_framing_tb_FAULT := s/(beat_last ^ at_end)/(beat_last \& ~at_end)/
coll_merge_tb_FAULT_FILE := sdfec_collector.sv
coll_merge_tb_FAULT := s/assign side = frames\[LEVEL_BITS-1\];/assign side = frames[0];/

# Verilator's own lint on the RTL, per unit
LINT_UNITS := sync_2ff sdfec_reset_sync stream_skid tile_counters sdfec_top_regs \
  sdfec_ring_node sdfec_ring_host sdfec_distributor sdfec_collector clock_gate
LINT_FILES := $(RTL)/sdfec_pkg.sv $(RTL)/sync_2ff.sv $(RTL)/sdfec_reset_sync.sv \
  $(RTL)/stream_skid.sv $(RTL)/tile_counters.sv $(RTL)/sdfec_top_regs.sv \
  $(RTL)/sdfec_ring_node.sv $(RTL)/sdfec_ring_host.sv $(RTL)/sdfec_distributor.sv \
  $(RTL)/sdfec_collector.sv $(RTL)/clock_gate.sv $(MODELS)/ICGx1_ASAP7_75t_R.sv

POPPY := poppy sim --timescale 1ns/1ps --seed $(SEED)
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-ZERODLY -j $(JOBS)

.PHONY: all lint poppy verilator faults clean $(BENCHES:%=poppy-%) $(BENCHES:%=verilator-%) \
  $(BENCHES:%=fault-%) $(LINT_UNITS:%=lint-%) lint-sdfec

all: lint poppy verilator

poppy: $(BENCHES:%=poppy-%)
verilator: $(BENCHES:%=verilator-%)
lint: $(LINT_UNITS:%=lint-%) lint-sdfec
faults: $(BENCHES:%=fault-%)

$(OUT):
	mkdir -p $@

$(LINT_UNITS:%=lint-%): lint-%: | $(OUT)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $* $(LINT_FILES)
	cd $(OUT) && $(POPPY) --lint-only --verilator-lints -W all $(LINT_FILES) --top $*

# the top against the tile in the tree, which must exist
lint-sdfec: | $(OUT)
	verilator --lint-only -Wno-TICKCOUNT --top-module sdfec $(wildcard $(RTL)/*.sv) $(wildcard $(MODELS)/*.sv)
	cd $(OUT) && $(POPPY) --lint-only --verilator-lints $(wildcard $(RTL)/*.sv) $(wildcard $(MODELS)/*.sv) --top sdfec

$(BENCHES:%=poppy-%): poppy-%: | $(OUT)
	cd $(OUT) && $(POPPY) $($*_FILES) --top $* > $*.poppy.log 2>&1; \
	  status=$$?; tail -n 5 $*.poppy.log; exit $$status
	grep -q "$*: PASS" $(OUT)/$*.poppy.log

$(BENCHES:%=verilator-%): verilator-%: | $(OUT)
	$(VERILATOR) --top-module $* -Mdir $(OUT)/vl_$* $($*_FILES) > $(OUT)/$*.vl_build.log 2>&1 || \
	  { tail -n 30 $(OUT)/$*.vl_build.log; exit 1; }
	$(OUT)/vl_$*/V$* +verilator+seed+$(SEED) > $(OUT)/$*.vl.log 2>&1; \
	  status=$$?; grep -v '^- ' $(OUT)/$*.vl.log | tail -n 5; exit $$status
	grep -q "$*: PASS" $(OUT)/$*.vl.log

# the fault must make the bench fail, and must really be in the copy
$(BENCHES:%=fault-%): fault-%: | $(OUT)
	rm -rf $(OUT)/fault_$* && mkdir -p $(OUT)/fault_$*
	$(file >$(OUT)/fault_$*.sed,$($*_FAULT))
	sed -f $(OUT)/fault_$*.sed $(RTL)/$($*_FAULT_FILE) > $(OUT)/fault_$*/$($*_FAULT_FILE)
	! cmp -s $(RTL)/$($*_FAULT_FILE) $(OUT)/fault_$*/$($*_FAULT_FILE)
	cd $(OUT)/fault_$* && if $(POPPY) $(subst $(RTL)/$($*_FAULT_FILE),$(OUT)/fault_$*/$($*_FAULT_FILE),$($*_FILES)) \
	    --top $* > run.log 2>&1; then \
	  echo "$*: seeded fault in $($*_FAULT_FILE) passed the bench"; exit 1; \
	else \
	  grep -m 2 -E "ERROR|FATAL" run.log; echo "$*: seeded fault in $($*_FAULT_FILE) caught"; \
	fi

clean:
	rm -rf $(OUT)
