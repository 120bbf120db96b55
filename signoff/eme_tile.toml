include = "signoff/eme_tile.limits.toml"
design = "designs/eme_tile.json"

[files]
synth = "build/eme_tile/1_synth.v"
odb = "build/eme_tile/6_final.odb"
gds = "build/eme_tile/6_final.gds"

# the bench runs the tile inside the top, whose map and depth banks need a model
[[macro]]
name = "fakeram7_256x256"
model = ["model/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eme_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eme_tile.shift.sdc"]

# port budgets, from the lane, neighbor and ring budgets in the SDC; only
# the scan ports differ between modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "west_feed_in*"
input_ns = [0.0, 0.650]

[[timing.port]]
name = "west_control_in*"
input_ns = [0.0, 0.650]

[[timing.port]]
name = "east_control_out*"
output_ns = [0.0, 0.240]

[[timing.port]]
name = "west_return_out*"
output_ns = [0.0, 0.600]

[[timing.port]]
name = "west_neighbor_in*"
input_ns = [0.0, 0.860]

[[timing.port]]
name = "east_neighbor_in*"
input_ns = [0.0, 0.860]

[[timing.port]]
name = "west_neighbor_out*"
output_ns = [0.0, 0.810]

[[timing.port]]
name = "east_neighbor_out*"
output_ns = [0.0, 0.810]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "tile_index*"
input_ns = [0.0, 0.100]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "west_ring_in*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "east_ring_return_in*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "east_ring_out*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "west_ring_return_out*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "west_scan_in*"
modes = ["func"]
input_ns = [0.0, 0.705]

[[timing.port]]
name = "east_scan_out*"
modes = ["func"]
output_ns = [0.0, 0.705]

[[timing.port]]
name = "west_scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "east_scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]

# scan flip-flops and chains come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["west_scan_in*", "east_scan_out*"]
stage = "layout"
reason = "the floorplan swaps every flip-flop for a scan flip-flop and placement stitches the chains between the scan ports"

# clk and ring_clk crossings
[[crossing]]
scheme = "synchroniser"
from = ["ring_node.sender.request"]
reason = "handshake request into the core"

[[crossing]]
scheme = "synchroniser"
from = ["ring_node.core.acknowledge"]
reason = "handshake acknowledge back to the ring"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n"]
reason = "the ring side samples the core reset to resend its committed copy"

[[crossing]]
scheme = "qualified"
from = ["ring_node.sender.snapshot"]
reason = "the snapshot of the committed copy holds still while the request is high, and the staged set takes it only after the request synchronizer"
