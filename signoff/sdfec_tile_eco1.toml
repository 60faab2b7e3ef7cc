include = ["signoff/sdfec_tile.limits.toml", "signoff/sdfec_tile.budgets.toml", "signoff/sdfec_tile.common.toml", "signoff/sdfec_tile_eco1.frozen.toml"]
design = "designs/sdfec_tile_eco1.json"

# the write that meets a count in the same cycle, which the top bench can't aim at
[[extra_bench]]
top = "tile_counters_tb"
files = ["build/eco/src/tb/unit/tile_counters_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/sdfec_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec_tile.shift.sdc"]

[files]
synth = "build/eco/synth/sdfec_tile/synth.v"
def = "build/eco/pnr/sdfec_tile/6_final.def"
gds = "build/eco/pnr/sdfec_tile/6_final.gds"


# Bounds from the synthesized difference (runs/eco1.rst): 236 cells to add,
# 169 to remove, 552 nets whose pins change and 170 nets removed. Repair may
# buffer and size the new cells, and the router may release a few held
# neighbours of the changed nets, so added cells and rerouted nets have 10%
# in hand; nothing of the released placement moves or changes size.
[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "cells_removed"
max = 169

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 795
