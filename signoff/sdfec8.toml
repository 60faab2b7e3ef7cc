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

# The func constraints cut the setup of the scan inputs' paths (scan_en is
# held low, so no register captures a scan input), so the crossing search
# takes the scan inputs as asynchronous in func. At the top they reach only
# the tiles' scan inputs, inside which they reach SI pins alone. The routed
# tile and top are proved equal to their RTL with scan_en and test_mode at 0
# and the scan inputs left free (make sdfec8-equivalence-tile,
# make sdfec8-equivalence-top).
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in func, so no register captures a scan input; the tiles' scan inputs reach SI pins alone, proved by the equivalence of the routed tile and top with the scan inputs free"

# out_last and ring_out_first against their valid while a reset falls between two edges
[[extra_bench]]
top = "sdfec_flags_tb"
files = ["build/sdfec8/src/tb/models/fakeram_256x64.sv", "build/sdfec8/src/tb/models/fakeregfile_128x64.sv", "build/sdfec8/src/tb/models/ICGx1_ASAP7_75t_R.sv", "build/sdfec8/src/tb/sdfec_flags_tb.sv"]
plusargs = ["+test=out_last", "+test=ring_out_first"]
timescale = "1ns/1ps"

[[fault]]
name = "out_last_ungated"
patch = "tests/faults/out_last_ungated.patch"
command = "make flags-bench-sdfec8-verilator-out_last"
says = "out_last 1 while out_valid is 0"

[[fault]]
name = "ring_out_first_ungated"
patch = "tests/faults/ring_out_first_ungated.patch"
command = "make flags-bench-sdfec8-verilator-ring_out_first"
says = "ring_out_first 1 while ring_out_valid is 0"

[files]
synth = "build/sdfec8/synth/sdfec8/synth.v"
def = "build/sdfec8/pnr/sdfec8/6_final.def"
gds = "build/sdfec8/pnr/sdfec8/6_final.gds"

[[macro]]
name = "sdfec8_tile"
lef = "build/sdfec8/pnr/sdfec8_tile/sdfec8_tile.lef"
gds = "build/sdfec8/pnr/sdfec8_tile/6_final.gds"
lib = { slow = "build/sdfec8/pnr/sdfec8_tile/sdfec8_tile_ss.lib", typical = "build/sdfec8/pnr/sdfec8_tile/sdfec8_tile_tt.lib", fast = "build/sdfec8/pnr/sdfec8_tile/sdfec8_tile_ff.lib" }
