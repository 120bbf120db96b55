include = "signoff/eme_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/eme_top/1_synth.v"
odb = "build/eme_top/8_final.odb"
gds = "build/eme_top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eme_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eme_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["model/fakeram7_256x256.sv"]

[[macro]]
name = "eme_tile"
lef = "build/eme_tile/views/eme_tile.lef"
gds = "build/eme_tile/8_final.gds"
lib = { slow = "build/eme_tile/views/eme_tile_SS.lib", typical = "build/eme_tile/views/eme_tile_TT.lib", fast = "build/eme_tile/views/eme_tile_FF.lib" }

# scan ports in functional mode, timed on the clock of their chain
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.5]

# scan flip-flops and chains come from the flow
[[inserted]]
hold = { scan_en = 0, "position[0].tile/west_scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps every top flip-flop for a scan flip-flop and placement stitches the top's chains between the scan ports and the tiles, so tile 0's chain inputs come from the top's last scan flip-flops and not from the scan ports; with scan_en at 0 the tile's chain inputs reach only its scan flip-flops' unselected inputs"

# clk and ring_clk crossings at the top's ring node
[[crossing]]
scheme = "synchroniser"
from = ["top_ring.sender.request"]
reason = "handshake request into the core"

[[crossing]]
scheme = "synchroniser"
from = ["top_ring.core.acknowledge"]
reason = "handshake acknowledge back to the ring"

[[crossing]]
scheme = "qualified"
from = ["top_ring.sender.snapshot"]
reason = "the error clear mask holds still while the request is high, and the core takes it only after the request synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["top_ring.error"]
reason = "sticky error bits, each set and cleared on its own, read by the ring through a two-flop synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["top_ring.core_reset_n"]
reason = "the top node samples the core reset to hold and restart its settle count"

[[crossing]]
scheme = "synchroniser"
from = ["top_ring.settled"]
reason = "settle flag into the sequencer; each level lasts at least one ring_clk cycle, longer than a clk cycle"

[[crossing]]
scheme = "synchroniser"
from = ["sequencer.first_frame"]
reason = "level flag, set by reset and cleared once when the first frame starts, read by the top node through a two-flop synchronizer to restart its settle count"

# both resets assert asynchronously and release through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset enters only its own two-flop reset synchronizer"

[power]
# bump sites, written by scripts/eme_top_bumps.tcl
sources.VDD = [
    ["M9", 30.080, 17.000],
    ["M9", 30.080, 25.000],
    ["M9", 30.080, 33.000],
    ["M9", 22.080, 17.000],
    ["M9", 22.080, 25.000],
    ["M9", 22.080, 33.000],
    ["M9", 30.080, 67.000],
    ["M9", 30.080, 75.000],
    ["M9", 30.080, 83.000],
    ["M9", 22.080, 67.000],
    ["M9", 22.080, 75.000],
    ["M9", 22.080, 83.000],
    ["M9", 30.080, 117.000],
    ["M9", 30.080, 125.000],
    ["M9", 30.080, 133.000],
    ["M9", 22.080, 117.000],
    ["M9", 22.080, 125.000],
    ["M9", 22.080, 133.000],
    ["M9", 30.080, 167.000],
    ["M9", 30.080, 175.000],
    ["M9", 30.080, 183.000],
    ["M9", 22.080, 167.000],
    ["M9", 22.080, 175.000],
    ["M9", 22.080, 183.000],
    ["M9", 30.080, 217.000],
    ["M9", 30.080, 225.000],
    ["M9", 30.080, 233.000],
    ["M9", 22.080, 217.000],
    ["M9", 22.080, 225.000],
    ["M9", 22.080, 233.000],
    ["M9", 78.080, 17.000],
    ["M9", 78.080, 25.000],
    ["M9", 78.080, 33.000],
    ["M9", 70.080, 17.000],
    ["M9", 70.080, 25.000],
    ["M9", 70.080, 33.000],
    ["M9", 78.080, 67.000],
    ["M9", 78.080, 75.000],
    ["M9", 78.080, 83.000],
    ["M9", 70.080, 67.000],
    ["M9", 70.080, 75.000],
    ["M9", 70.080, 83.000],
    ["M9", 78.080, 117.000],
    ["M9", 78.080, 125.000],
    ["M9", 78.080, 133.000],
    ["M9", 70.080, 117.000],
    ["M9", 70.080, 125.000],
    ["M9", 70.080, 133.000],
    ["M9", 78.080, 167.000],
    ["M9", 78.080, 175.000],
    ["M9", 78.080, 183.000],
    ["M9", 70.080, 167.000],
    ["M9", 70.080, 175.000],
    ["M9", 70.080, 183.000],
    ["M9", 78.080, 217.000],
    ["M9", 78.080, 225.000],
    ["M9", 78.080, 233.000],
    ["M9", 70.080, 217.000],
    ["M9", 70.080, 225.000],
    ["M9", 70.080, 233.000],
    ["M9", 126.080, 17.000],
    ["M9", 126.080, 25.000],
    ["M9", 126.080, 33.000],
    ["M9", 118.080, 17.000],
    ["M9", 118.080, 25.000],
    ["M9", 118.080, 33.000],
    ["M9", 126.080, 67.000],
    ["M9", 126.080, 75.000],
    ["M9", 126.080, 83.000],
    ["M9", 118.080, 67.000],
    ["M9", 118.080, 75.000],
    ["M9", 118.080, 83.000],
    ["M9", 126.080, 117.000],
    ["M9", 126.080, 125.000],
    ["M9", 126.080, 133.000],
    ["M9", 118.080, 117.000],
    ["M9", 118.080, 125.000],
    ["M9", 118.080, 133.000],
    ["M9", 126.080, 167.000],
    ["M9", 126.080, 175.000],
    ["M9", 126.080, 183.000],
    ["M9", 118.080, 167.000],
    ["M9", 118.080, 175.000],
    ["M9", 118.080, 183.000],
    ["M9", 126.080, 217.000],
    ["M9", 126.080, 225.000],
    ["M9", 126.080, 233.000],
    ["M9", 118.080, 217.000],
    ["M9", 118.080, 225.000],
    ["M9", 118.080, 233.000],
    ["M9", 182.080, 17.000],
    ["M9", 182.080, 25.000],
    ["M9", 182.080, 33.000],
    ["M9", 174.080, 17.000],
    ["M9", 174.080, 25.000],
    ["M9", 174.080, 33.000],
    ["M9", 182.080, 67.000],
    ["M9", 182.080, 75.000],
    ["M9", 182.080, 83.000],
    ["M9", 174.080, 67.000],
    ["M9", 174.080, 75.000],
    ["M9", 174.080, 83.000],
    ["M9", 182.080, 117.000],
    ["M9", 182.080, 125.000],
    ["M9", 182.080, 133.000],
    ["M9", 174.080, 117.000],
    ["M9", 174.080, 125.000],
    ["M9", 174.080, 133.000],
    ["M9", 182.080, 167.000],
    ["M9", 182.080, 175.000],
    ["M9", 182.080, 183.000],
    ["M9", 174.080, 167.000],
    ["M9", 174.080, 175.000],
    ["M9", 174.080, 183.000],
    ["M9", 182.080, 217.000],
    ["M9", 182.080, 225.000],
    ["M9", 182.080, 233.000],
    ["M9", 174.080, 217.000],
    ["M9", 174.080, 225.000],
    ["M9", 174.080, 233.000],
    ["M9", 230.080, 17.000],
    ["M9", 230.080, 25.000],
    ["M9", 230.080, 33.000],
    ["M9", 222.080, 17.000],
    ["M9", 222.080, 25.000],
    ["M9", 222.080, 33.000],
    ["M9", 230.080, 67.000],
    ["M9", 230.080, 75.000],
    ["M9", 230.080, 83.000],
    ["M9", 222.080, 67.000],
    ["M9", 222.080, 75.000],
    ["M9", 222.080, 83.000],
    ["M9", 230.080, 117.000],
    ["M9", 230.080, 125.000],
    ["M9", 230.080, 133.000],
    ["M9", 222.080, 117.000],
    ["M9", 222.080, 125.000],
    ["M9", 222.080, 133.000],
    ["M9", 230.080, 167.000],
    ["M9", 230.080, 175.000],
    ["M9", 230.080, 183.000],
    ["M9", 222.080, 167.000],
    ["M9", 222.080, 175.000],
    ["M9", 222.080, 183.000],
    ["M9", 230.080, 217.000],
    ["M9", 230.080, 225.000],
    ["M9", 230.080, 233.000],
    ["M9", 222.080, 217.000],
    ["M9", 222.080, 225.000],
    ["M9", 222.080, 233.000],
    ["M9", 278.080, 17.000],
    ["M9", 278.080, 25.000],
    ["M9", 278.080, 33.000],
    ["M9", 270.080, 17.000],
    ["M9", 270.080, 25.000],
    ["M9", 270.080, 33.000],
    ["M9", 278.080, 67.000],
    ["M9", 278.080, 75.000],
    ["M9", 278.080, 83.000],
    ["M9", 270.080, 67.000],
    ["M9", 270.080, 75.000],
    ["M9", 270.080, 83.000],
    ["M9", 278.080, 117.000],
    ["M9", 278.080, 125.000],
    ["M9", 278.080, 133.000],
    ["M9", 270.080, 117.000],
    ["M9", 270.080, 125.000],
    ["M9", 270.080, 133.000],
    ["M9", 278.080, 167.000],
    ["M9", 278.080, 175.000],
    ["M9", 278.080, 183.000],
    ["M9", 270.080, 167.000],
    ["M9", 270.080, 175.000],
    ["M9", 270.080, 183.000],
    ["M9", 278.080, 217.000],
    ["M9", 278.080, 225.000],
    ["M9", 278.080, 233.000],
    ["M9", 270.080, 217.000],
    ["M9", 270.080, 225.000],
    ["M9", 270.080, 233.000],
    ["M9", 326.080, 17.000],
    ["M9", 326.080, 25.000],
    ["M9", 326.080, 33.000],
    ["M9", 318.080, 17.000],
    ["M9", 318.080, 25.000],
    ["M9", 318.080, 33.000],
    ["M9", 326.080, 67.000],
    ["M9", 326.080, 75.000],
    ["M9", 326.080, 83.000],
    ["M9", 318.080, 67.000],
    ["M9", 318.080, 75.000],
    ["M9", 318.080, 83.000],
    ["M9", 326.080, 117.000],
    ["M9", 326.080, 125.000],
    ["M9", 326.080, 133.000],
    ["M9", 318.080, 117.000],
    ["M9", 318.080, 125.000],
    ["M9", 318.080, 133.000],
    ["M9", 326.080, 167.000],
    ["M9", 326.080, 175.000],
    ["M9", 326.080, 183.000],
    ["M9", 318.080, 167.000],
    ["M9", 318.080, 175.000],
    ["M9", 318.080, 183.000],
    ["M9", 326.080, 217.000],
    ["M9", 326.080, 225.000],
    ["M9", 326.080, 233.000],
    ["M9", 318.080, 217.000],
    ["M9", 318.080, 225.000],
    ["M9", 318.080, 233.000],
    ["M9", 382.080, 17.000],
    ["M9", 382.080, 25.000],
    ["M9", 382.080, 33.000],
    ["M9", 374.080, 17.000],
    ["M9", 374.080, 25.000],
    ["M9", 374.080, 33.000],
    ["M9", 382.080, 67.000],
    ["M9", 382.080, 75.000],
    ["M9", 382.080, 83.000],
    ["M9", 374.080, 67.000],
    ["M9", 374.080, 75.000],
    ["M9", 374.080, 83.000],
    ["M9", 382.080, 117.000],
    ["M9", 382.080, 125.000],
    ["M9", 382.080, 133.000],
    ["M9", 374.080, 117.000],
    ["M9", 374.080, 125.000],
    ["M9", 374.080, 133.000],
    ["M9", 382.080, 167.000],
    ["M9", 382.080, 175.000],
    ["M9", 382.080, 183.000],
    ["M9", 374.080, 167.000],
    ["M9", 374.080, 175.000],
    ["M9", 374.080, 183.000],
    ["M9", 382.080, 217.000],
    ["M9", 382.080, 225.000],
    ["M9", 382.080, 233.000],
    ["M9", 374.080, 217.000],
    ["M9", 374.080, 225.000],
    ["M9", 374.080, 233.000],
    ["M9", 430.080, 17.000],
    ["M9", 430.080, 25.000],
    ["M9", 430.080, 33.000],
    ["M9", 422.080, 17.000],
    ["M9", 422.080, 25.000],
    ["M9", 422.080, 33.000],
    ["M9", 430.080, 67.000],
    ["M9", 430.080, 75.000],
    ["M9", 430.080, 83.000],
    ["M9", 422.080, 67.000],
    ["M9", 422.080, 75.000],
    ["M9", 422.080, 83.000],
    ["M9", 430.080, 117.000],
    ["M9", 430.080, 125.000],
    ["M9", 430.080, 133.000],
    ["M9", 422.080, 117.000],
    ["M9", 422.080, 125.000],
    ["M9", 422.080, 133.000],
    ["M9", 430.080, 167.000],
    ["M9", 430.080, 175.000],
    ["M9", 430.080, 183.000],
    ["M9", 422.080, 167.000],
    ["M9", 422.080, 175.000],
    ["M9", 422.080, 183.000],
    ["M9", 430.080, 217.000],
    ["M9", 430.080, 225.000],
    ["M9", 430.080, 233.000],
    ["M9", 422.080, 217.000],
    ["M9", 422.080, 225.000],
    ["M9", 422.080, 233.000],
    ["M9", 478.080, 17.000],
    ["M9", 478.080, 25.000],
    ["M9", 478.080, 33.000],
    ["M9", 470.080, 17.000],
    ["M9", 470.080, 25.000],
    ["M9", 470.080, 33.000],
    ["M9", 478.080, 67.000],
    ["M9", 478.080, 75.000],
    ["M9", 478.080, 83.000],
    ["M9", 470.080, 67.000],
    ["M9", 470.080, 75.000],
    ["M9", 470.080, 83.000],
    ["M9", 478.080, 117.000],
    ["M9", 478.080, 125.000],
    ["M9", 478.080, 133.000],
    ["M9", 470.080, 117.000],
    ["M9", 470.080, 125.000],
    ["M9", 470.080, 133.000],
    ["M9", 478.080, 167.000],
    ["M9", 478.080, 175.000],
    ["M9", 478.080, 183.000],
    ["M9", 470.080, 167.000],
    ["M9", 470.080, 175.000],
    ["M9", 470.080, 183.000],
    ["M9", 478.080, 217.000],
    ["M9", 478.080, 225.000],
    ["M9", 478.080, 233.000],
    ["M9", 470.080, 217.000],
    ["M9", 470.080, 225.000],
    ["M9", 470.080, 233.000],
    ["M9", 526.080, 17.000],
    ["M9", 526.080, 25.000],
    ["M9", 526.080, 33.000],
    ["M9", 518.080, 17.000],
    ["M9", 518.080, 25.000],
    ["M9", 518.080, 33.000],
    ["M9", 526.080, 67.000],
    ["M9", 526.080, 75.000],
    ["M9", 526.080, 83.000],
    ["M9", 518.080, 67.000],
    ["M9", 518.080, 75.000],
    ["M9", 518.080, 83.000],
    ["M9", 526.080, 117.000],
    ["M9", 526.080, 125.000],
    ["M9", 526.080, 133.000],
    ["M9", 518.080, 117.000],
    ["M9", 518.080, 125.000],
    ["M9", 518.080, 133.000],
    ["M9", 526.080, 167.000],
    ["M9", 526.080, 175.000],
    ["M9", 526.080, 183.000],
    ["M9", 518.080, 167.000],
    ["M9", 518.080, 175.000],
    ["M9", 518.080, 183.000],
    ["M9", 526.080, 217.000],
    ["M9", 526.080, 225.000],
    ["M9", 526.080, 233.000],
    ["M9", 518.080, 217.000],
    ["M9", 518.080, 225.000],
    ["M9", 518.080, 233.000],
    ["M9", 582.080, 17.000],
    ["M9", 582.080, 25.000],
    ["M9", 582.080, 33.000],
    ["M9", 574.080, 17.000],
    ["M9", 574.080, 25.000],
    ["M9", 574.080, 33.000],
    ["M9", 582.080, 67.000],
    ["M9", 582.080, 75.000],
    ["M9", 582.080, 83.000],
    ["M9", 574.080, 67.000],
    ["M9", 574.080, 75.000],
    ["M9", 574.080, 83.000],
    ["M9", 582.080, 117.000],
    ["M9", 582.080, 125.000],
    ["M9", 582.080, 133.000],
    ["M9", 574.080, 117.000],
    ["M9", 574.080, 125.000],
    ["M9", 574.080, 133.000],
    ["M9", 582.080, 167.000],
    ["M9", 582.080, 175.000],
    ["M9", 582.080, 183.000],
    ["M9", 574.080, 167.000],
    ["M9", 574.080, 175.000],
    ["M9", 574.080, 183.000],
    ["M9", 582.080, 217.000],
    ["M9", 582.080, 225.000],
    ["M9", 582.080, 233.000],
    ["M9", 574.080, 217.000],
    ["M9", 574.080, 225.000],
    ["M9", 574.080, 233.000],
    ["M9", 630.080, 17.000],
    ["M9", 630.080, 25.000],
    ["M9", 630.080, 33.000],
    ["M9", 622.080, 17.000],
    ["M9", 622.080, 25.000],
    ["M9", 622.080, 33.000],
    ["M9", 630.080, 67.000],
    ["M9", 630.080, 75.000],
    ["M9", 630.080, 83.000],
    ["M9", 622.080, 67.000],
    ["M9", 622.080, 75.000],
    ["M9", 622.080, 83.000],
    ["M9", 630.080, 117.000],
    ["M9", 630.080, 125.000],
    ["M9", 630.080, 133.000],
    ["M9", 622.080, 117.000],
    ["M9", 622.080, 125.000],
    ["M9", 622.080, 133.000],
    ["M9", 630.080, 167.000],
    ["M9", 630.080, 175.000],
    ["M9", 630.080, 183.000],
    ["M9", 622.080, 167.000],
    ["M9", 622.080, 175.000],
    ["M9", 622.080, 183.000],
    ["M9", 630.080, 217.000],
    ["M9", 630.080, 225.000],
    ["M9", 630.080, 233.000],
    ["M9", 622.080, 217.000],
    ["M9", 622.080, 225.000],
    ["M9", 622.080, 233.000],
    ["M9", 678.080, 17.000],
    ["M9", 678.080, 25.000],
    ["M9", 678.080, 33.000],
    ["M9", 670.080, 17.000],
    ["M9", 670.080, 25.000],
    ["M9", 670.080, 33.000],
    ["M9", 678.080, 67.000],
    ["M9", 678.080, 75.000],
    ["M9", 678.080, 83.000],
    ["M9", 670.080, 67.000],
    ["M9", 670.080, 75.000],
    ["M9", 670.080, 83.000],
    ["M9", 678.080, 117.000],
    ["M9", 678.080, 125.000],
    ["M9", 678.080, 133.000],
    ["M9", 670.080, 117.000],
    ["M9", 670.080, 125.000],
    ["M9", 670.080, 133.000],
    ["M9", 678.080, 167.000],
    ["M9", 678.080, 175.000],
    ["M9", 678.080, 183.000],
    ["M9", 670.080, 167.000],
    ["M9", 670.080, 175.000],
    ["M9", 670.080, 183.000],
    ["M9", 678.080, 217.000],
    ["M9", 678.080, 225.000],
    ["M9", 678.080, 233.000],
    ["M9", 670.080, 217.000],
    ["M9", 670.080, 225.000],
    ["M9", 670.080, 233.000],
    ["M9", 726.080, 17.000],
    ["M9", 726.080, 25.000],
    ["M9", 726.080, 33.000],
    ["M9", 718.080, 17.000],
    ["M9", 718.080, 25.000],
    ["M9", 718.080, 33.000],
    ["M9", 726.080, 67.000],
    ["M9", 726.080, 75.000],
    ["M9", 726.080, 83.000],
    ["M9", 718.080, 67.000],
    ["M9", 718.080, 75.000],
    ["M9", 718.080, 83.000],
    ["M9", 726.080, 117.000],
    ["M9", 726.080, 125.000],
    ["M9", 726.080, 133.000],
    ["M9", 718.080, 117.000],
    ["M9", 718.080, 125.000],
    ["M9", 718.080, 133.000],
    ["M9", 726.080, 167.000],
    ["M9", 726.080, 175.000],
    ["M9", 726.080, 183.000],
    ["M9", 718.080, 167.000],
    ["M9", 718.080, 175.000],
    ["M9", 718.080, 183.000],
    ["M9", 726.080, 217.000],
    ["M9", 726.080, 225.000],
    ["M9", 726.080, 233.000],
    ["M9", 718.080, 217.000],
    ["M9", 718.080, 225.000],
    ["M9", 718.080, 233.000],
    ["M9", 782.080, 17.000],
    ["M9", 782.080, 25.000],
    ["M9", 782.080, 33.000],
    ["M9", 774.080, 17.000],
    ["M9", 774.080, 25.000],
    ["M9", 774.080, 33.000],
    ["M9", 782.080, 67.000],
    ["M9", 782.080, 75.000],
    ["M9", 782.080, 83.000],
    ["M9", 774.080, 67.000],
    ["M9", 774.080, 75.000],
    ["M9", 774.080, 83.000],
    ["M9", 782.080, 117.000],
    ["M9", 782.080, 125.000],
    ["M9", 782.080, 133.000],
    ["M9", 774.080, 117.000],
    ["M9", 774.080, 125.000],
    ["M9", 774.080, 133.000],
    ["M9", 782.080, 167.000],
    ["M9", 782.080, 175.000],
    ["M9", 782.080, 183.000],
    ["M9", 774.080, 167.000],
    ["M9", 774.080, 175.000],
    ["M9", 774.080, 183.000],
    ["M9", 782.080, 217.000],
    ["M9", 782.080, 225.000],
    ["M9", 782.080, 233.000],
    ["M9", 774.080, 217.000],
    ["M9", 774.080, 225.000],
    ["M9", 774.080, 233.000],
    ["M9", 830.080, 17.000],
    ["M9", 830.080, 25.000],
    ["M9", 830.080, 33.000],
    ["M9", 822.080, 17.000],
    ["M9", 822.080, 25.000],
    ["M9", 822.080, 33.000],
    ["M9", 830.080, 67.000],
    ["M9", 830.080, 75.000],
    ["M9", 830.080, 83.000],
    ["M9", 822.080, 67.000],
    ["M9", 822.080, 75.000],
    ["M9", 822.080, 83.000],
    ["M9", 830.080, 117.000],
    ["M9", 830.080, 125.000],
    ["M9", 830.080, 133.000],
    ["M9", 822.080, 117.000],
    ["M9", 822.080, 125.000],
    ["M9", 822.080, 133.000],
    ["M9", 830.080, 167.000],
    ["M9", 830.080, 175.000],
    ["M9", 830.080, 183.000],
    ["M9", 822.080, 167.000],
    ["M9", 822.080, 175.000],
    ["M9", 822.080, 183.000],
    ["M9", 830.080, 217.000],
    ["M9", 830.080, 225.000],
    ["M9", 830.080, 233.000],
    ["M9", 822.080, 217.000],
    ["M9", 822.080, 225.000],
    ["M9", 822.080, 233.000],
    ["M9", 878.080, 17.000],
    ["M9", 878.080, 25.000],
    ["M9", 878.080, 33.000],
    ["M9", 870.080, 17.000],
    ["M9", 870.080, 25.000],
    ["M9", 870.080, 33.000],
    ["M9", 878.080, 67.000],
    ["M9", 878.080, 75.000],
    ["M9", 878.080, 83.000],
    ["M9", 870.080, 67.000],
    ["M9", 870.080, 75.000],
    ["M9", 870.080, 83.000],
    ["M9", 878.080, 117.000],
    ["M9", 878.080, 125.000],
    ["M9", 878.080, 133.000],
    ["M9", 870.080, 117.000],
    ["M9", 870.080, 125.000],
    ["M9", 870.080, 133.000],
    ["M9", 878.080, 167.000],
    ["M9", 878.080, 175.000],
    ["M9", 878.080, 183.000],
    ["M9", 870.080, 167.000],
    ["M9", 870.080, 175.000],
    ["M9", 870.080, 183.000],
    ["M9", 878.080, 217.000],
    ["M9", 878.080, 225.000],
    ["M9", 878.080, 233.000],
    ["M9", 870.080, 217.000],
    ["M9", 870.080, 225.000],
    ["M9", 870.080, 233.000],
    ["M9", 926.080, 17.000],
    ["M9", 926.080, 25.000],
    ["M9", 926.080, 33.000],
    ["M9", 918.080, 17.000],
    ["M9", 918.080, 25.000],
    ["M9", 918.080, 33.000],
    ["M9", 926.080, 67.000],
    ["M9", 926.080, 75.000],
    ["M9", 926.080, 83.000],
    ["M9", 918.080, 67.000],
    ["M9", 918.080, 75.000],
    ["M9", 918.080, 83.000],
    ["M9", 926.080, 117.000],
    ["M9", 926.080, 125.000],
    ["M9", 926.080, 133.000],
    ["M9", 918.080, 117.000],
    ["M9", 918.080, 125.000],
    ["M9", 918.080, 133.000],
    ["M9", 926.080, 167.000],
    ["M9", 926.080, 175.000],
    ["M9", 926.080, 183.000],
    ["M9", 918.080, 167.000],
    ["M9", 918.080, 175.000],
    ["M9", 918.080, 183.000],
    ["M9", 926.080, 217.000],
    ["M9", 926.080, 225.000],
    ["M9", 926.080, 233.000],
    ["M9", 918.080, 217.000],
    ["M9", 918.080, 225.000],
    ["M9", 918.080, 233.000],
]
sources.VSS = [
    ["M9", 50.080, 42.000],
    ["M9", 50.080, 50.000],
    ["M9", 50.080, 58.000],
    ["M9", 42.080, 42.000],
    ["M9", 42.080, 50.000],
    ["M9", 42.080, 58.000],
    ["M9", 50.080, 92.000],
    ["M9", 50.080, 100.000],
    ["M9", 50.080, 108.000],
    ["M9", 42.080, 92.000],
    ["M9", 42.080, 100.000],
    ["M9", 42.080, 108.000],
    ["M9", 50.080, 142.000],
    ["M9", 50.080, 150.000],
    ["M9", 50.080, 158.000],
    ["M9", 42.080, 142.000],
    ["M9", 42.080, 150.000],
    ["M9", 42.080, 158.000],
    ["M9", 50.080, 192.000],
    ["M9", 50.080, 200.000],
    ["M9", 50.080, 208.000],
    ["M9", 42.080, 192.000],
    ["M9", 42.080, 200.000],
    ["M9", 42.080, 208.000],
    ["M9", 50.080, 242.000],
    ["M9", 50.080, 250.000],
    ["M9", 42.080, 242.000],
    ["M9", 42.080, 250.000],
    ["M9", 106.080, 42.000],
    ["M9", 106.080, 50.000],
    ["M9", 106.080, 58.000],
    ["M9", 98.080, 42.000],
    ["M9", 98.080, 50.000],
    ["M9", 98.080, 58.000],
    ["M9", 106.080, 92.000],
    ["M9", 106.080, 100.000],
    ["M9", 106.080, 108.000],
    ["M9", 98.080, 92.000],
    ["M9", 98.080, 100.000],
    ["M9", 98.080, 108.000],
    ["M9", 106.080, 142.000],
    ["M9", 106.080, 150.000],
    ["M9", 106.080, 158.000],
    ["M9", 98.080, 142.000],
    ["M9", 98.080, 150.000],
    ["M9", 98.080, 158.000],
    ["M9", 106.080, 192.000],
    ["M9", 106.080, 200.000],
    ["M9", 106.080, 208.000],
    ["M9", 98.080, 192.000],
    ["M9", 98.080, 200.000],
    ["M9", 98.080, 208.000],
    ["M9", 106.080, 242.000],
    ["M9", 106.080, 250.000],
    ["M9", 98.080, 242.000],
    ["M9", 98.080, 250.000],
    ["M9", 154.080, 42.000],
    ["M9", 154.080, 50.000],
    ["M9", 154.080, 58.000],
    ["M9", 146.080, 42.000],
    ["M9", 146.080, 50.000],
    ["M9", 146.080, 58.000],
    ["M9", 154.080, 92.000],
    ["M9", 154.080, 100.000],
    ["M9", 154.080, 108.000],
    ["M9", 146.080, 92.000],
    ["M9", 146.080, 100.000],
    ["M9", 146.080, 108.000],
    ["M9", 154.080, 142.000],
    ["M9", 154.080, 150.000],
    ["M9", 154.080, 158.000],
    ["M9", 146.080, 142.000],
    ["M9", 146.080, 150.000],
    ["M9", 146.080, 158.000],
    ["M9", 154.080, 192.000],
    ["M9", 154.080, 200.000],
    ["M9", 154.080, 208.000],
    ["M9", 146.080, 192.000],
    ["M9", 146.080, 200.000],
    ["M9", 146.080, 208.000],
    ["M9", 154.080, 242.000],
    ["M9", 154.080, 250.000],
    ["M9", 146.080, 242.000],
    ["M9", 146.080, 250.000],
    ["M9", 202.080, 42.000],
    ["M9", 202.080, 50.000],
    ["M9", 202.080, 58.000],
    ["M9", 194.080, 42.000],
    ["M9", 194.080, 50.000],
    ["M9", 194.080, 58.000],
    ["M9", 202.080, 92.000],
    ["M9", 202.080, 100.000],
    ["M9", 202.080, 108.000],
    ["M9", 194.080, 92.000],
    ["M9", 194.080, 100.000],
    ["M9", 194.080, 108.000],
    ["M9", 202.080, 142.000],
    ["M9", 202.080, 150.000],
    ["M9", 202.080, 158.000],
    ["M9", 194.080, 142.000],
    ["M9", 194.080, 150.000],
    ["M9", 194.080, 158.000],
    ["M9", 202.080, 192.000],
    ["M9", 202.080, 200.000],
    ["M9", 202.080, 208.000],
    ["M9", 194.080, 192.000],
    ["M9", 194.080, 200.000],
    ["M9", 194.080, 208.000],
    ["M9", 202.080, 242.000],
    ["M9", 202.080, 250.000],
    ["M9", 194.080, 242.000],
    ["M9", 194.080, 250.000],
    ["M9", 250.080, 42.000],
    ["M9", 250.080, 50.000],
    ["M9", 250.080, 58.000],
    ["M9", 242.080, 42.000],
    ["M9", 242.080, 50.000],
    ["M9", 242.080, 58.000],
    ["M9", 250.080, 92.000],
    ["M9", 250.080, 100.000],
    ["M9", 250.080, 108.000],
    ["M9", 242.080, 92.000],
    ["M9", 242.080, 100.000],
    ["M9", 242.080, 108.000],
    ["M9", 250.080, 142.000],
    ["M9", 250.080, 150.000],
    ["M9", 250.080, 158.000],
    ["M9", 242.080, 142.000],
    ["M9", 242.080, 150.000],
    ["M9", 242.080, 158.000],
    ["M9", 250.080, 192.000],
    ["M9", 250.080, 200.000],
    ["M9", 250.080, 208.000],
    ["M9", 242.080, 192.000],
    ["M9", 242.080, 200.000],
    ["M9", 242.080, 208.000],
    ["M9", 250.080, 242.000],
    ["M9", 250.080, 250.000],
    ["M9", 242.080, 242.000],
    ["M9", 242.080, 250.000],
    ["M9", 306.080, 42.000],
    ["M9", 306.080, 50.000],
    ["M9", 306.080, 58.000],
    ["M9", 298.080, 42.000],
    ["M9", 298.080, 50.000],
    ["M9", 298.080, 58.000],
    ["M9", 306.080, 92.000],
    ["M9", 306.080, 100.000],
    ["M9", 306.080, 108.000],
    ["M9", 298.080, 92.000],
    ["M9", 298.080, 100.000],
    ["M9", 298.080, 108.000],
    ["M9", 306.080, 142.000],
    ["M9", 306.080, 150.000],
    ["M9", 306.080, 158.000],
    ["M9", 298.080, 142.000],
    ["M9", 298.080, 150.000],
    ["M9", 298.080, 158.000],
    ["M9", 306.080, 192.000],
    ["M9", 306.080, 200.000],
    ["M9", 306.080, 208.000],
    ["M9", 298.080, 192.000],
    ["M9", 298.080, 200.000],
    ["M9", 298.080, 208.000],
    ["M9", 306.080, 242.000],
    ["M9", 306.080, 250.000],
    ["M9", 298.080, 242.000],
    ["M9", 298.080, 250.000],
    ["M9", 354.080, 42.000],
    ["M9", 354.080, 50.000],
    ["M9", 354.080, 58.000],
    ["M9", 346.080, 42.000],
    ["M9", 346.080, 50.000],
    ["M9", 346.080, 58.000],
    ["M9", 354.080, 92.000],
    ["M9", 354.080, 100.000],
    ["M9", 354.080, 108.000],
    ["M9", 346.080, 92.000],
    ["M9", 346.080, 100.000],
    ["M9", 346.080, 108.000],
    ["M9", 354.080, 142.000],
    ["M9", 354.080, 150.000],
    ["M9", 354.080, 158.000],
    ["M9", 346.080, 142.000],
    ["M9", 346.080, 150.000],
    ["M9", 346.080, 158.000],
    ["M9", 354.080, 192.000],
    ["M9", 354.080, 200.000],
    ["M9", 354.080, 208.000],
    ["M9", 346.080, 192.000],
    ["M9", 346.080, 200.000],
    ["M9", 346.080, 208.000],
    ["M9", 354.080, 242.000],
    ["M9", 354.080, 250.000],
    ["M9", 346.080, 242.000],
    ["M9", 346.080, 250.000],
    ["M9", 402.080, 42.000],
    ["M9", 402.080, 50.000],
    ["M9", 402.080, 58.000],
    ["M9", 394.080, 42.000],
    ["M9", 394.080, 50.000],
    ["M9", 394.080, 58.000],
    ["M9", 402.080, 92.000],
    ["M9", 402.080, 100.000],
    ["M9", 402.080, 108.000],
    ["M9", 394.080, 92.000],
    ["M9", 394.080, 100.000],
    ["M9", 394.080, 108.000],
    ["M9", 402.080, 142.000],
    ["M9", 402.080, 150.000],
    ["M9", 402.080, 158.000],
    ["M9", 394.080, 142.000],
    ["M9", 394.080, 150.000],
    ["M9", 394.080, 158.000],
    ["M9", 402.080, 192.000],
    ["M9", 402.080, 200.000],
    ["M9", 402.080, 208.000],
    ["M9", 394.080, 192.000],
    ["M9", 394.080, 200.000],
    ["M9", 394.080, 208.000],
    ["M9", 402.080, 242.000],
    ["M9", 402.080, 250.000],
    ["M9", 394.080, 242.000],
    ["M9", 394.080, 250.000],
    ["M9", 450.080, 42.000],
    ["M9", 450.080, 50.000],
    ["M9", 450.080, 58.000],
    ["M9", 442.080, 42.000],
    ["M9", 442.080, 50.000],
    ["M9", 442.080, 58.000],
    ["M9", 450.080, 92.000],
    ["M9", 450.080, 100.000],
    ["M9", 450.080, 108.000],
    ["M9", 442.080, 92.000],
    ["M9", 442.080, 100.000],
    ["M9", 442.080, 108.000],
    ["M9", 450.080, 142.000],
    ["M9", 450.080, 150.000],
    ["M9", 450.080, 158.000],
    ["M9", 442.080, 142.000],
    ["M9", 442.080, 150.000],
    ["M9", 442.080, 158.000],
    ["M9", 450.080, 192.000],
    ["M9", 450.080, 200.000],
    ["M9", 450.080, 208.000],
    ["M9", 442.080, 192.000],
    ["M9", 442.080, 200.000],
    ["M9", 442.080, 208.000],
    ["M9", 450.080, 242.000],
    ["M9", 450.080, 250.000],
    ["M9", 442.080, 242.000],
    ["M9", 442.080, 250.000],
    ["M9", 506.080, 42.000],
    ["M9", 506.080, 50.000],
    ["M9", 506.080, 58.000],
    ["M9", 498.080, 42.000],
    ["M9", 498.080, 50.000],
    ["M9", 498.080, 58.000],
    ["M9", 506.080, 92.000],
    ["M9", 506.080, 100.000],
    ["M9", 506.080, 108.000],
    ["M9", 498.080, 92.000],
    ["M9", 498.080, 100.000],
    ["M9", 498.080, 108.000],
    ["M9", 506.080, 142.000],
    ["M9", 506.080, 150.000],
    ["M9", 506.080, 158.000],
    ["M9", 498.080, 142.000],
    ["M9", 498.080, 150.000],
    ["M9", 498.080, 158.000],
    ["M9", 506.080, 192.000],
    ["M9", 506.080, 200.000],
    ["M9", 506.080, 208.000],
    ["M9", 498.080, 192.000],
    ["M9", 498.080, 200.000],
    ["M9", 498.080, 208.000],
    ["M9", 506.080, 242.000],
    ["M9", 506.080, 250.000],
    ["M9", 498.080, 242.000],
    ["M9", 498.080, 250.000],
    ["M9", 554.080, 42.000],
    ["M9", 554.080, 50.000],
    ["M9", 554.080, 58.000],
    ["M9", 546.080, 42.000],
    ["M9", 546.080, 50.000],
    ["M9", 546.080, 58.000],
    ["M9", 554.080, 92.000],
    ["M9", 554.080, 100.000],
    ["M9", 554.080, 108.000],
    ["M9", 546.080, 92.000],
    ["M9", 546.080, 100.000],
    ["M9", 546.080, 108.000],
    ["M9", 554.080, 142.000],
    ["M9", 554.080, 150.000],
    ["M9", 554.080, 158.000],
    ["M9", 546.080, 142.000],
    ["M9", 546.080, 150.000],
    ["M9", 546.080, 158.000],
    ["M9", 554.080, 192.000],
    ["M9", 554.080, 200.000],
    ["M9", 554.080, 208.000],
    ["M9", 546.080, 192.000],
    ["M9", 546.080, 200.000],
    ["M9", 546.080, 208.000],
    ["M9", 554.080, 242.000],
    ["M9", 554.080, 250.000],
    ["M9", 546.080, 242.000],
    ["M9", 546.080, 250.000],
    ["M9", 602.080, 42.000],
    ["M9", 602.080, 50.000],
    ["M9", 602.080, 58.000],
    ["M9", 594.080, 42.000],
    ["M9", 594.080, 50.000],
    ["M9", 594.080, 58.000],
    ["M9", 602.080, 92.000],
    ["M9", 602.080, 100.000],
    ["M9", 602.080, 108.000],
    ["M9", 594.080, 92.000],
    ["M9", 594.080, 100.000],
    ["M9", 594.080, 108.000],
    ["M9", 602.080, 142.000],
    ["M9", 602.080, 150.000],
    ["M9", 602.080, 158.000],
    ["M9", 594.080, 142.000],
    ["M9", 594.080, 150.000],
    ["M9", 594.080, 158.000],
    ["M9", 602.080, 192.000],
    ["M9", 602.080, 200.000],
    ["M9", 602.080, 208.000],
    ["M9", 594.080, 192.000],
    ["M9", 594.080, 200.000],
    ["M9", 594.080, 208.000],
    ["M9", 602.080, 242.000],
    ["M9", 602.080, 250.000],
    ["M9", 594.080, 242.000],
    ["M9", 594.080, 250.000],
    ["M9", 650.080, 42.000],
    ["M9", 650.080, 50.000],
    ["M9", 650.080, 58.000],
    ["M9", 642.080, 42.000],
    ["M9", 642.080, 50.000],
    ["M9", 642.080, 58.000],
    ["M9", 650.080, 92.000],
    ["M9", 650.080, 100.000],
    ["M9", 650.080, 108.000],
    ["M9", 642.080, 92.000],
    ["M9", 642.080, 100.000],
    ["M9", 642.080, 108.000],
    ["M9", 650.080, 142.000],
    ["M9", 650.080, 150.000],
    ["M9", 650.080, 158.000],
    ["M9", 642.080, 142.000],
    ["M9", 642.080, 150.000],
    ["M9", 642.080, 158.000],
    ["M9", 650.080, 192.000],
    ["M9", 650.080, 200.000],
    ["M9", 650.080, 208.000],
    ["M9", 642.080, 192.000],
    ["M9", 642.080, 200.000],
    ["M9", 642.080, 208.000],
    ["M9", 650.080, 242.000],
    ["M9", 650.080, 250.000],
    ["M9", 642.080, 242.000],
    ["M9", 642.080, 250.000],
    ["M9", 706.080, 42.000],
    ["M9", 706.080, 50.000],
    ["M9", 706.080, 58.000],
    ["M9", 698.080, 42.000],
    ["M9", 698.080, 50.000],
    ["M9", 698.080, 58.000],
    ["M9", 706.080, 92.000],
    ["M9", 706.080, 100.000],
    ["M9", 706.080, 108.000],
    ["M9", 698.080, 92.000],
    ["M9", 698.080, 100.000],
    ["M9", 698.080, 108.000],
    ["M9", 706.080, 142.000],
    ["M9", 706.080, 150.000],
    ["M9", 706.080, 158.000],
    ["M9", 698.080, 142.000],
    ["M9", 698.080, 150.000],
    ["M9", 698.080, 158.000],
    ["M9", 706.080, 192.000],
    ["M9", 706.080, 200.000],
    ["M9", 706.080, 208.000],
    ["M9", 698.080, 192.000],
    ["M9", 698.080, 200.000],
    ["M9", 698.080, 208.000],
    ["M9", 706.080, 242.000],
    ["M9", 706.080, 250.000],
    ["M9", 698.080, 242.000],
    ["M9", 698.080, 250.000],
    ["M9", 754.080, 42.000],
    ["M9", 754.080, 50.000],
    ["M9", 754.080, 58.000],
    ["M9", 746.080, 42.000],
    ["M9", 746.080, 50.000],
    ["M9", 746.080, 58.000],
    ["M9", 754.080, 92.000],
    ["M9", 754.080, 100.000],
    ["M9", 754.080, 108.000],
    ["M9", 746.080, 92.000],
    ["M9", 746.080, 100.000],
    ["M9", 746.080, 108.000],
    ["M9", 754.080, 142.000],
    ["M9", 754.080, 150.000],
    ["M9", 754.080, 158.000],
    ["M9", 746.080, 142.000],
    ["M9", 746.080, 150.000],
    ["M9", 746.080, 158.000],
    ["M9", 754.080, 192.000],
    ["M9", 754.080, 200.000],
    ["M9", 754.080, 208.000],
    ["M9", 746.080, 192.000],
    ["M9", 746.080, 200.000],
    ["M9", 746.080, 208.000],
    ["M9", 754.080, 242.000],
    ["M9", 754.080, 250.000],
    ["M9", 746.080, 242.000],
    ["M9", 746.080, 250.000],
    ["M9", 802.080, 42.000],
    ["M9", 802.080, 50.000],
    ["M9", 802.080, 58.000],
    ["M9", 794.080, 42.000],
    ["M9", 794.080, 50.000],
    ["M9", 794.080, 58.000],
    ["M9", 802.080, 92.000],
    ["M9", 802.080, 100.000],
    ["M9", 802.080, 108.000],
    ["M9", 794.080, 92.000],
    ["M9", 794.080, 100.000],
    ["M9", 794.080, 108.000],
    ["M9", 802.080, 142.000],
    ["M9", 802.080, 150.000],
    ["M9", 802.080, 158.000],
    ["M9", 794.080, 142.000],
    ["M9", 794.080, 150.000],
    ["M9", 794.080, 158.000],
    ["M9", 802.080, 192.000],
    ["M9", 802.080, 200.000],
    ["M9", 802.080, 208.000],
    ["M9", 794.080, 192.000],
    ["M9", 794.080, 200.000],
    ["M9", 794.080, 208.000],
    ["M9", 802.080, 242.000],
    ["M9", 802.080, 250.000],
    ["M9", 794.080, 242.000],
    ["M9", 794.080, 250.000],
    ["M9", 850.080, 42.000],
    ["M9", 850.080, 50.000],
    ["M9", 850.080, 58.000],
    ["M9", 842.080, 42.000],
    ["M9", 842.080, 50.000],
    ["M9", 842.080, 58.000],
    ["M9", 850.080, 92.000],
    ["M9", 850.080, 100.000],
    ["M9", 850.080, 108.000],
    ["M9", 842.080, 92.000],
    ["M9", 842.080, 100.000],
    ["M9", 842.080, 108.000],
    ["M9", 850.080, 142.000],
    ["M9", 850.080, 150.000],
    ["M9", 850.080, 158.000],
    ["M9", 842.080, 142.000],
    ["M9", 842.080, 150.000],
    ["M9", 842.080, 158.000],
    ["M9", 850.080, 192.000],
    ["M9", 850.080, 200.000],
    ["M9", 850.080, 208.000],
    ["M9", 842.080, 192.000],
    ["M9", 842.080, 200.000],
    ["M9", 842.080, 208.000],
    ["M9", 850.080, 242.000],
    ["M9", 850.080, 250.000],
    ["M9", 842.080, 242.000],
    ["M9", 842.080, 250.000],
    ["M9", 906.080, 42.000],
    ["M9", 906.080, 50.000],
    ["M9", 906.080, 58.000],
    ["M9", 898.080, 42.000],
    ["M9", 898.080, 50.000],
    ["M9", 898.080, 58.000],
    ["M9", 906.080, 92.000],
    ["M9", 906.080, 100.000],
    ["M9", 906.080, 108.000],
    ["M9", 898.080, 92.000],
    ["M9", 898.080, 100.000],
    ["M9", 898.080, 108.000],
    ["M9", 906.080, 142.000],
    ["M9", 906.080, 150.000],
    ["M9", 906.080, 158.000],
    ["M9", 898.080, 142.000],
    ["M9", 898.080, 150.000],
    ["M9", 898.080, 158.000],
    ["M9", 906.080, 192.000],
    ["M9", 906.080, 200.000],
    ["M9", 906.080, 208.000],
    ["M9", 898.080, 192.000],
    ["M9", 898.080, 200.000],
    ["M9", 898.080, 208.000],
    ["M9", 906.080, 242.000],
    ["M9", 906.080, 250.000],
    ["M9", 898.080, 242.000],
    ["M9", 898.080, 250.000],
    ["M9", 954.080, 42.000],
    ["M9", 954.080, 50.000],
    ["M9", 954.080, 58.000],
    ["M9", 946.080, 42.000],
    ["M9", 946.080, 50.000],
    ["M9", 946.080, 58.000],
    ["M9", 954.080, 92.000],
    ["M9", 954.080, 100.000],
    ["M9", 954.080, 108.000],
    ["M9", 946.080, 92.000],
    ["M9", 946.080, 100.000],
    ["M9", 946.080, 108.000],
    ["M9", 954.080, 142.000],
    ["M9", 954.080, 150.000],
    ["M9", 954.080, 158.000],
    ["M9", 946.080, 142.000],
    ["M9", 946.080, 150.000],
    ["M9", 946.080, 158.000],
    ["M9", 954.080, 192.000],
    ["M9", 954.080, 200.000],
    ["M9", 954.080, 208.000],
    ["M9", 946.080, 192.000],
    ["M9", 946.080, 200.000],
    ["M9", 946.080, 208.000],
    ["M9", 954.080, 242.000],
    ["M9", 954.080, 250.000],
    ["M9", 946.080, 242.000],
    ["M9", 946.080, 250.000],
]
