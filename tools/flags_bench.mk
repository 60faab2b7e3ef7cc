# The reset-flag bench (tb/sdfec_flags_tb.sv) on the top RTL of each build, in Poppy and in
# Verilator, and the two faults in tests/faults/ that must fail it. Names carry a flags prefix.
#
#   make flags-bench          every build, both runs, both simulators
#   make flags-bench-fail     each fault on each build, in Verilator: it must fail on its own check
#   make flags-bench-ci       both, with the Verilator builds side by side

FLAGS_OUT := build/flags
FLAGS_RUNS := out_last ring_out_first
FLAGS_BUILDS := sdfec sdfec_1100 sdfec8 sdfec8lp

# sources, their mark and the clock period of each build: the four-pattern block at tile
# register revision 1 (releases 1.2 and 2.0), the eight-pattern derivative at revision 2 and
# the low-power derivative
FLAGS_BUILD_sdfec := build/eco/src .applied 1.0
FLAGS_BUILD_sdfec_1100 := build/eco/src .applied 0.909
FLAGS_BUILD_sdfec8 := build/eco2/src .applied 1.0
FLAGS_BUILD_sdfec8lp := build/sdfec8lp/src .derived 1.0
flags_src = $(word 1,$(FLAGS_BUILD_$(1)))
flags_mark = $(word 1,$(FLAGS_BUILD_$(1)))/$(word 2,$(FLAGS_BUILD_$(1)))
flags_period = $(word 3,$(FLAGS_BUILD_$(1)))

FLAGS_MODELS := fakeram_256x64.sv fakeregfile_128x64.sv ICGx1_ASAP7_75t_R.sv
flags_files = $(1)/$(RTL_PACKAGE) $(filter-out $(1)/$(RTL_PACKAGE),$(addprefix $(1)/,$(RTL_FILES))) \
  $(addprefix $(1)/tb/models/,$(FLAGS_MODELS)) $(1)/tb/sdfec_flags_tb.sv

FLAGS_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module sdfec_flags_tb
FLAGS_POPPY = poppy sim --top sdfec_flags_tb --timescale 1ns/1ps --seed 1 --cache $(abspath $(FLAGS_OUT))/poppy/cache

# a run passes when the simulator exits 0 and the bench ends with BENCH PASS
define flags_verdict
grep -qx 'exit status 0' $(1) && grep -v -e '^- ' -e '^ *$$' -e '^exit status ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  || { grep -m 1 -e 'BENCH FAIL' -e 'rror' $(1); echo "$(1): no pass"; exit 1; }
endef

# faults: the patch and the check that must catch it
FLAGS_FAULTS := out_last_ungated ring_out_first_ungated
flags_out_last_ungated_RUN := out_last
flags_out_last_ungated_SAYS := BENCH FAIL out_last .*: out_last 1 while out_valid is 0
flags_ring_out_first_ungated_RUN := ring_out_first
flags_ring_out_first_ungated_SAYS := BENCH FAIL ring_out_first .*: ring_out_first 1 while ring_out_valid is 0

.PHONY: flags-bench flags-bench-fail flags-bench-ci flags-bench-clean

define flags_build_rules
.PHONY: flags-bench-$(1) $(FLAGS_RUNS:%=flags-bench-$(1)-verilator-%) $(FLAGS_RUNS:%=flags-bench-$(1)-poppy-%)

flags-bench-$(1): $(FLAGS_RUNS:%=flags-bench-$(1)-verilator-%) $(FLAGS_RUNS:%=flags-bench-$(1)-poppy-%)

$(FLAGS_OUT)/$(1)/verilator/top: $(call flags_mark,$(1)) tb/sdfec_flags_tb.sv
	rm -rf $$(@D) && mkdir -p $$(@D)
	$(FLAGS_VERILATOR) --Mdir $$(abspath $$(@D))/obj -o $$(abspath $$@) $$(call flags_files,$(call flags_src,$(1))) \
	  > $$(@D)/build.log 2>&1 || { grep -A3 '%Error' $$(@D)/build.log; exit 1; }

$(FLAGS_RUNS:%=flags-bench-$(1)-verilator-%): flags-bench-$(1)-verilator-%: $(FLAGS_OUT)/$(1)/verilator/top
	{ $$< +test=$$* +period_ns=$(call flags_period,$(1)); echo "exit status $$$$?"; } > $(FLAGS_OUT)/$(1)/verilator/$$*.log 2>&1
	@$$(call flags_verdict,$(FLAGS_OUT)/$(1)/verilator/$$*.log)
	@echo "verilator $$* on $(1): BENCH PASS"

$(FLAGS_RUNS:%=flags-bench-$(1)-poppy-%): flags-bench-$(1)-poppy-%: $(call flags_mark,$(1)) tb/sdfec_flags_tb.sv
	mkdir -p $(FLAGS_OUT)/$(1)/poppy
	{ $$(FLAGS_POPPY) $$(call flags_files,$(call flags_src,$(1))) +test=$$* +period_ns=$(call flags_period,$(1)); \
	  echo "exit status $$$$?"; } > $(FLAGS_OUT)/$(1)/poppy/$$*.log 2>&1
	@$$(call flags_verdict,$(FLAGS_OUT)/$(1)/poppy/$$*.log)
	@echo "poppy $$* on $(1): BENCH PASS"
endef

# a fault on a build: its sources copied, the patch applied, and the run must fail with its message
define flags_fault_rules
.PHONY: flags-bench-fail-$(1)-$(2)

$(FLAGS_OUT)/faults/$(2)/$(1)/top: $(call flags_mark,$(1)) tb/sdfec_flags_tb.sv tests/faults/$(2).patch
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp -r $(call flags_src,$(1))/rtl $(call flags_src,$(1))/tb $$(@D)/
	patch -p1 -s --no-backup-if-mismatch -d $$(@D) < tests/faults/$(2).patch
	$(FLAGS_VERILATOR) --Mdir $$(abspath $$(@D))/obj -o $$(abspath $$@) $$(call flags_files,$$(@D)) \
	  > $$(@D)/build.log 2>&1 || { grep -A3 '%Error' $$(@D)/build.log; exit 1; }

flags-bench-fail-$(1)-$(2): $(FLAGS_OUT)/faults/$(2)/$(1)/top
	{ $$< +test=$$(flags_$(2)_RUN) +period_ns=$(call flags_period,$(1)); echo "exit status $$$$?"; } \
	  > $$(<D)/run.log 2>&1
	@if grep -qx 'exit status 0' $$(<D)/run.log; then echo "$(2) on $(1): the bench passed"; exit 1; fi
	@line=$$$$(grep -m 1 -e '$$(flags_$(2)_SAYS)' $$(<D)/run.log) \
	  || { echo "$(2) on $(1): no failure with '$$(flags_$(2)_SAYS)'"; exit 1; }; \
	  echo "$(2) on $(1) failed as it should: $$$$line"
endef

$(foreach build,$(FLAGS_BUILDS),$(eval $(call flags_build_rules,$(build))))
$(foreach build,$(FLAGS_BUILDS),$(foreach fault,$(FLAGS_FAULTS),$(eval $(call flags_fault_rules,$(build),$(fault)))))

flags-bench: $(FLAGS_BUILDS:%=flags-bench-%)

flags-bench-fail: $(foreach build,$(FLAGS_BUILDS),$(FLAGS_FAULTS:%=flags-bench-fail-$(build)-%))

flags-bench-ci:
	$(MAKE) --no-print-directory eco1-sources eco2-sources sdfec8lp-sources
	$(MAKE) --no-print-directory -k -j 4 flags-bench flags-bench-fail

flags-bench-clean:
	rm -rf $(FLAGS_OUT)
