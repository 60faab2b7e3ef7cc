# Unit bench of the pattern decoders and chase_select, against vectors from
# the reference model, for 4, 8 and 16 test patterns, in Poppy and Verilator.
#
#   make -f tools/chase_unit.mk            lint and every bench in both simulators
#   make -f tools/chase_unit.mk faults     corrupted vectors and seeded RTL faults, which must fail
#   make -f tools/chase_unit.mk SEED=7     other codewords and another simulator seed

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OUT ?= $(REPO)/build/a1/unit
SEED ?= 1
CODEWORDS ?= 300
JOBS ?= 4
PATTERNS := 4 8 16

RTL := $(REPO)/rtl
TB := $(REPO)/tb/unit
FILES := $(RTL)/sdfec_pkg.sv $(RTL)/gf_mul.sv $(RTL)/gf_mul_const.sv $(RTL)/gf_inv_rom.sv \
  $(RTL)/pattern_decoder.sv $(RTL)/chase_select.sv
BENCH := $(TB)/chase_back_tb.sv
GENERATOR := $(TB)/chase_vectors.py

POPPY := poppy sim --timescale 1ns/1ps --seed $(SEED)
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) \
  -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT

# seeded RTL faults: the file and a sed expression each
FAULTS := tie tail length
tie_FILE := chase_select.sv
tie_SED := s/if (upper_key\[2 \* n + 1\] < upper_key\[2 \* n\])/if (upper_key[2 * n + 1] <= upper_key[2 * n])/
tail_FILE := pattern_decoder.sv
tail_SED := s/(at\[12\] ? 8'h0f : 8'hff)/8'hff/
length_FILE := pattern_decoder.sv
length_SED := s/next_invalid = (term1 != 8'h00);/next_invalid = 1'b0;/

.PHONY: all lint poppy verilator faults clean $(PATTERNS:%=poppy-%) $(PATTERNS:%=verilator-%) \
  $(PATTERNS:%=lint-%) $(FAULTS:%=fault-%) fault-vectors

all: lint poppy verilator

lint: $(PATTERNS:%=lint-%)
poppy: $(PATTERNS:%=poppy-%)
verilator: $(PATTERNS:%=verilator-%)
faults: fault-vectors $(FAULTS:%=fault-%)

$(OUT)/vectors_%.hex: $(GENERATOR) $(REPO)/model/sdfec_model.py
	mkdir -p $(OUT)
	python3 $(GENERATOR) --patterns $* --count $(CODEWORDS) --seed $(SEED) -o $@ \
	  --trace $(OUT)/trace_$*.txt

$(PATTERNS:%=lint-%): lint-%:
	mkdir -p $(OUT)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module chase_select -GTEST_PATTERNS=$* $(FILES)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module pattern_decoder $(FILES)
	cd $(OUT) && $(POPPY) --lint-only -W all $(FILES) --top chase_select -G TEST_PATTERNS=$*

$(PATTERNS:%=poppy-%): poppy-%: $(OUT)/vectors_%.hex
	cd $(OUT) && $(POPPY) $(FILES) $(BENCH) --top chase_back_tb -G TEST_PATTERNS=$* \
	  +vectors=$< > poppy_$*.log 2>&1; status=$$?; tail -n 5 poppy_$*.log; exit $$status
	grep -q "chase_back_tb: PASS" $(OUT)/poppy_$*.log

$(PATTERNS:%=verilator-%): verilator-%: $(OUT)/vectors_%.hex
	$(VERILATOR) --top-module chase_back_tb -GTEST_PATTERNS=$* -Mdir $(OUT)/vl_$* \
	  $(FILES) $(BENCH) > $(OUT)/vl_build_$*.log 2>&1 || { tail -n 30 $(OUT)/vl_build_$*.log; exit 1; }
	$(OUT)/vl_$*/Vchase_back_tb +vectors=$< +verilator+seed+$(SEED) > $(OUT)/vl_$*.log 2>&1; \
	  status=$$?; grep -v '^- ' $(OUT)/vl_$*.log | tail -n 5; exit $$status
	grep -q "chase_back_tb: PASS" $(OUT)/vl_$*.log

# one expected reliability flipped must fail the bench
fault-vectors:
	mkdir -p $(OUT)/fault_vectors
	python3 $(GENERATOR) --patterns 8 --count $(CODEWORDS) --seed $(SEED) --fault \
	  -o $(OUT)/fault_vectors/vectors.hex
	cd $(OUT)/fault_vectors && if $(POPPY) $(FILES) $(BENCH) --top chase_back_tb \
	    +vectors=vectors.hex > run.log 2>&1; then \
	  echo "corrupted vectors passed the bench"; exit 1; \
	else \
	  grep -m 2 "chase_back_tb:" run.log; echo "corrupted vectors caught"; \
	fi

# the fault must make the bench fail, and must really be in the copy
$(FAULTS:%=fault-%): fault-%: $(OUT)/vectors_8.hex
	rm -rf $(OUT)/fault_$* && mkdir -p $(OUT)/fault_$*
	$(file >$(OUT)/fault_$*.sed,$($*_SED))
	sed -f $(OUT)/fault_$*.sed $(RTL)/$($*_FILE) > $(OUT)/fault_$*/$($*_FILE)
	! cmp -s $(RTL)/$($*_FILE) $(OUT)/fault_$*/$($*_FILE)
	cd $(OUT)/fault_$* && if $(POPPY) $(subst $(RTL)/$($*_FILE),$(OUT)/fault_$*/$($*_FILE),$(FILES)) \
	    $(BENCH) --top chase_back_tb +vectors=$(OUT)/vectors_8.hex > run.log 2>&1; then \
	  echo "seeded fault $* in $($*_FILE) passed the bench"; exit 1; \
	else \
	  grep -m 2 "chase_back_tb:" run.log; echo "seeded fault $* in $($*_FILE) caught"; \
	fi

clean:
	rm -rf $(OUT)
