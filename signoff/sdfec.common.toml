[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_tile*"]
reason = "both resets pass raw to the tiles, and each tile synchronizes them itself; the tile's own sign-off checks those synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets assert asynchronously into the top's reset synchronizers and pass raw to the tiles"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ack", "u_core_reset.stages*"]
reason = "the top node's request and acknowledge, and the core reset seen by the ring side, each cross through sync_2ff"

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
