# The tile of the 1.1 GHz grade (release 2.0): register revision 1 laid out
# anew at a 0.909 ns core period in the 1.0 GHz grade's slot.
include = ["signoff/sdfec_tile_1100.limits.toml", "signoff/sdfec_tile.common.toml"]
design = "designs/sdfec_tile_1100.json"

[[mode]]
name = "func"
sdc = ["constraints/sdfec_tile_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec_tile_1100.shift.sdc"]

# func-mode port budgets: each side of the tile edge has half the 0.909 ns
# period, 455 ps outside the tile (the specification's section on the grade)
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
optional = true

# the write that meets a count in the same cycle, which the top bench can't aim at
[[extra_bench]]
top = "tile_counters_tb"
files = ["build/eco/src/tb/unit/tile_counters_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

[files]
synth = "build/g1100/synth/sdfec_tile/synth.v"
def = "build/g1100/pnr/sdfec_tile/6_final.def"
gds = "build/g1100/pnr/sdfec_tile/6_final.gds"
