# The bench and the four-state run on the low-power RTL with its assertions, in Poppy and in
# Verilator, and the faults that must trip them. Names carry an sdfec8lp prefix.

LP_VERIFY := $(LP_DIR)/verify
LP_VERIFY_SEED ?= 1

LP_VERIFY_RUNS := workload random frame_flag core_reset ring_reset reset_min busy_tiles backpressure framing \
  ring reset_short saturate third_position

LP_VERIFY_MODELS = $(addprefix $(LP_SRC)/tb/models/,fakeram_256x64.sv fakeregfile_128x64.sv ICGx1_ASAP7_75t_R.sv)
LP_VERIFY_TB = $(LP_SRC)/tb/sdfec_tb.sv

# the project's own builds, with the probes that aim frame_flag's reads
LP_VERIFY_PROBES := +define+FLAG_PROBES

LP_VERIFY_POPPY = poppy sim --top sdfec_tb --timescale 1ns/1ps --seed $(LP_VERIFY_SEED) --threads 4 --build-threads 4 \
  --cache $(abspath $(LP_VERIFY))/poppy/cache $(LP_VERIFY_PROBES)
LP_VERIFY_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 $(LP_VERIFY_PROBES) --top-module sdfec_tb

lp_verify_args = +test=$(1) +seed=$(LP_VERIFY_SEED) +period_ns=1.0

# A fault trips an assertion in most cycles, which would write some 100 MB of log, so the
# first three reports of each message are kept and the rest only counted.
LP_VERIFY_TRIM := awk '/^ERROR|%Error/ { errors++; key = $$0; gsub(/[0-9]+/, "", key); \
  if (shown[key]++ >= 3) { skip = 1; next } } skip && /^ +Time:/ { skip = 0; next } { skip = 0; print } \
  END { if (errors > 0) print errors " error reports" }'

# a run passes when the simulator exits 0 with no error report and the bench ends with BENCH PASS
define lp_verify_verdict
grep -qx 'exit status 0' $(1) && ! grep -q -e '^ERROR' -e '%Error' $(1) \
  && grep -v -e '^- ' -e '^ *$$' -e '^FIGURE ' -e '^exit status ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  || { grep -m 3 -e 'BENCH FAIL' -e '^ERROR' -e '%Error' $(1); echo "$(1): no pass"; exit 1; }
endef

# A fault run must fail with every named message, one grep pattern a field of the list, while
# the bench's own checks of the outputs still pass.
define lp_verify_must_fail
grep -qx 'BENCH PASS' $(1) || { grep -m 3 'BENCH FAIL' $(1); echo "$(2): the bench failed too, so its failure is not the assertions'"; exit 1; }; \
if grep -qx 'exit status 0' $(1) && ! grep -q -e '^ERROR' -e '%Error' $(1); then echo "$(2) passed"; exit 1; fi; \
printf '%s\n' '$(3)' | tr '|' '\n' | while read -r says; do \
  if line=$$(grep -m 1 -e "$$says" $(1)); then echo "$(2) failed as it should: $$line"; \
  else echo "$(2): no failure with '$$says'"; exit 1; fi; \
done
endef

.PHONY: sdfec8lp-verify sdfec8lp-verify-ci sdfec8lp-bench-poppy sdfec8lp-bench-verilator sdfec8lp-bank-checks-fail \
  sdfec8lp-four-state sdfec8lp-four-state-fail sdfec8lp-verify-clean \
  $(LP_VERIFY_RUNS:%=sdfec8lp-bench-poppy-%) $(LP_VERIFY_RUNS:%=sdfec8lp-bench-verilator-%)

sdfec8lp-verify: sdfec8lp-bench-poppy sdfec8lp-bench-verilator sdfec8lp-bank-checks-fail sdfec8lp-four-state \
  sdfec8lp-four-state-fail

# the sources once, then both Verilator builds side by side, then the runs
sdfec8lp-verify-ci:
	$(MAKE) --no-print-directory sdfec8lp-sources
	$(MAKE) --no-print-directory -j 2 $(LP_VERIFY)/verilator/top $(LP_VERIFY)/faults/wide_read/top
	$(MAKE) --no-print-directory -k -j 4 sdfec8lp-verify

# bench runs

sdfec8lp-bench-poppy: $(LP_VERIFY_RUNS:%=sdfec8lp-bench-poppy-%)

sdfec8lp-bench-verilator: $(LP_VERIFY_RUNS:%=sdfec8lp-bench-verilator-%)

# runs start from the project's root, where the bench reads the case files
$(LP_VERIFY_RUNS:%=sdfec8lp-bench-poppy-%): sdfec8lp-bench-poppy-%: $(LP_SRC)/.derived
	mkdir -p $(LP_VERIFY)/poppy
	{ $(LP_VERIFY_POPPY) $(LP_RTL_FILES) $(LP_VERIFY_MODELS) $(LP_VERIFY_TB) $(call lp_verify_args,$*); \
	  echo "exit status $$?"; } 2>&1 | $(LP_VERIFY_TRIM) > $(LP_VERIFY)/poppy/$*.log
	@$(call lp_verify_verdict,$(LP_VERIFY)/poppy/$*.log)
	@echo "poppy $* on the low-power RTL with the bank map's checks: BENCH PASS"

$(LP_VERIFY)/verilator/top: $(LP_SRC)/.derived
	rm -rf $(@D)/obj && mkdir -p $(@D)
	$(LP_VERIFY_VERILATOR) --Mdir $(abspath $(@D))/obj -o $(abspath $@) $(LP_RTL_FILES) $(LP_VERIFY_MODELS) $(LP_VERIFY_TB) \
	  > $(@D)/build.log 2>&1 || { grep -A3 '%Error' $(@D)/build.log; exit 1; }

$(LP_VERIFY_RUNS:%=sdfec8lp-bench-verilator-%): sdfec8lp-bench-verilator-%: $(LP_VERIFY)/verilator/top
	{ $< $(call lp_verify_args,$*); echo "exit status $$?"; } 2>&1 | $(LP_VERIFY_TRIM) > $(LP_VERIFY)/verilator/$*.log
	@$(call lp_verify_verdict,$(LP_VERIFY)/verilator/$*.log)
	@echo "verilator $* on the low-power RTL with the bank map's checks: BENCH PASS"

# Faults in copies of the low-power RTL, each of which must trip the bank map's assertions in
# the workload while every output word still matches: a file of the copy, a sed expression, what
# the copy is and the messages. The widened read enable also reads the other memory of the bank,
# whose word the rotation then leaves unused.
LP_VERIFY_FAULTS := wide_read half_one_read
lp_fault_wide_read_FILE := rtl/tile_bank_map.sv
lp_fault_wide_read_SED := s/ *&& access_address\[b\]\[7\] == 1'(half);/;/
lp_fault_wide_read_WHAT := a copy whose extrinsic read enables take both memories of a bank
lp_fault_wide_read_SAYS := u_ext\[[0-7]\] read enable 1, the address map gives 0 (half-iteration 2, row 0, word 0)|u_ext\[[0-7]\] read in 3346 cycles of a frame, 1[57][59][24] expected
lp_fault_half_one_read_FILE := rtl/tile_ctrl.sv
lp_fault_half_one_read_SED := s/assign extrinsic_read = (reading && use_extrinsic) ||/assign extrinsic_read = reading ||/
lp_fault_half_one_read_WHAT := a copy that reads the extrinsic memories in half-iteration 1
lp_fault_half_one_read_SAYS := extrinsic memories read in half-iteration 1 (read enables 00000001, row 0, word 0)|u_ext\[0\] read enable 1, the address map gives 0 (half-iteration 1, row 0, word 0)|u_ext\[0\] read in 1912 cycles of a frame, 1792 expected

sdfec8lp-bank-checks-fail: $(LP_VERIFY_FAULTS:%=sdfec8lp-bank-checks-fail-%) sdfec8lp-bank-checks-fail-verilator

$(LP_VERIFY_FAULTS:%=$(LP_VERIFY)/faults/%/.made): $(LP_VERIFY)/faults/%/.made: $(LP_SRC)/.derived
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(@D)/
	sed -e "$(lp_fault_$*_SED)" $(LP_SRC)/$(lp_fault_$*_FILE) > $(@D)/$(lp_fault_$*_FILE)
	! cmp -s $(LP_SRC)/$(lp_fault_$*_FILE) $(@D)/$(lp_fault_$*_FILE) \
	  || { echo "fault $*: the expression changed nothing in $(lp_fault_$*_FILE)"; exit 1; }
	touch $@

.PHONY: $(LP_VERIFY_FAULTS:%=sdfec8lp-bank-checks-fail-%) sdfec8lp-bank-checks-fail-verilator

$(LP_VERIFY_FAULTS:%=sdfec8lp-bank-checks-fail-%): sdfec8lp-bank-checks-fail-%: $(LP_VERIFY)/faults/%/.made
	{ $(LP_VERIFY_POPPY) $(subst $(LP_SRC)/rtl/,$(LP_VERIFY)/faults/$*/rtl/,$(LP_RTL_FILES)) $(LP_VERIFY_MODELS) \
	  $(LP_VERIFY_TB) $(call lp_verify_args,workload); echo "exit status $$?"; } 2>&1 \
	  | $(LP_VERIFY_TRIM) > $(LP_VERIFY)/faults/$*/poppy.log
	@$(call lp_verify_must_fail,$(LP_VERIFY)/faults/$*/poppy.log,poppy workload on $(lp_fault_$*_WHAT),$(lp_fault_$*_SAYS))

# Verilator stops at the first error unless its limit is raised, which lets the outputs be judged
$(LP_VERIFY)/faults/wide_read/top: $(LP_VERIFY)/faults/wide_read/.made
	rm -rf $(@D)/obj
	$(LP_VERIFY_VERILATOR) --Mdir $(abspath $(@D))/obj -o $(abspath $@) \
	  $(subst $(LP_SRC)/rtl/,$(@D)/rtl/,$(LP_RTL_FILES)) $(LP_VERIFY_MODELS) $(LP_VERIFY_TB) \
	  > $(@D)/build.log 2>&1 || { grep -A3 '%Error' $(@D)/build.log; exit 1; }

sdfec8lp-bank-checks-fail-verilator: $(LP_VERIFY)/faults/wide_read/top
	{ $< $(call lp_verify_args,workload) +verilator+error+limit+1000000000; echo "exit status $$?"; } 2>&1 \
	  | $(LP_VERIFY_TRIM) > $(LP_VERIFY)/faults/wide_read/verilator.log
	@$(call lp_verify_must_fail,$(LP_VERIFY)/faults/wide_read/verilator.log,verilator workload on $(lp_fault_wide_read_WHAT),$(lp_fault_wide_read_SAYS))

# four-state runs, through the project's four-state rule

lp_verify_four_state = $(MAKE) --no-print-directory four-state CHECKS_SOURCES=$(abspath $(1)) CHECKS_OUT=$(abspath $(2))
LP_VERIFY_REPORTS := -e '^ERROR' -e '%Error' -e '[Aa]ssert'

sdfec8lp-four-state: $(LP_SRC)/.derived
	status=0; $(call lp_verify_four_state,$(LP_SRC),$(LP_VERIFY)/checks) || status=1; \
	if grep -m 5 $(LP_VERIFY_REPORTS) $(LP_VERIFY)/checks/four_state/run.log; then status=1; fi; \
	test $$status -eq 0 || { echo "sdfec8lp-four-state: the four-state run of the low-power RTL failed"; exit 1; }
	@echo "sdfec8lp-four-state: PASS with no error or assertion report"

# the channel wrapper's read_done loses its reset, so its clock gate sees an unknown enable
LP_VERIFY_FOUR_STATE_FAULT := $(LP_VERIFY)/four_state_fault
LP_VERIFY_FOUR_STATE_SAYS := u_chan\[[0-3]\]\.u_data_gate.*enable unknown at a clock edge after reset

$(LP_VERIFY_FOUR_STATE_FAULT)/.made: $(LP_SRC)/.derived
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(@D)/
	sed -e "s/read_done <= 1'b0;/read_done <= enable \&\& !write;/" $(LP_SRC)/rtl/sram_sp_256x64.sv \
	  > $(@D)/rtl/sram_sp_256x64.sv
	! cmp -s $(LP_SRC)/rtl/sram_sp_256x64.sv $(@D)/rtl/sram_sp_256x64.sv \
	  || { echo "sdfec8lp-four-state-fail: the expression changed nothing in sram_sp_256x64.sv"; exit 1; }
	touch $@

sdfec8lp-four-state-fail: $(LP_VERIFY_FOUR_STATE_FAULT)/.made
	rm -rf $(LP_VERIFY_FOUR_STATE_FAULT)/checks
	if $(call lp_verify_four_state,$(LP_VERIFY_FOUR_STATE_FAULT),$(LP_VERIFY_FOUR_STATE_FAULT)/checks) \
	    > $(LP_VERIFY_FOUR_STATE_FAULT)/make.log 2>&1 \
	  && ! grep -q $(LP_VERIFY_REPORTS) $(LP_VERIFY_FOUR_STATE_FAULT)/checks/four_state/run.log; then \
	  echo "sdfec8lp-four-state-fail: passed a copy whose channel read_done has no reset"; exit 1; fi; \
	line=$$(grep -m 1 -e '$(LP_VERIFY_FOUR_STATE_SAYS)' $(LP_VERIFY_FOUR_STATE_FAULT)/checks/four_state/run.log) \
	  || { tail -5 $(LP_VERIFY_FOUR_STATE_FAULT)/make.log; \
	       echo "sdfec8lp-four-state-fail: failed without the enable_known message of a channel data gate"; exit 1; }; \
	echo "sdfec8lp-four-state-fail: failed as it should on a copy whose channel read_done has no reset: $$line"

sdfec8lp-verify-clean:
	rm -rf $(LP_VERIFY)
