# The top of the eight-pattern derivative (release 3.0) with its eight
# tiles, laid out anew at 1.0 GHz with spare cells.
include = ["signoff/sdfec8.limits.toml", "signoff/sdfec.common.toml"]
design = "designs/sdfec8.json"

[[mode]]
name = "func"
sdc = ["constraints/sdfec8.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec8.shift.sdc"]

[files]
synth = "build/sdfec8/synth/sdfec8/synth.v"
def = "build/sdfec8/pnr/sdfec8/6_final.def"
gds = "build/sdfec8/pnr/sdfec8/6_final.gds"

[[macro]]
name = "sdfec8_tile"
lef = "build/sdfec8/pnr/sdfec8_tile/sdfec8_tile.lef"
gds = "build/sdfec8/pnr/sdfec8_tile/6_final.gds"
lib = { slow = "build/sdfec8/pnr/sdfec8_tile/sdfec8_tile_ss.lib", typical = "build/sdfec8/pnr/sdfec8_tile/sdfec8_tile_tt.lib", fast = "build/sdfec8/pnr/sdfec8_tile/sdfec8_tile_ff.lib" }
