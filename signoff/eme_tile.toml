include = "signoff/eme_tile.limits.toml"
design = "designs/eme_tile.json"
# about 75,000 placed cells, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/eme_tile/1_synth.v"
odb = "build/eme_tile/8_final.odb"
gds = "build/eme_tile/8_final.gds"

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
# the scan ports differ between modes, and a neighbor input arrives no sooner
# than the sending tile's 50 ps from its clock to the port, less 10 ps for
# the skew between adjacent tiles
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
input_ns = [0.040, 0.860]

[[timing.port]]
name = "east_neighbor_in*"
input_ns = [0.040, 0.860]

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

[[allow]]
what = "constant_output"
names = ["east_feed_out[567]", "east_feed_out[568]", "east_feed_out[569]", "east_feed_out[570]", "east_feed_out[571]", "east_feed_out[572]", "east_feed_out[573]", "east_feed_out[574]", "east_feed_out[575]", "east_feed_out[576]", "east_feed_out[577]", "east_feed_out[578]", "east_feed_out[579]", "east_feed_out[580]", "east_feed_out[581]", "east_feed_out[582]", "east_feed_out[583]", "east_feed_out[584]", "east_feed_out[585]", "east_feed_out[586]", "east_feed_out[587]", "east_feed_out[588]", "east_feed_out[589]", "east_feed_out[590]", "east_feed_out[591]", "east_feed_out[592]", "east_feed_out[593]", "east_feed_out[594]", "east_feed_out[595]", "east_feed_out[596]", "east_feed_out[597]", "east_feed_out[598]", "east_feed_out[599]", "east_feed_out[600]", "east_feed_out[601]", "east_feed_out[602]", "east_feed_out[603]", "east_feed_out[604]", "east_feed_out[605]", "east_feed_out[606]", "east_feed_out[607]", "east_feed_out[608]", "east_feed_out[609]", "east_feed_out[610]", "east_feed_out[611]", "east_feed_out[612]", "east_feed_out[613]", "east_feed_out[614]", "east_feed_out[615]", "east_feed_out[616]", "east_feed_out[617]", "east_feed_out[618]", "east_feed_out[619]", "east_feed_out[620]", "east_feed_out[621]", "east_feed_out[622]", "east_feed_out[623]", "east_feed_out[624]", "east_feed_out[625]", "east_feed_out[626]", "east_feed_out[627]", "east_feed_out[628]", "east_feed_out[629]", "east_feed_out[630]", "east_feed_out[631]", "east_feed_out[632]", "east_feed_out[633]", "east_feed_out[634]", "east_feed_out[635]", "east_feed_out[636]", "east_feed_out[637]", "east_feed_out[638]", "east_feed_out[639]", "east_feed_out[640]", "east_feed_out[641]", "east_feed_out[642]", "east_feed_out[643]", "east_feed_out[644]", "east_feed_out[645]", "east_feed_out[646]", "east_feed_out[647]"]
reason = "east feed slot 7 is tied low inside the tile, so that the east neighbor's west slot 7 is driven"

[[crossing]]
scheme = "static"
from = ["tile_index"]
reason = "the top ties each tile's position to constants, so it never switches"
