include = ["signoff/sdfec.limits.toml", "signoff/sdfec.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/sdfec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec.shift.sdc"]

# out_last and ring_out_first against their valid while a reset falls between two edges
[[extra_bench]]
top = "sdfec_flags_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/sdfec_flags_tb.sv"]
plusargs = ["+test=out_last", "+test=ring_out_first"]
timescale = "1ns/1ps"

[[fault]]
name = "out_last_ungated"
patch = "tests/faults/out_last_ungated.patch"
command = "make flags-bench-sdfec-verilator-out_last"
says = "out_last 1 while out_valid is 0"

[[fault]]
name = "ring_out_first_ungated"
patch = "tests/faults/ring_out_first_ungated.patch"
command = "make flags-bench-sdfec-verilator-ring_out_first"
says = "ring_out_first 1 while ring_out_valid is 0"

[files]
synth = "build/synth/sdfec/synth.v"
def = "build/pnr/sdfec/6_final.def"
gds = "build/pnr/sdfec/6_final.gds"

[[macro]]
name = "sdfec_tile"
lef = "build/pnr/sdfec_tile/sdfec_tile.lef"
gds = "build/pnr/sdfec_tile/6_final.gds"
lib = { slow = "build/pnr/sdfec_tile/sdfec_tile_ss.lib", typical = "build/pnr/sdfec_tile/sdfec_tile_tt.lib", fast = "build/pnr/sdfec_tile/sdfec_tile_ff.lib" }
