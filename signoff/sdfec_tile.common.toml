[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# port budgets of the tile that every grade shares: the ring and shift mode;
# the stream and scan ports in func mode have half the period of each grade
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["out_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets assert asynchronously into the tile's reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ack", "u_core_reset.stages*"]
reason = "the ring node's request and acknowledge, and the core reset seen by the ring side, each cross through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.packet*"]
reason = "address and write data are held in the packet while the core side acts on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.result_*"]
reason = "the core side's result is held while the ring side copies it on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"
