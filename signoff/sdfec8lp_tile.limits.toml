# sdfec8lp_tile: the low-power tile of the eight-pattern derivative, register revision 2, placed eight times
kind = "block"
kit = "asap7"
cells = 44000                      # twice the estimate of 22,000, stated for the planned eight patterns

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

# outline: about 4,540 um2 of scan netlist at eight test patterns, grown 1.10
# by routing and held at 53% of the core less 5,056 um2 of memories, with
# spare cells and the core's margin
[[goal]]
figure = "die_area_um2"
max = 15300

# power at TT over the whole workload run, memories on the kit's model plus
# the specification's estimate: release 3.1's tile draws 93.3 mW, of which
# 9.9 mW is logic; gating each memory clock pin to its accesses (a channel
# bank in 29% of the run's cycles, an extrinsic port in about 14%) leaves
# about 48 mW
[[goal]]
figure = "power_mw"
max = 55.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 9.0
