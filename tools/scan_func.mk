# top bench on the routed netlists, scan inputs random in func mode; the cell
# models, checks_need and checks_must_fail come from checks.mk

SCAN_FUNC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_FUNC_OUT ?= $(SCAN_FUNC_ROOT)/build/scan_func
SCAN_FUNC_SEED ?= 1
SCAN_FUNC_THREADS ?= 4

# release 1.1 unless the cells, layouts and bench are named
SCAN_FUNC_TOP ?= sdfec
SCAN_FUNC_TILE ?= sdfec_tile
SCAN_FUNC_PNR ?= $(SCAN_FUNC_ROOT)/build/pnr
SCAN_FUNC_TOP_NETLIST ?= $(SCAN_FUNC_PNR)/$(SCAN_FUNC_TOP)/6_final.v
SCAN_FUNC_TILE_NETLIST ?= $(SCAN_FUNC_PNR)/$(SCAN_FUNC_TILE)/6_final.v
SCAN_FUNC_BENCH ?= $(SCAN_FUNC_ROOT)/tb
SCAN_FUNC_RUNS ?= workload random backpressure framing ring ring_reset core_reset reset_min

# the bench reads the package of the sources beside it
SCAN_FUNC_BENCH_FILES = $(SCAN_FUNC_BENCH)/../rtl/sdfec_pkg.sv $(SCAN_FUNC_BENCH)/models/fakeram_256x64.sv \
  $(SCAN_FUNC_BENCH)/models/fakeregfile_128x64.sv $(SCAN_FUNC_BENCH)/sdfec_tb.sv

scan_func_sim = poppy sim --timescale 1ns/1ps --seed $(SCAN_FUNC_SEED) --threads $(SCAN_FUNC_THREADS) \
  --cache $(SCAN_FUNC_OUT)/cache -nospecify +define+SCAN_IN_RANDOM $(CHECKS_CELL_MODELS) \
  $(abspath $(1) $(2) $(SCAN_FUNC_BENCH_FILES)) --top sdfec_tb +test=$(3) +seed=$(SCAN_FUNC_SEED) +period_ns=1.0

# the bench's last line is BENCH PASS, followed only by the count of scan values
define scan_func_verdict
grep -q '^scan_in: [1-9][0-9]* random values' $(1) || { echo "$(1): the scan inputs were not driven"; exit 1; }; \
grep -v -e '^- ' -e '^ *$$' -e '^FIGURE ' -e '^scan_in: ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  || { grep -m 1 -e 'BENCH FAIL' -e 'rror' $(1); echo "$(1): no pass"; exit 1; }
endef

.PHONY: scan-func scan-func-inputs scan-func-fail scan-func-1100 scan-func-1100-fail \
  scan-func-sdfec8 scan-func-sdfec8-fail $(SCAN_FUNC_RUNS:%=scan-func-run-%)

scan-func: $(SCAN_FUNC_RUNS:%=scan-func-run-%)

# the bench must drive the named top, which holds eight tiles, and both
# levels must have their chains stitched
scan-func-inputs: $(CHECKS_CELL_MODELS)
	$(call checks_need,$(SCAN_FUNC_TOP_NETLIST) $(SCAN_FUNC_TILE_NETLIST) $(SCAN_FUNC_BENCH_FILES))
	@grep -q '^module $(SCAN_FUNC_TOP) ' $(SCAN_FUNC_TOP_NETLIST) \
	  || { echo "scan-func: $(SCAN_FUNC_TOP_NETLIST) has no module $(SCAN_FUNC_TOP)"; exit 1; }
	@grep -q '^module $(SCAN_FUNC_TILE) ' $(SCAN_FUNC_TILE_NETLIST) \
	  || { echo "scan-func: $(SCAN_FUNC_TILE_NETLIST) has no module $(SCAN_FUNC_TILE)"; exit 1; }
	@test "$$(grep -c '^ $(SCAN_FUNC_TILE) ' $(SCAN_FUNC_TOP_NETLIST))" -eq 8 \
	  || { echo "scan-func: $(SCAN_FUNC_TOP_NETLIST) does not hold eight $(SCAN_FUNC_TILE)"; exit 1; }
	@grep -q '^ *$(SCAN_FUNC_TOP) dut (' $(SCAN_FUNC_BENCH)/sdfec_tb.sv \
	  || { echo "scan-func: $(SCAN_FUNC_BENCH)/sdfec_tb.sv does not drive $(SCAN_FUNC_TOP)"; exit 1; }
	@for netlist in $(SCAN_FUNC_TOP_NETLIST) $(SCAN_FUNC_TILE_NETLIST); do \
	  grep -q '^ SDF[HL]x' $$netlist || { echo "scan-func: $$netlist has no scan flip-flops"; exit 1; }; \
	done
	mkdir -p $(SCAN_FUNC_OUT)

$(SCAN_FUNC_RUNS:%=scan-func-run-%): scan-func-run-%: scan-func-inputs
	cd $(SCAN_FUNC_ROOT) && $(call scan_func_sim,$(SCAN_FUNC_TOP_NETLIST),$(SCAN_FUNC_TILE_NETLIST),$*) \
	  > $(SCAN_FUNC_OUT)/$*.log 2>&1 || { grep -m 1 -e 'BENCH FAIL' -e 'rror' $(SCAN_FUNC_OUT)/$*.log; \
	  echo "$(SCAN_FUNC_OUT)/$*.log: no pass"; exit 1; }
	@$(call scan_func_verdict,$(SCAN_FUNC_OUT)/$*.log)
	@echo "scan-func $*: $$(grep '^$*: [0-9]* frames checked' $(SCAN_FUNC_OUT)/$*.log), $$(grep '^scan_in: ' $(SCAN_FUNC_OUT)/$*.log | cut -c 10-)"

# A copy of one level's netlist where a flip-flop on the output path takes its
# scan enable from scan_in[0], so that it captures its chain neighbour whenever
# that input is high. The workload must fail at an output word.
SCAN_FUNC_TOP_FLOP ?= u_collector.g_node[1].u_skid.out_data[0]
SCAN_FUNC_TILE_FLOP ?= u_out_skid.out_data[0]

scan_func_tie = FLOP='$(2)' awk 'index($$0, " \\" ENVIRON["FLOP"] "$$") && /^ SDF[HL]x/ { inside = 1 } \
  inside && sub(/\.SE\([^()]*\)/, ".SE(scan_in[0])") { inside = 0; tied++ } \
  { print } END { exit tied != 1 }' $(1) > $(3) || { echo "scan-func: no scan flip-flop $(2) in $(1)"; exit 1; }

scan_func_top_fault = $(call scan_func_sim,$(SCAN_FUNC_OUT)/fault/top.v,$(SCAN_FUNC_TILE_NETLIST),workload)
scan_func_tile_fault = $(call scan_func_sim,$(SCAN_FUNC_TOP_NETLIST),$(SCAN_FUNC_OUT)/fault/tile.v,workload)
SCAN_FUNC_FAULT_SAYS := BENCH FAIL workload .* word [0-9]* is

scan-func-fail: scan-func-inputs
	rm -rf $(SCAN_FUNC_OUT)/fault && mkdir -p $(SCAN_FUNC_OUT)/fault
	$(call scan_func_tie,$(SCAN_FUNC_TOP_NETLIST),$(SCAN_FUNC_TOP_FLOP),$(SCAN_FUNC_OUT)/fault/top.v)
	$(call scan_func_tie,$(SCAN_FUNC_TILE_NETLIST),$(SCAN_FUNC_TILE_FLOP),$(SCAN_FUNC_OUT)/fault/tile.v)
	cd $(SCAN_FUNC_ROOT) && $(call checks_must_fail,$(scan_func_top_fault),$(SCAN_FUNC_OUT)/fault/top.log,scan-func,$(SCAN_FUNC_FAULT_SAYS),a top netlist with the scan enable of $(SCAN_FUNC_TOP_FLOP) on scan_in[0])
	cd $(SCAN_FUNC_ROOT) && $(call checks_must_fail,$(scan_func_tile_fault),$(SCAN_FUNC_OUT)/fault/tile.log,scan-func,$(SCAN_FUNC_FAULT_SAYS),a tile netlist with the scan enable of $(SCAN_FUNC_TILE_FLOP) on scan_in[0])
	@grep -h -m 1 'BENCH FAIL' $(SCAN_FUNC_OUT)/fault/top.log $(SCAN_FUNC_OUT)/fault/tile.log

# release 2.0 and the derivative, each on its own layouts and revision-1 bench
SCAN_FUNC_1100 = SCAN_FUNC_PNR=$(SCAN_FUNC_ROOT)/$(GRADE_PNR) SCAN_FUNC_BENCH=$(SCAN_FUNC_ROOT)/$(ECO_SRC)/tb \
  SCAN_FUNC_OUT=$(SCAN_FUNC_OUT)/g1100 SCAN_FUNC_RUNS="$(SCAN_FUNC_RUNS) saturate"
SCAN_FUNC_SDFEC8 = SCAN_FUNC_TOP=$(D8) SCAN_FUNC_TILE=$(D8_TILE) SCAN_FUNC_PNR=$(SCAN_FUNC_ROOT)/$(D8_PNR) \
  SCAN_FUNC_BENCH=$(SCAN_FUNC_ROOT)/$(D8_SRC)/tb SCAN_FUNC_OUT=$(SCAN_FUNC_OUT)/$(D8) \
  SCAN_FUNC_RUNS="$(SCAN_FUNC_RUNS) saturate third_position"

scan-func-1100:
	$(MAKE) --no-print-directory eco1-sources
	$(MAKE) --no-print-directory scan-func $(SCAN_FUNC_1100)

scan-func-1100-fail:
	$(MAKE) --no-print-directory eco1-sources
	$(MAKE) --no-print-directory scan-func-fail $(SCAN_FUNC_1100)

scan-func-sdfec8:
	$(MAKE) --no-print-directory sdfec8-sources
	$(MAKE) --no-print-directory scan-func $(SCAN_FUNC_SDFEC8)

scan-func-sdfec8-fail:
	$(MAKE) --no-print-directory sdfec8-sources
	$(MAKE) --no-print-directory scan-func-fail $(SCAN_FUNC_SDFEC8)
