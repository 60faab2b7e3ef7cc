include = ["signoff/sdfec_tile.limits.toml", "signoff/sdfec_tile.budgets.toml", "signoff/sdfec_tile.common.toml"]
design = "designs/sdfec_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/sdfec_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec_tile.shift.sdc"]

[files]
synth = "build/synth/sdfec_tile/synth.v"
def = "build/pnr/sdfec_tile/6_final.def"
gds = "build/pnr/sdfec_tile/6_final.gds"

