# The tile of the eight-pattern derivative at register revision 2 (release
# 3.1): the routed release 3.0 tile, changed in its metal layers alone.
include = ["signoff/sdfec8_tile.limits.toml", "signoff/sdfec_tile.budgets.toml", "signoff/sdfec_tile.common.toml"]
design = "designs/sdfec8_tile_eco2.json"

[[mode]]
name = "func"
sdc = ["constraints/sdfec8_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec8_tile.shift.sdc"]

# the write that meets a count in the same cycle, which the top bench can't aim at
[[extra_bench]]
top = "tile_counters_tb"
files = ["build/eco2/src/tb/unit/tile_counters_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

[files]
synth = "build/eco2/synth/sdfec8_tile/synth.v"
def = "build/eco2/pnr/sdfec8_tile/6_final.def"
gds = "build/eco2/pnr/sdfec8_tile/6_final.gds"

# Against release 3.0's routed tile. The change rewires spare cells and
# existing cells, so the cells and their places, the base layers, the clock
# tree and the pins stay. The changed nets are routed again on M2 to M4;
# of them, _09668_ (ev_frame_fail, the one net of its function) had wires
# on M5 and M6, which go.
[frozen]
start = "build/sdfec8/pnr/sdfec8_tile/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6"]
except = ["_09668_"]
reason = "_09668_ (ev_frame_fail) gains a pin and is routed again below M5, so its old wires on M5 and M6 and their vias go"

# Bounds from the difference and the ECO file's check before the layout run
# (runs/sdfec8_eco2.rst): 10 spare cells taken and 3 existing cells
# rewired, 33 pins moved, 20 nets whose pins change. Nothing is added, removed, resized or moved; the router may
# release a few held neighbours of the changed nets, so the rerouted nets
# have 10% in hand.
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
max = 22
