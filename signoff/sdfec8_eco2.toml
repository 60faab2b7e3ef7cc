# The top of the eight-pattern derivative with tiles of register revision 2
# (release 3.1): release 3.0's routed top, assembled with the revised tile.
include = ["signoff/sdfec8.limits.toml", "signoff/sdfec.common.toml"]
design = "designs/sdfec8_eco2.json"

[[mode]]
name = "func"
sdc = ["constraints/sdfec8.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec8.shift.sdc"]

# as in release 3.0: scan_en is held low in func, and the tiles' scan inputs
# reach SI pins alone (make eco2-equivalence-tile, make eco2-equivalence-top)
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in func, so no register captures a scan input; the tiles' scan inputs reach SI pins alone, proved by the equivalence of the routed tile and top with the scan inputs free"

# out_last and ring_out_first against their valid while a reset falls between two edges
[[extra_bench]]
top = "sdfec_flags_tb"
files = ["build/eco2/src/tb/models/fakeram_256x64.sv", "build/eco2/src/tb/models/fakeregfile_128x64.sv", "build/eco2/src/tb/models/ICGx1_ASAP7_75t_R.sv", "build/eco2/src/tb/sdfec_flags_tb.sv"]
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
synth = "build/eco2/synth/sdfec8/synth.v"
odb = "build/eco2/pnr/sdfec8/6_final.assembled.odb"
gds = "build/eco2/pnr/sdfec8/6_final.gds"

[[macro]]
name = "sdfec8_tile"
lef = "build/eco2/pnr/sdfec8_tile/sdfec8_tile.lef"
gds = "build/eco2/pnr/sdfec8_tile/6_final.gds"
lib = { slow = "build/eco2/pnr/sdfec8_tile/sdfec8_tile_ss.lib", typical = "build/eco2/pnr/sdfec8_tile/sdfec8_tile_tt.lib", fast = "build/eco2/pnr/sdfec8_tile/sdfec8_tile_ff.lib" }

# The top's database is release 3.0's, assembled with the revised tile, so
# nothing of it may change.
[frozen]
start = "build/sdfec8/pnr/sdfec8/6_final.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
