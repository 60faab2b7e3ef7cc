# The top of the 1.1 GHz grade (release 2.0) with eight tiles of that grade,
# laid out anew at a 0.909 ns core period in the 1.0 GHz grade's slot.
include = ["signoff/sdfec_1100.limits.toml", "signoff/sdfec.common.toml"]
design = "designs/sdfec_1100.json"

[[mode]]
name = "func"
sdc = ["constraints/sdfec_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec_1100.shift.sdc"]

[files]
synth = "build/g1100/synth/sdfec/synth.v"
def = "build/g1100/pnr/sdfec/6_final.def"
gds = "build/g1100/pnr/sdfec/6_final.gds"

[[macro]]
name = "sdfec_tile"
lef = "build/g1100/pnr/sdfec_tile/sdfec_tile.lef"
gds = "build/g1100/pnr/sdfec_tile/6_final.gds"
lib = { slow = "build/g1100/pnr/sdfec_tile/sdfec_tile_ss.lib", typical = "build/g1100/pnr/sdfec_tile/sdfec_tile_tt.lib", fast = "build/g1100/pnr/sdfec_tile/sdfec_tile_ff.lib" }
