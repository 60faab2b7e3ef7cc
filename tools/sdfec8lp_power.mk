# Power of the low-power derivative against release 3.1: sign-off's per-instance power of a tile
# split by part and by unit (scripts/power_split.py), and the memory duties, operand toggles and
# register idle shares of the workload run on the RTL in Poppy with the probe bound into the top bench
# (scripts/power_probe.sv, its register groups written from a netlist by scripts/power_probe.py).
LP_POWER := $(LP_DIR)/power
LP_POWER_SEED ?= 1
LP_POWER_THREADS ?= 4

# release 3.1's tile as signed off, and the low-power tile's own sign-off run once it is made
LP_POWER_BEFORE_RUN ?= build/signoff/sdfec8_tile_eco2
LP_POWER_BEFORE_NETLIST ?= $(ECO2_DIR)/pnr/$(D8_TILE)/6_final.v
LP_POWER_AFTER_RUN ?= build/signoff/$(LP_TILE)
LP_POWER_AFTER_NETLIST ?= $(LP_TILE_PNR)/6_final.v

# the low-power RTL's register groups come from its routed tile, or from its synthesis before that
LP_POWER_LP_GROUPS_NETLIST ?= $(if $(wildcard $(LP_TILE_PNR)/6_final.v),$(LP_TILE_PNR)/6_final.v,$(LP_TILE_NETLIST))

lp_power_need = @for file in $(1); do test -f "$$file" || { echo "power: missing input '$$file'"; exit 1; }; done

.PHONY: sdfec8lp-power-split sdfec8lp-power-split-after sdfec8lp-power-compare sdfec8lp-duty \
  sdfec8lp-duty-released sdfec8lp-duty-lowpower sdfec8lp-power-fail sdfec8lp-power-fail-probe sdfec8lp-power-clean

# power by part and unit

define lp_power_split
$(call lp_power_need,$(2)/power/instances.tsv $(2)/report.json $(2)/activity/activity.tcl $(3))
mkdir -p $(LP_POWER)
python3 scripts/power_split.py --instances $(2)/power/instances.tsv --netlist $(3) --cell $(4) \
  --json $(LP_POWER)/split_$(1).json > $(LP_POWER)/split_$(1).txt
python3 scripts/power_split.py --summary $(LP_POWER)/split_$(1).json --rst --fold > $(LP_POWER)/split_$(1).rst
cat $(LP_POWER)/split_$(1).txt
endef

sdfec8lp-power-split:
	$(call lp_power_split,before,$(LP_POWER_BEFORE_RUN),$(LP_POWER_BEFORE_NETLIST),$(D8_TILE))

sdfec8lp-power-split-after:
	$(call lp_power_split,after,$(LP_POWER_AFTER_RUN),$(LP_POWER_AFTER_NETLIST),$(LP_TILE))

sdfec8lp-power-compare:
	$(call lp_power_need,$(LP_POWER)/split_before.json $(LP_POWER)/split_after.json)
	python3 scripts/power_split.py --before $(LP_POWER)/split_before.json --after $(LP_POWER)/split_after.json \
	  --fold | tee $(LP_POWER)/compare.txt
	python3 scripts/power_split.py --before $(LP_POWER)/split_before.json --after $(LP_POWER)/split_after.json \
	  --fold --rst > $(LP_POWER)/compare.rst

# duties and idle shares on the workload

LP_POWER_MODELS = $(addprefix tb/models/,fakeram_256x64.sv fakeregfile_128x64.sv ICGx1_ASAP7_75t_R.sv)

# a folder, the RTL files, the sources' folder, the netlist of the groups and its cell
define lp_power_duty
$(call lp_power_need,$(4))
mkdir -p $(1)
python3 scripts/power_probe.py groups --netlist $(4) --cell $(5) --output $(1)/power_groups.svh
poppy sim --timescale 1ns/1ps --seed $(LP_POWER_SEED) --threads $(LP_POWER_THREADS) --cache $(abspath $(1))/cache \
  +incdir+$(abspath $(1)) $(2) $(addprefix $(3)/,$(LP_POWER_MODELS)) $(3)/tb/sdfec_tb.sv scripts/power_probe.sv \
  --top sdfec_tb +test=workload +seed=$(LP_POWER_SEED) +period_ns=1.0 > $(1)/workload.log 2>&1 || true
grep -qx 'BENCH PASS' $(1)/workload.log && ! grep -q -e 'BENCH FAIL' -e 'rror' $(1)/workload.log \
  || { grep -m 3 -e 'BENCH FAIL' -e 'rror' $(1)/workload.log; echo "$(1)/workload.log: no pass"; exit 1; }
python3 scripts/power_probe.py summary --log $(1)/workload.log --json $(1)/duty.json \
  $(if $(wildcard $(6)),--split $(6)) > $(1)/summary.txt
python3 scripts/power_probe.py summary --log $(1)/workload.log --rst $(if $(wildcard $(6)),--split $(6)) \
  > $(1)/summary.rst
cat $(1)/summary.txt
endef

sdfec8lp-duty: sdfec8lp-duty-released sdfec8lp-duty-lowpower

sdfec8lp-duty-released: | $(ECO2_SRC)/.applied
	$(call lp_power_duty,$(LP_POWER)/duty_released,$(ECO2_RTL_FILES),$(ECO2_SRC),$(LP_POWER_BEFORE_NETLIST),$(D8_TILE),$(LP_POWER)/split_before.json)

sdfec8lp-duty-lowpower: | $(LP_SRC)/.derived
	$(call lp_power_duty,$(LP_POWER)/duty_lowpower,$(LP_RTL_FILES),$(LP_SRC),$(LP_POWER_LP_GROUPS_NETLIST),$(LP_TILE),$(LP_POWER)/split_after.json)

# Each bad input must make the split fail with its message: a truncated report, a line that is
# not a report line, an instance that the netlist does not hold, a missing file, and a report
# whose instances do not add up to its total.
LP_POWER_FAIL := $(LP_POWER)/fail
LP_POWER_TSV := $(LP_POWER_BEFORE_RUN)/power/instances.tsv
lp_power_fail_split = python3 scripts/power_split.py --netlist $(LP_POWER_BEFORE_NETLIST) --cell $(D8_TILE) \
  --report $(LP_POWER_BEFORE_RUN)/report.json --activity $(LP_POWER_BEFORE_RUN)/activity/activity.tcl

# a case, its input and the message the split must fail with
define lp_power_must_fail
if $(lp_power_fail_split) --instances $(2) > $(LP_POWER_FAIL)/$(1).log 2>&1; then \
  echo "power: the split passed on $(1)"; exit 1; fi
grep -q -e '$(3)' $(LP_POWER_FAIL)/$(1).log || { echo "power: $(1) failed without '$(3)'"; tail -3 $(LP_POWER_FAIL)/$(1).log; exit 1; }
echo "power: $(1): $$(tail -n 1 $(LP_POWER_FAIL)/$(1).log)"
endef

sdfec8lp-power-fail:
	$(call lp_power_need,$(LP_POWER_TSV) $(LP_POWER_BEFORE_NETLIST))
	mkdir -p $(LP_POWER_FAIL)
	head -c 4000000 $(LP_POWER_TSV) > $(LP_POWER_FAIL)/truncated.tsv
	sed '20000s/\t/ /g' $(LP_POWER_TSV) > $(LP_POWER_FAIL)/unparsed.tsv
	{ cat $(LP_POWER_TSV); printf 'u_front.stray_cell\tNAND2xp33_ASAP7_75t_R\t1e-06\t0.0\t1e-09\t1.001e-06\n'; } \
	  > $(LP_POWER_FAIL)/stranger.tsv
	awk -F '\t' -v OFS='\t' '$$1 == "u_delay.stages[0]$$_DFF_P_" { $$3 = $$3 + 0.001; $$6 = $$6 + 0.001 } 1' \
	  $(LP_POWER_TSV) > $(LP_POWER_FAIL)/total.tsv
	$(call lp_power_must_fail,truncated,$(LP_POWER_FAIL)/truncated.tsv,truncated.tsv:[0-9]*:)
	$(call lp_power_must_fail,unparsed,$(LP_POWER_FAIL)/unparsed.tsv,unparsed.tsv:20000: 1 fields)
	$(call lp_power_must_fail,stranger,$(LP_POWER_FAIL)/stranger.tsv,u_front.stray_cell (NAND2xp33_ASAP7_75t_R) is not in)
	$(call lp_power_must_fail,missing,$(LP_POWER_FAIL)/absent.tsv,no such file)
	$(call lp_power_must_fail,total,$(LP_POWER_FAIL)/total.tsv,add up to)

# the probe's report of a run cut short, or without its operand counts, must not make tables
sdfec8lp-power-fail: sdfec8lp-power-fail-probe

sdfec8lp-power-fail-probe:
	$(call lp_power_need,$(LP_POWER)/duty_released/workload.log)
	mkdir -p $(LP_POWER_FAIL)
	grep -v '^POWER RUN' $(LP_POWER)/duty_released/workload.log > $(LP_POWER_FAIL)/workload.log
	if python3 scripts/power_probe.py summary --log $(LP_POWER_FAIL)/workload.log > $(LP_POWER_FAIL)/probe.log 2>&1; then \
	  echo "power: the probe's summary passed on a run cut short"; exit 1; fi
	grep -q 'no complete probe report' $(LP_POWER_FAIL)/probe.log \
	  || { echo "power: the probe's summary failed for another reason"; cat $(LP_POWER_FAIL)/probe.log; exit 1; }
	echo "power: probe: $$(tail -n 1 $(LP_POWER_FAIL)/probe.log)"
	grep -v '^POWER OPERAND' $(LP_POWER)/duty_released/workload.log > $(LP_POWER_FAIL)/operands.log
	if python3 scripts/power_probe.py summary --log $(LP_POWER_FAIL)/operands.log \
	  > $(LP_POWER_FAIL)/operands_probe.log 2>&1; then \
	  echo "power: the probe's summary passed without operand counts"; exit 1; fi
	grep -q 'no operand counts' $(LP_POWER_FAIL)/operands_probe.log \
	  || { echo "power: the probe's summary failed for another reason"; cat $(LP_POWER_FAIL)/operands_probe.log; exit 1; }
	echo "power: operands: $$(tail -n 1 $(LP_POWER_FAIL)/operands_probe.log)"

sdfec8lp-power-clean:
	rm -rf $(LP_POWER)
