# The tile of the low-power derivative (release 3.2): register revision 2
# with each memory clock pin gated to its accesses, laid out anew at 1.0 GHz
# in release 3.0's slot with spare cells.
include = ["signoff/sdfec8lp_tile.limits.toml", "signoff/sdfec_tile.budgets.toml", "signoff/sdfec_tile.common.toml"]
design = "designs/sdfec8lp_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/sdfec8lp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec8lp_tile.shift.sdc"]

# the write that meets a count in the same cycle, which the top bench can't aim at
[[extra_bench]]
top = "tile_counters_tb"
files = ["build/sdfec8lp/src/tb/unit/tile_counters_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

[files]
synth = "build/sdfec8lp/synth/sdfec8lp_tile/synth.v"
def = "build/sdfec8lp/pnr/sdfec8lp_tile/6_final.def"
gds = "build/sdfec8lp/pnr/sdfec8lp_tile/6_final.gds"
