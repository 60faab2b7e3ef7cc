# The tile of the eight-pattern derivative (release 3.0): register revision 1
# at eight test patterns, laid out anew at 1.0 GHz with spare cells.
include = ["signoff/sdfec8_tile.limits.toml", "signoff/sdfec_tile.budgets.toml", "signoff/sdfec_tile.common.toml"]
design = "designs/sdfec8_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/sdfec8_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec8_tile.shift.sdc"]

# the write that meets a count in the same cycle, which the top bench can't aim at
[[extra_bench]]
top = "tile_counters_tb"
files = ["build/sdfec8/src/tb/unit/tile_counters_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

[files]
synth = "build/sdfec8/synth/sdfec8_tile/synth.v"
def = "build/sdfec8/pnr/sdfec8_tile/6_final.def"
gds = "build/sdfec8/pnr/sdfec8_tile/6_final.gds"
