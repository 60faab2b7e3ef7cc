# Each step's own rules stand in tools/*.mk and flow/*.mk.
.DEFAULT_GOAL := help

include flow/synth/settings.mk
-include tools/*.mk
-include flow/*.mk

.PHONY: grade-function grade-early-tile grade-early-top sdfec8-function sdfec8-early-tile sdfec8-early-top
.PHONY: help synth-tile synth-top synth-patterns equivalence-tile early-tile early-top test ci \
	model-test function-tile function-top equivalence-placed-tile early-placed-tile patterns-bench

help:
	@echo "targets: ci synth-tile synth-top synth-patterns equivalence-tile early-tile early-top place-tile place-top check-floorplan"


synth-tile: $(TILE_NETLIST)

synth-top: $(TOP_NETLIST)

# the tile at 4, 8 and 16 test patterns
synth-patterns: $(foreach count,4 8 16,$(SYNTH_DIR)/patterns$(count)/synth.v)

# constraints of each level, checked before layout
early-tile: $(TILE_NETLIST)
	signoff run signoff/sdfec_tile.toml --early $<

early-top: $(TOP_NETLIST) $(foreach corner,ss tt ff,build/pnr/sdfec_tile/sdfec_tile_$(corner).lib)
	signoff run signoff/sdfec.toml --early $<

# continuous integration: model, bench and mutants at both levels, the tile
# through placement with its equivalence, early sign-off of both levels, the
# floorplan targets, and the benches of the revised tile on its patched RTL
# and on the released one, where they must fail
CI_STEPS := model-test four-state function-tile function-top synth-tile place-tile equivalence-placed-tile \
	early-placed-tile synth-top early-top check-floorplan-tile check-floorplan-fault eco1-bench eco1-bench-released

# the 1.1 GHz grade: its configurations' lock, design and bench, and early
# sign-off of the top's synthesized netlist on the grade tile's views and of
# the tile's placed layout. These steps run beside the others, with their own logs.
CI_GRADE_STEPS := grade-function grade-early-top grade-early-tile

# the eight-pattern derivative: its configurations' lock, design and bench,
# and early sign-off of its placed tile and of its top's synthesized netlist
# on the derivative tile's views
CI_D8_STEPS := sdfec8-function sdfec8-early-tile sdfec8-early-top

# tile register revision 2 of the derivative (release 3.1): its benches on
# the patched RTL in short runs, and on release 3.0's RTL, where they must fail
CI_ECO2_STEPS := eco2-bench-ci eco2-unit-bench eco2-unit-bench-released

# the low-power derivative (release 3.2): its configurations' lock, design
# and bench, and early sign-off of its placed tile and of its top's
# synthesized netlist on the low-power tile's views
CI_LP_STEPS := sdfec8lp-function sdfec8lp-early-tile sdfec8lp-early-top

# its RTL's bench runs in both simulators with the schedule checks, the
# four-state run and their must-fail runs, after revision 2's short benches
CI_LP_BENCH_STEPS := sdfec8lp-verify-ci

# the reset-flag bench on the top RTL of every build in both simulators, and
# the two ungated flags, which must fail it
CI_FLAGS_STEPS := flags-bench-ci

# the patched and derived sources are written once, before the five groups
# of steps start side by side
ci test:
	$(MAKE) --no-print-directory eco1-sources sdfec8-sources eco2-sources sdfec8lp-sources
	scripts/run_steps.sh $(CI_STEPS) & released=$$!; \
	LOG_DIR=build/logs/grade scripts/run_steps.sh $(CI_GRADE_STEPS) & grade=$$!; \
	LOG_DIR=build/logs/eco2 scripts/run_steps.sh $(CI_ECO2_STEPS) $(CI_LP_BENCH_STEPS) $(CI_FLAGS_STEPS) & revision2=$$!; \
	LOG_DIR=build/logs/sdfec8lp scripts/run_steps.sh $(CI_LP_STEPS) & lowpower=$$!; \
	LOG_DIR=build/logs/sdfec8 scripts/run_steps.sh $(CI_D8_STEPS); derivative=$$?; \
	wait $$grade; grade=$$?; \
	wait $$revision2; revision2=$$?; \
	wait $$lowpower; lowpower=$$?; \
	wait $$released; released=$$?; \
	echo "steps of the 1.0 GHz grade and release 1.2: exit $$released; steps of the 1.1 GHz grade: exit $$grade;" \
		"steps of the eight-pattern derivative: exit $$derivative; steps of its tile register revision 2: exit $$revision2;" \
		"steps of the low-power derivative: exit $$lowpower"; \
	test $$released -eq 0 -a $$grade -eq 0 -a $$derivative -eq 0 -a $$revision2 -eq 0 -a $$lowpower -eq 0

model-test:
	python3 model/test_model.py

function-tile:
	signoff run signoff/sdfec_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_sdfec_tile

function-top:
	signoff run signoff/sdfec.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_sdfec

equivalence-placed-tile: build/pnr/sdfec_tile/3_4_place.odb
	$(MAKE) --no-print-directory equivalence-tile EQ_NETLIST=build/pnr/sdfec_tile/3_4_place.v EQ_REMOVE_PORTS=scan_out

# the bench on copies of the design at other pattern counts
patterns-bench:
	scripts/patterns_bench.sh 16
	scripts/patterns_bench.sh 8

early-placed-tile: build/pnr/sdfec_tile/3_4_place.odb
	signoff run signoff/sdfec_tile.toml --early build/pnr/sdfec_tile/3_4_place.def

# the 1.1 GHz grade's configurations before layout
grade-function: $(ECO_SRC)/.applied
	signoff run signoff/sdfec_tile_1100.toml --only lock,design,bench --out build/signoff/function_sdfec_tile_1100
	signoff run signoff/sdfec_1100.toml --only lock,design,bench --out build/signoff/function_sdfec_1100

# the tile on its placed layout, where the scan chains that its constraints name stand
grade-early-tile: $(GRADE_TILE_PNR)/sdfec_tile_ss.lib
	signoff run signoff/sdfec_tile_1100.toml --early $(GRADE_TILE_PNR)/3_4_place.def \
		--out build/signoff/early_sdfec_tile_1100

grade-early-top: grade-tile-views $(GRADE_TOP_NETLIST)
	signoff run signoff/sdfec_1100.toml --early $(GRADE_TOP_NETLIST) --out build/signoff/early_sdfec_1100

# the eight-pattern derivative's configurations before layout
sdfec8-function: $(D8_SRC)/.derived
	signoff run signoff/sdfec8_tile.toml --only lock,design,bench --out build/signoff/function_sdfec8_tile
	signoff run signoff/sdfec8.toml --only lock,design,bench --out build/signoff/function_sdfec8

# the tile on its placed layout, where its scan chains and spare cells stand
sdfec8-early-tile: $(D8_TILE_NETLIST)
	$(MAKE) --no-print-directory sdfec8-place-tile
	signoff run signoff/sdfec8_tile.toml --early $(D8_TILE_PNR)/3_4_place.def --out build/signoff/early_sdfec8_tile

sdfec8-early-top: sdfec8-tile-views $(D8_TOP_NETLIST)
	signoff run signoff/sdfec8.toml --early $(D8_TOP_NETLIST) --out build/signoff/early_sdfec8

# The derivative's synthesized netlists against the requirements' estimates
# of 22,000 cells a tile and 11,000 at the top, at most 1.5 times each.
# Sign-off's size check reads the locked limits' 44,000 and 22,000, twice
# the estimates, and so passes up to 66,000 and 33,000.
.PHONY: sdfec8-size sdfec8-size-fail
sdfec8-size: $(D8_TILE_NETLIST) $(D8_TOP_NETLIST)
	python3 scripts/check_size.py --netlist $(D8_TILE_NETLIST) --module $(D8_TILE) --estimate 22000
	python3 scripts/check_size.py --netlist $(D8_TOP_NETLIST) --module $(D8) --estimate 11000

# the check must fail on the tile at sixteen test patterns
sdfec8-size-fail: $(SYNTH_DIR)/patterns16/synth.v
	! python3 scripts/check_size.py --netlist $< --module sdfec_tile --estimate 22000
