include = ["signoff/sdfec.limits.toml", "signoff/sdfec.common.toml"]
design = "designs/sdfec_eco1.json"

[[mode]]
name = "func"
sdc = ["constraints/sdfec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec.shift.sdc"]

# out_last and ring_out_first against their valid while a reset falls between two edges
[[extra_bench]]
top = "sdfec_flags_tb"
files = ["build/eco/src/tb/models/fakeram_256x64.sv", "build/eco/src/tb/models/fakeregfile_128x64.sv", "build/eco/src/tb/models/ICGx1_ASAP7_75t_R.sv", "build/eco/src/tb/sdfec_flags_tb.sv"]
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
odb = "build/eco/pnr/sdfec/6_final.assembled.odb"
gds = "build/eco/pnr/sdfec/6_final.gds"

[[macro]]
name = "sdfec_tile"
lef = "build/eco/pnr/sdfec_tile/sdfec_tile.lef"
gds = "build/eco/pnr/sdfec_tile/6_final.gds"
lib = { slow = "build/eco/pnr/sdfec_tile/sdfec_tile_ss.lib", typical = "build/eco/pnr/sdfec_tile/sdfec_tile_tt.lib", fast = "build/eco/pnr/sdfec_tile/sdfec_tile_ff.lib" }

# The top's database is the released one, assembled anew with the revised
# tile, so nothing of it may change.
[frozen]
start = "build/pnr/sdfec/6_final.def"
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
