# sdfec_tile_1100: the decoder tile of the 1.1 GHz grade
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the estimate of 22,000

[timing]
max_delay_ns = 0.909               # one clk period: crossings between ring_clk and clk, and the asynchronous resets

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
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
macro_mw.fakeram_256x64 = 3.3      # the estimates of 1.0 GHz, scaled to 1.1 GHz
macro_mw.fakeregfile_128x64 = 2.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_frame_cycles"
max = 8000

# the outline of the 1.0 GHz grade, so that either grade fits the same slot
[[goal]]
figure = "die_area_um2"
max = 12500
