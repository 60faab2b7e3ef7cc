# Unit bench of the pattern decoders and chase_select, against vectors from
# the reference model, for 4, 8 and 16 test patterns, in Poppy and Verilator.
# Names carry a chase prefix, since the top make file includes every fragment.
#
#   make chase-unit                  lint and every bench in both simulators
#   make chase-faults                corrupted vectors and seeded RTL faults, which must fail
#   make chase-unit CHASE_SEED=7     other codewords and another simulator seed

CHASE_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHASE_OUT ?= $(CHASE_REPO)/build/a1/unit
CHASE_SEED ?= 1
CHASE_CODEWORDS ?= 300
CHASE_JOBS ?= 4
CHASE_PATTERNS := 4 8 16

CHASE_RTL := $(CHASE_REPO)/rtl
CHASE_FILES := $(CHASE_RTL)/sdfec_pkg.sv $(CHASE_RTL)/gf_mul.sv $(CHASE_RTL)/gf_mul_const.sv \
  $(CHASE_RTL)/gf_inv_rom.sv $(CHASE_RTL)/pattern_decoder.sv $(CHASE_RTL)/chase_select.sv
CHASE_BENCH := $(CHASE_REPO)/tb/unit/chase_back_tb.sv
CHASE_GENERATOR := $(CHASE_REPO)/tb/unit/chase_vectors.py

CHASE_POPPY := poppy sim --timescale 1ns/1ps --seed $(CHASE_SEED)
# Verilator starts every flip-flop at a random value, Poppy at X
CHASE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(CHASE_JOBS) \
  --x-initial unique --x-assign unique \
  -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT

# seeded RTL faults: the file and a sed expression each
CHASE_FAULTS := tie length lane window omega
chase_tie_FILE := chase_select.sv
chase_tie_SED := s/if (upper_key\[2 \* n + 1\] < upper_key\[2 \* n\])/if (upper_key[2 * n + 1] <= upper_key[2 * n])/
chase_length_FILE := pattern_decoder.sv
chase_length_SED := s/((at\[4\] || at\[6\]) \&\& (length <= 3'd1))/(at[6] \&\& (length <= 3'd1))/
chase_lane_FILE := pattern_decoder.sv
chase_lane_SED := s/(248 + l) % 255/(249 + l) % 255/
chase_window_FILE := chase_select.sv
chase_window_SED := s/sym_rel\[30 + l\]/sym_rel[29 + l]/
chase_omega_FILE := pattern_decoder.sv
chase_omega_SED := s/if (at\[9\]) begin/if (at[8]) begin/

# corrupted vectors, and the bench message that must report each
CHASE_VECTOR_FAULTS := reliability length root
chase_reliability_MESSAGE := codeword [0-9]* k [0-9]*: fail
chase_length_MESSAGE := codeword [0-9]* pattern [0-9]*: length
chase_root_MESSAGE := codeword [0-9]* pattern [0-9]*: roots

.PHONY: chase-unit chase-lint chase-poppy chase-verilator chase-faults chase-clean \
  $(CHASE_PATTERNS:%=chase-lint-%) $(CHASE_PATTERNS:%=chase-poppy-%) \
  $(CHASE_PATTERNS:%=chase-verilator-%) $(CHASE_FAULTS:%=chase-fault-%) chase-fault-vectors \
  $(CHASE_VECTOR_FAULTS:%=chase-fault-vectors-%)

chase-unit: chase-lint chase-poppy chase-verilator

chase-lint: $(CHASE_PATTERNS:%=chase-lint-%)
chase-poppy: $(CHASE_PATTERNS:%=chase-poppy-%)
chase-verilator: $(CHASE_PATTERNS:%=chase-verilator-%)
chase-faults: chase-fault-vectors $(CHASE_FAULTS:%=chase-fault-%)

$(CHASE_OUT)/vectors_%.hex: $(CHASE_GENERATOR) $(CHASE_REPO)/model/sdfec_model.py
	mkdir -p $(CHASE_OUT)
	python3 $(CHASE_GENERATOR) --patterns $* --count $(CHASE_CODEWORDS) --seed $(CHASE_SEED) \
	  -o $@ --trace $(CHASE_OUT)/trace_$*.txt

$(CHASE_PATTERNS:%=chase-lint-%): chase-lint-%:
	mkdir -p $(CHASE_OUT)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module chase_select -GTEST_PATTERNS=$* \
	  $(CHASE_FILES)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module pattern_decoder $(CHASE_FILES)
	cd $(CHASE_OUT) && $(CHASE_POPPY) --lint-only -W all $(CHASE_FILES) --top chase_select \
	  -G TEST_PATTERNS=$*

$(CHASE_PATTERNS:%=chase-poppy-%): chase-poppy-%: $(CHASE_OUT)/vectors_%.hex
	cd $(CHASE_OUT) && $(CHASE_POPPY) $(CHASE_FILES) $(CHASE_BENCH) --top chase_back_tb \
	  -G TEST_PATTERNS=$* +vectors=$< > poppy_$*.log 2>&1; \
	  status=$$?; tail -n 5 poppy_$*.log; exit $$status
	grep -q "chase_back_tb: PASS" $(CHASE_OUT)/poppy_$*.log

$(CHASE_PATTERNS:%=chase-verilator-%): chase-verilator-%: $(CHASE_OUT)/vectors_%.hex
	$(CHASE_VERILATOR) --top-module chase_back_tb -GTEST_PATTERNS=$* -Mdir $(CHASE_OUT)/vl_$* \
	  $(CHASE_FILES) $(CHASE_BENCH) > $(CHASE_OUT)/vl_build_$*.log 2>&1 || \
	  { tail -n 30 $(CHASE_OUT)/vl_build_$*.log; exit 1; }
	$(CHASE_OUT)/vl_$*/Vchase_back_tb +vectors=$< +verilator+seed+$(CHASE_SEED) +verilator+rand+reset+2 \
	  > $(CHASE_OUT)/vl_$*.log 2>&1; status=$$?; grep -v '^- ' $(CHASE_OUT)/vl_$*.log | tail -n 5; \
	  exit $$status
	grep -q "chase_back_tb: PASS" $(CHASE_OUT)/vl_$*.log

chase-fault-vectors: $(CHASE_VECTOR_FAULTS:%=chase-fault-vectors-%)

# one expected reliability, length or root flipped must fail the bench with its own message
$(CHASE_VECTOR_FAULTS:%=chase-fault-vectors-%): chase-fault-vectors-%:
	rm -rf $(CHASE_OUT)/fault_vectors_$* && mkdir -p $(CHASE_OUT)/fault_vectors_$*
	python3 $(CHASE_GENERATOR) --patterns 8 --count $(CHASE_CODEWORDS) --seed $(CHASE_SEED) \
	  --fault $* -o $(CHASE_OUT)/fault_vectors_$*/vectors.hex
	cd $(CHASE_OUT)/fault_vectors_$* && if $(CHASE_POPPY) $(CHASE_FILES) $(CHASE_BENCH) \
	    --top chase_back_tb +vectors=vectors.hex > run.log 2>&1; then \
	  echo "vectors with a corrupted $* passed the bench"; exit 1; \
	elif grep -q "chase_back_tb: cycle [0-9]*: $(chase_$*_MESSAGE)" run.log \
	    && grep -q "chase_back_tb: FAIL" run.log; then \
	  grep -m 2 "chase_back_tb:" run.log; echo "corrupted $* caught"; \
	else \
	  tail -n 5 run.log; echo "the bench failed without reporting the corrupted $*"; exit 1; \
	fi

# the fault must make the bench fail, and must really be in the copy
$(CHASE_FAULTS:%=chase-fault-%): chase-fault-%: $(CHASE_OUT)/vectors_8.hex
	rm -rf $(CHASE_OUT)/fault_$* && mkdir -p $(CHASE_OUT)/fault_$*
	$(file >$(CHASE_OUT)/fault_$*.sed,$(chase_$*_SED))
	sed -f $(CHASE_OUT)/fault_$*.sed $(CHASE_RTL)/$(chase_$*_FILE) \
	  > $(CHASE_OUT)/fault_$*/$(chase_$*_FILE)
	! cmp -s $(CHASE_RTL)/$(chase_$*_FILE) $(CHASE_OUT)/fault_$*/$(chase_$*_FILE)
	cd $(CHASE_OUT)/fault_$* && if $(CHASE_POPPY) \
	    $(subst $(CHASE_RTL)/$(chase_$*_FILE),$(CHASE_OUT)/fault_$*/$(chase_$*_FILE),$(CHASE_FILES)) \
	    $(CHASE_BENCH) --top chase_back_tb +vectors=$(CHASE_OUT)/vectors_8.hex > run.log 2>&1; then \
	  echo "seeded fault $* in $(chase_$*_FILE) passed the bench"; exit 1; \
	elif grep -q "chase_back_tb: FAIL" run.log; then \
	  grep -m 2 "chase_back_tb:" run.log; echo "seeded fault $* in $(chase_$*_FILE) caught"; \
	else \
	  tail -n 5 run.log; echo "the bench failed to run with seeded fault $*"; exit 1; \
	fi

chase-clean:
	rm -rf $(CHASE_OUT)
