# The low-power RTL against revision 2's RTL. gatesyn writes revision 2 as the
# reference and synthesizes the low-power side as the candidate, since eqcheck
# refuses a reference as candidate (parameters on an instance). The whole tile
# ends NOT-EQUIVALENT at the memory clock pins, so the passing proofs are
# narrower: the tile with the memory wrappers as black boxes, and the top with
# the tiles as black boxes.
LP_RTL_EQ := $(LP_DIR)/equivalence_rtl
LP_RTL_EQ_BUDGET_S ?= 1800
LP_RTL_EQ_THREADS ?= 4
LP_RTL_EQ_WRAPPERS := sram_sp_256x64 sram_1r1w_128x64

lp_rtl_eq_rtl = $(patsubst $(LP_SRC)/%,$(1)/%,$(LP_RTL_FILES))

# the wrapper pins that the low-power patch adds leave the candidate, and the
# read-write check's reset, revision 2's reset pin, takes its old name
lp_rtl_eq_wrapper_pins = -e '/^  sram_\(sp_256x64\|1r1w_128x64\) /,/^  );/{/^ *\.\(reset\|test_mode\)(/d;s/^\( *\)\.check_reset(/\1.reset(/}'
lp_rtl_eq_tile_name = -e 's/^  $(LP_TILE) /  $(D8_TILE) /'

# the narrow proofs hold with test_mode and scan_en free as well
lp_rtl_eq_gates = "clock_gates: as_enables"
lp_rtl_eq_tile_keys = "constants: {scan_en: 0, test_mode: 0}" $(lp_rtl_eq_gates) "hints: ['in/stages']"

# $(1) folder, $(2) reference top, $(3) candidate top, $(4) reference sources,
# $(5) candidate sources, $(6) reference black boxes, $(7) candidate black
# boxes, $(8) edits of the candidate netlist, $(9) further job lines
define lp_rtl_eq_proof
rm -rf $(1)
mkdir -p $(1)/in
gatesyn ref --top $(2) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(6)) \
	-o $(1)/in/golden.v --findings $(1)/in/golden.findings $(4) \
	>$(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
gatesyn --top $(3) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(7)) --same-polarity --period 1000 \
	--effort 0 --threads $(LP_RTL_EQ_THREADS) --stages $(1)/in/stages -o $(1)/net.v $(5) \
	>$(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
sed -e '' $(8) $(1)/net.v >$(1)/in/lowpower.v
golden_x=free; \
grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/golden.findings && golden_x=dont_care; \
printf '%s\n' "input_paths:" "  - ['in/golden.v', 'in/golden.v.boxes']" "  - ['in/lowpower.v', 'in/golden.v.boxes']" \
	"verilog_design1_top: '$(2)'" "verilog_design2_top: '$(3)'" "liberty_files: [$(eq_libs)]" \
	"mode: replace" "golden_x: $$golden_x" "coarse_cells: true" "clock: ['clk', 'ring_clk']" "control_rule: off" \
	$(9) "budget_wall_s: $(LP_RTL_EQ_BUDGET_S)" "threads: $(LP_RTL_EQ_THREADS)" \
	"report_json: 'report.json'" "log_file: 'eqcheck.log'" >$(1)/job.yaml
cd -P $(1) && eqcheck --config job.yaml >run.log 2>&1; \
	status=$$?; grep -m1 'Verdict:' run.log; exit $$status
endef

LP_RTL_EQ_SOURCES := $(LP_SRC)/.derived $(ECO2_SRC)/.applied

.PHONY: sdfec8lp-equivalence-rtl sdfec8lp-equivalence-rtl-logic sdfec8lp-equivalence-rtl-top \
	sdfec8lp-equivalence-rtl-narrow sdfec8lp-equivalence-rtl-fail

# whole tile, memories compared at their pins
sdfec8lp-equivalence-rtl: | $(LP_RTL_EQ_SOURCES)
	$(call lp_rtl_eq_proof,$(LP_RTL_EQ)/tile,$(D8_TILE),$(LP_TILE),$(ECO2_RTL_FILES),$(LP_RTL_FILES),,,,$(lp_rtl_eq_tile_keys))

# The stages hold the wrappers with their added pins, which eqcheck takes for
# another box type and leaves out, so this proof runs without hints.
lp_rtl_eq_logic = $(call lp_rtl_eq_proof,$(1),$(D8_TILE),$(LP_TILE),$(ECO2_RTL_FILES),$(2),\
	$(LP_RTL_EQ_WRAPPERS),$(LP_RTL_EQ_WRAPPERS),$(lp_rtl_eq_wrapper_pins),$(lp_rtl_eq_gates))

sdfec8lp-equivalence-rtl-logic: | $(LP_RTL_EQ_SOURCES)
	$(call lp_rtl_eq_logic,$(LP_RTL_EQ)/logic,$(LP_RTL_FILES))

# tiles compared at their pins under revision 2's cell name
lp_rtl_eq_top = $(call lp_rtl_eq_proof,$(1),$(D8),$(LP),$(ECO2_RTL_FILES),$(2),$(D8_TILE),$(LP_TILE),$(lp_rtl_eq_tile_name),)

sdfec8lp-equivalence-rtl-top: | $(LP_RTL_EQ_SOURCES)
	$(call lp_rtl_eq_top,$(LP_RTL_EQ)/top,$(LP_RTL_FILES))

sdfec8lp-equivalence-rtl-narrow: sdfec8lp-equivalence-rtl-logic sdfec8lp-equivalence-rtl-top

# Each narrow proof must fail on a copy of the low-power sources with one
# fault: the counters' clock gate without ev_cw_fail_counted in its enable,
# and tile 5 taking its ring_in_first from link_valid[6].
LP_RTL_EQ_FAULT := $(LP_RTL_EQ)/fault
lp_rtl_eq_must_fail = grep -q 'Verdict: \(NOT-EQUIVALENT\|INCONCLUSIVE\)' $(LP_RTL_EQ_FAULT)/$(1)/run.log && \
	echo "$(1) with its fault: $$(grep -m1 -o 'Verdict: [A-Z -]*(exit [0-9])' $(LP_RTL_EQ_FAULT)/$(1)/run.log)"

.PHONY: sdfec8lp-equivalence-rtl-fault-logic sdfec8lp-equivalence-rtl-fault-top

sdfec8lp-equivalence-rtl-fault-logic: | $(LP_RTL_EQ_SOURCES)
	rm -rf $(LP_RTL_EQ_FAULT)/logic_src
	mkdir -p $(LP_RTL_EQ_FAULT)/logic_src
	cp -r $(LP_SRC)/rtl $(LP_RTL_EQ_FAULT)/logic_src/
	sed -i 's/^\( *\)|| ev_cw_fail_counted || /\1|| /' $(LP_RTL_EQ_FAULT)/logic_src/rtl/sdfec_tile.sv
	! grep -q '|| ev_cw_fail_counted ||' $(LP_RTL_EQ_FAULT)/logic_src/rtl/sdfec_tile.sv
	$(call lp_rtl_eq_logic,$(LP_RTL_EQ_FAULT)/logic,$(call lp_rtl_eq_rtl,$(LP_RTL_EQ_FAULT)/logic_src))

sdfec8lp-equivalence-rtl-fault-top: | $(LP_RTL_EQ_SOURCES)
	rm -rf $(LP_RTL_EQ_FAULT)/top_src
	mkdir -p $(LP_RTL_EQ_FAULT)/top_src
	cp -r $(LP_SRC)/rtl $(LP_RTL_EQ_FAULT)/top_src/
	sed -i '/^  $(LP_TILE) u_tile5 /,/^  );/s/\(ring_in_first *\)(link_first\[6\])/\1(link_valid[6])/' $(LP_RTL_EQ_FAULT)/top_src/rtl/sdfec.sv
	grep -q 'ring_in_first *(link_valid\[6\])' $(LP_RTL_EQ_FAULT)/top_src/rtl/sdfec.sv
	$(call lp_rtl_eq_top,$(LP_RTL_EQ_FAULT)/top,$(call lp_rtl_eq_rtl,$(LP_RTL_EQ_FAULT)/top_src))

sdfec8lp-equivalence-rtl-fail:
	rm -rf $(LP_RTL_EQ_FAULT)
	! $(MAKE) --no-print-directory sdfec8lp-equivalence-rtl-fault-logic
	$(call lp_rtl_eq_must_fail,logic)
	! $(MAKE) --no-print-directory sdfec8lp-equivalence-rtl-fault-top
	$(call lp_rtl_eq_must_fail,top)
