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

# out_last and ring_out_first against their valid while a reset falls between two edges
[[extra_bench]]
top = "sdfec_flags_tb"
files = ["build/eco/src/tb/models/fakeram_256x64.sv", "build/eco/src/tb/models/fakeregfile_128x64.sv", "build/eco/src/tb/models/ICGx1_ASAP7_75t_R.sv", "build/eco/src/tb/sdfec_flags_tb.sv"]
plusargs = ["+test=out_last", "+test=ring_out_first"]
timescale = "1ns/1ps"

[[fault]]
name = "out_last_ungated"
patch = "tests/faults/out_last_ungated.patch"
command = "make flags-bench-sdfec_1100-verilator-out_last"
says = "out_last 1 while out_valid is 0"

[[fault]]
name = "ring_out_first_ungated"
patch = "tests/faults/ring_out_first_ungated.patch"
command = "make flags-bench-sdfec_1100-verilator-ring_out_first"
says = "ring_out_first 1 while ring_out_valid is 0"

[files]
synth = "build/g1100/synth/sdfec/synth.v"
def = "build/g1100/pnr/sdfec/6_final.def"
gds = "build/g1100/pnr/sdfec/6_final.gds"

[[macro]]
name = "sdfec_tile"
lef = "build/g1100/pnr/sdfec_tile/sdfec_tile.lef"
gds = "build/g1100/pnr/sdfec_tile/6_final.gds"
lib = { slow = "build/g1100/pnr/sdfec_tile/sdfec_tile_ss.lib", typical = "build/g1100/pnr/sdfec_tile/sdfec_tile_tt.lib", fast = "build/g1100/pnr/sdfec_tile/sdfec_tile_ff.lib" }
