# The tile netlist against the RTL. EQ_NETLIST may name a placed netlist, with
# EQ_REMOVE_PORTS listing the outputs that only it drives (scan_out).
# EQ_TOP, EQ_RTL and EQ_TILE_DIR take another block's tile, such as the derivative's.
EQ_TOP ?= sdfec_tile
EQ_RTL ?= $(RTL_FILES)
EQ_NETLIST ?= $(TILE_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/sdfec_tile/hints
EQ_REMOVE_PORTS ?=
# cells compared at their pins alone, such as the tile under the top
EQ_BLACKBOX ?=
EQ_BUDGET_S ?= 3600
EQ_THREADS ?= 4
EQ_TILE_DIR ?= build/eqcheck/$(EQ_TOP)

empty :=
space := $(empty) $(empty)
comma := ,
eq_libs = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SYNTH_LIBS)))

# removed outputs become wires of the netlist copy and leave its port list
eq_wires = $(foreach port,$(EQ_REMOVE_PORTS),-e 's/^\( *\)output\( .*\)\? $(port);/\1wire\2 $(port);/')
eq_ports = $(foreach port,$(EQ_REMOVE_PORTS),-e 's/\(module [^;]*[^,[:space:]]\)[[:space:]]*,[[:space:]]*\<$(port)\>/\1/')

eqcheck-tile: $(EQ_NETLIST)
	rm -rf $(EQ_TILE_DIR)
	mkdir -p $(EQ_TILE_DIR)/in
	gatesyn ref --top $(EQ_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(EQ_BLACKBOX)) $(addprefix --remove-port ,$(EQ_REMOVE_PORTS)) \
		-o $(EQ_TILE_DIR)/in/ref.v --findings $(EQ_TILE_DIR)/in/ref.findings $(EQ_RTL) \
		>$(EQ_TILE_DIR)/ref.log 2>&1 || { tail -20 $(EQ_TILE_DIR)/ref.log; exit 1; }
	sed -e '' $(eq_wires) $(EQ_NETLIST) | sed -z -e '' $(eq_ports) >$(EQ_TILE_DIR)/in/net.v
	cp -r $(EQ_HINTS) $(EQ_TILE_DIR)/in/hints
	golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_TILE_DIR)/in/ref.findings && golden_x=dont_care; \
	sed -e "s|@TOP@|$(EQ_TOP)|" -e "s|@LIBS@|$(eq_libs)|" -e "s|@GOLDEN_X@|$$golden_x|" \
		-e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(EQ_THREADS)|" tools/eqcheck.job >$(EQ_TILE_DIR)/job.yaml
	cd -P $(EQ_TILE_DIR) && eqcheck --config job.yaml >run.log 2>&1; \
		status=$$?; tail -1 run.log; exit $$status

# tool-neutral name used by the top make file
.PHONY: equivalence-tile
equivalence-tile: eqcheck-tile
