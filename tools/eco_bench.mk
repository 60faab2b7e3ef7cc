# Benches of the revised tile, from the patched copy. Names carry an eco1-bench prefix.
#
#   make eco1-bench            the top bench's saturate run and the tile_counters unit bench on
#                              the revised RTL; each must print BENCH PASS
#   make eco1-bench-released   the same benches on the released RTL, where each must fail with
#                              its named messages
#   make eco1-bench-poppy      both benches on the revised RTL in Poppy

ECO_BENCH_OUT ?= $(ECO_DIR)/bench
ECO_BENCH_JOBS ?= 8
ECO_BENCH_PERIOD_NS ?= 1.0
ECO_BENCH_SEED ?= 1

ECO_BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(ECO_BENCH_JOBS) -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0
ECO_BENCH_POPPY := poppy sim --timescale 1ns/1ps --seed $(ECO_BENCH_SEED)

ECO_BENCH_MODELS = $(addprefix $(ECO_SRC)/tb/models/,fakeram_256x64.sv fakeregfile_128x64.sv ICGx1_ASAP7_75t_R.sv)
ECO_BENCH_TOP_TB = $(ECO_SRC)/tb/sdfec_tb.sv
ECO_BENCH_UNIT_TB = $(ECO_SRC)/tb/unit/tile_counters_tb.sv

# the design under each bench: revised (patched copy) or released (rtl/)
eco_bench_rtl_revised = $(ECO_RTL_FILES)
eco_bench_rtl_released = $(RTL_FILES)
eco_bench_counters_revised = $(ECO_SRC)/rtl/tile_counters.sv
eco_bench_counters_released = rtl/tile_counters.sv

# the messages each bench must fail with on the released RTL (grep patterns)
ECO_BENCH_TOP_SAYS := BENCH FAIL saturate (tile 0 CW_FAILS saturated.*ffffffff expected
ECO_BENCH_UNIT_SAYS := ID reads 5dfc0001, 5dfc0101 expected|CW_FAILS reads 00000000, ffffffff expected|FRAME_FAILS reads 00000000, ffffffff expected|CORRECTIONS reads 00000000, ffffffff expected|BENCH FAIL [0-9]* mismatches

# a run passes when it printed BENCH PASS last, before the simulator's own closing lines
define eco_bench_verdict
grep -v -e '^- ' -e '^ *$$' -e '^FIGURE ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  || { grep -m 3 -e 'BENCH FAIL' -e 'ERROR' -e 'rror' $(1); echo "$(1): no pass"; exit 1; }
endef

.PHONY: eco1-bench eco1-bench-released eco1-bench-poppy eco1-bench-clean \
  eco1-bench-top-revised eco1-bench-unit-revised eco1-bench-top-released eco1-bench-unit-released

eco1-bench: eco1-bench-top-revised eco1-bench-unit-revised

eco1-bench-released: eco1-bench-top-released eco1-bench-unit-released

$(ECO_BENCH_OUT)/revised/top $(ECO_BENCH_OUT)/released/top: $(ECO_BENCH_OUT)/%/top: $(ECO_SRC)/.applied
	rm -rf $(@D)/top_obj && mkdir -p $(@D)
	$(ECO_BENCH_VERILATOR) --top-module sdfec_tb --Mdir $(abspath $(@D))/top_obj -o $(abspath $@) \
	  $(eco_bench_rtl_$*) $(ECO_BENCH_MODELS) $(ECO_BENCH_TOP_TB) > $(@D)/top_build.log 2>&1 \
	  || { grep -A3 '%Error' $(@D)/top_build.log; exit 1; }

$(ECO_BENCH_OUT)/revised/unit $(ECO_BENCH_OUT)/released/unit: $(ECO_BENCH_OUT)/%/unit: $(ECO_SRC)/.applied
	rm -rf $(@D)/unit_obj && mkdir -p $(@D)
	$(ECO_BENCH_VERILATOR) --top-module tile_counters_tb --Mdir $(abspath $(@D))/unit_obj -o $(abspath $@) \
	  $(eco_bench_counters_$*) $(ECO_BENCH_UNIT_TB) > $(@D)/unit_build.log 2>&1 \
	  || { grep -A3 '%Error' $(@D)/unit_build.log; exit 1; }

# runs start from the project's root, where the top bench reads the case files
eco1-bench-top-revised: $(ECO_BENCH_OUT)/revised/top
	$< +test=saturate +period_ns=$(ECO_BENCH_PERIOD_NS) > $(ECO_BENCH_OUT)/revised/saturate.log 2>&1 || true
	@$(call eco_bench_verdict,$(ECO_BENCH_OUT)/revised/saturate.log)
	@echo "verilator saturate on the revised RTL: BENCH PASS"

eco1-bench-unit-revised: $(ECO_BENCH_OUT)/revised/unit
	$< +seed=$(ECO_BENCH_SEED) > $(ECO_BENCH_OUT)/revised/unit.log 2>&1 || true
	@$(call eco_bench_verdict,$(ECO_BENCH_OUT)/revised/unit.log)
	@echo "verilator tile_counters_tb on the revised RTL: BENCH PASS"

eco1-bench-top-released: $(ECO_BENCH_OUT)/released/top
	$< +test=saturate +period_ns=$(ECO_BENCH_PERIOD_NS) > $(ECO_BENCH_OUT)/released/saturate.log 2>&1 || true
	@log=$(ECO_BENCH_OUT)/released/saturate.log; \
	if grep -q 'BENCH PASS' $$log; then echo "saturate passed on the released RTL"; exit 1; fi; \
	if grep -q -e '$(ECO_BENCH_TOP_SAYS)' $$log; then \
	  echo "released RTL, saturate: $$(grep -m 1 'BENCH FAIL' $$log)"; \
	else echo "released RTL, saturate: no failure with '$(ECO_BENCH_TOP_SAYS)'"; tail -n 3 $$log; exit 1; fi

# every named message must appear: the ID and each saturating counter
eco1-bench-unit-released: $(ECO_BENCH_OUT)/released/unit
	$< +seed=$(ECO_BENCH_SEED) > $(ECO_BENCH_OUT)/released/unit.log 2>&1 || true
	@log=$(ECO_BENCH_OUT)/released/unit.log; \
	if grep -q 'BENCH PASS' $$log; then echo "tile_counters_tb passed on the released RTL"; exit 1; fi; \
	echo '$(ECO_BENCH_UNIT_SAYS)' | tr '|' '\n' | while read -r says; do \
	  if line=$$(grep -m 1 -e "$$says" $$log); then echo "released RTL, tile_counters_tb: $$line"; \
	  else echo "released RTL, tile_counters_tb: no failure with '$$says'"; exit 1; fi; \
	done

eco1-bench-poppy: $(ECO_SRC)/.applied
	mkdir -p $(ECO_BENCH_OUT)/poppy
	$(ECO_BENCH_POPPY) --top tile_counters_tb $(eco_bench_counters_revised) $(ECO_BENCH_UNIT_TB) \
	  > $(ECO_BENCH_OUT)/poppy/unit.log 2>&1 || true
	@$(call eco_bench_verdict,$(ECO_BENCH_OUT)/poppy/unit.log)
	$(ECO_BENCH_POPPY) --top sdfec_tb --cache $(ECO_BENCH_OUT)/poppy/cache $(eco_bench_rtl_revised) \
	  $(ECO_BENCH_MODELS) $(ECO_BENCH_TOP_TB) +test=saturate +period_ns=$(ECO_BENCH_PERIOD_NS) \
	  > $(ECO_BENCH_OUT)/poppy/saturate.log 2>&1 || true
	@$(call eco_bench_verdict,$(ECO_BENCH_OUT)/poppy/saturate.log)
	@echo "poppy saturate and tile_counters_tb on the revised RTL: BENCH PASS"

eco1-bench-clean:
	rm -rf $(ECO_BENCH_OUT)
