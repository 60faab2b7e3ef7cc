include = ["signoff/sdfec.limits.toml", "signoff/sdfec.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/sdfec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec.shift.sdc"]

[files]
synth = "build/synth/sdfec/synth.v"
def = "build/pnr/sdfec/6_final.def"
gds = "build/pnr/sdfec/6_final.gds"

[[macro]]
name = "sdfec_tile"
lef = "build/pnr/sdfec_tile/sdfec_tile.lef"
gds = "build/pnr/sdfec_tile/6_final.gds"
lib = { slow = "build/pnr/sdfec_tile/sdfec_tile_ss.lib", typical = "build/pnr/sdfec_tile/sdfec_tile_tt.lib", fast = "build/pnr/sdfec_tile/sdfec_tile_ff.lib" }
