# sdfec8lp: the top of the low-power derivative with its eight tiles
kind = "block"
kit = "asap7"
cells = 22000                      # ceiling: twice the estimate of 11,000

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

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["out_*"]
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
optional = true                    # for an SDC that times the scan ports in func rather than cutting them

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0                  # the top's share of 3%; each tile has the other 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_coded_symbols_per_kcycle"
min = 3600

# outline: eight tiles of at most 15,300 um2 in two rows of four with the
# released spine, channels and west strip, about 1.2:1
[[goal]]
figure = "die_area_um2"
max = 143000

# power at TT on the workload: eight tiles at their own runs' power and the
# top's cells (release 3.1: 750.8 mW, of which 4.3 mW the top's own)
[[goal]]
figure = "power_mw"
max = 450.0
