# func-mode port budgets of the 1.0 GHz grade's tile: the stream ports are
# registered on both sides of the tile edge, and each side has half the period
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
optional = true
