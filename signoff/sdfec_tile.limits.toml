# sdfec_tile: one decoder tile, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the estimate of 22,000

[timing]
max_delay_ns = 1.0                 # crossings between ring_clk and clk, and the asynchronous resets

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets of the tile follow the top's budgeting and stand in the project's own configuration

[limits]
ir_drop_pct = 1.0                  # the tile's share of 3%; the top has the other 2.0%

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_frame_cycles"
max = 8000

# outline at RTL freeze: 3,800 um2 of routed cells with taps at 53% of the
# core less 5,056 um2 of memories, with the core's margin
[[goal]]
figure = "die_area_um2"
max = 12500
