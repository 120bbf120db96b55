# times in ps, capacitances in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode holds scan enable high
set_case_analysis 1 [get_ports scan_en]
# shift mode opens every clock gate
set_case_analysis 1 [get_ports test_mode]

# a buffer in the neighbor or the top drives each input, and each output
# sees one input pin across the channel
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

proc slot_ports {bus slots first last} {
    set width [expr {[llength [get_ports $bus\[*\]]] / $slots}]
    set names {}
    for {set index [expr {$first * $width}]} {$index < ($last + 1) * $width} {incr index} {
        lappend names "$bus\[$index\]"
    }
    return [get_ports $names]
}

# lane feed-throughs, bounded as in func mode
# One low-Vt buffer stage a tile lets the lane from the lane head cross seven
# tiles in one cycle, so every feed-through is held to 80 ps.
set feed_through 80
# feed slots 1 to 7 leave as east slots 0 to 6
set_max_delay $feed_through -from [slot_ports west_feed_in 8 1 7] -to [slot_ports east_feed_out 8 0 6]
# east return slots 0 to 6 leave as west slots 1 to 7
set_max_delay $feed_through -from [slot_ports east_return_in 7 0 6] -to [slot_ports west_return_out 8 1 7]

# own lane, clk
# At tile 7 the lane has left the lane head register (60 ps), reached tile 0
# (30 ps) and crossed seven feed-throughs (560 ps), so it arrives 650 ps into
# the cycle. The own return slot needs the same 560 ps back, 30 ps to the lane
# head and 10 ps of setup there.
set lane_arrival 650
set_input_delay {*}$core -max $lane_arrival [slot_ports west_feed_in 8 0 0]
set_input_delay {*}$core -min 0 [slot_ports west_feed_in 8 0 0]
set_output_delay {*}$core -max 600 [slot_ports west_return_out 8 0 0]
set_output_delay {*}$core -min 0 [slot_ports west_return_out 8 0 0]
set_output_delay {*}$core -max 0 [slot_ports east_feed_out 8 7 7]
set_output_delay {*}$core -min 0 [slot_ports east_feed_out 8 7 7]

# control broadcast, clk
# The broadcast is captured here and fed through. Its output delay leaves the
# feed-through its 80 ps after the late arrival and the setup uncertainty.
set_input_delay {*}$core -max $lane_arrival [get_ports west_control_in*]
set_input_delay {*}$core -min 0 [get_ports west_control_in*]
set_output_delay {*}$core -max [expr {1000 - 30 - $lane_arrival - $feed_through}] [get_ports east_control_out*]
set_output_delay {*}$core -min 0 [get_ports east_control_out*]

# neighbor exchange, clk
# The wrap link from tile 7 to tile 0 takes 700 ps of the cycle. The sending
# tile keeps 160 ps from its clock to the port, and the receiving tile 110 ps
# from the port to its register, which the word reaches through one select.
set neighbor_send 160
set neighbor_receive 110
set_input_delay {*}$core -max [expr {1000 - 30 - $neighbor_receive}] [get_ports {west_neighbor_in* east_neighbor_in*}]
set_output_delay {*}$core -max [expr {1000 - 30 - $neighbor_send}] [get_ports {west_neighbor_out* east_neighbor_out*}]

# The sending tile keeps at least 50 ps between its clock and the port at FF,
# and the receiving tile holds against 40 ps, so each link allows 10 ps of
# skew between the two tiles' clocks at FF (the tree stage puts all eight
# tile pins within 2.1 ps). The receiving window cannot start at 0: the
# neighbor capture paths then miss hold at FF by more than their setup slack
# at SS can give (runs/024).
set neighbor_send_least 50
set neighbor_receive_least 40
set_input_delay {*}$core -min $neighbor_receive_least [get_ports {west_neighbor_in* east_neighbor_in*}]
set_output_delay {*}$core -min [expr {-$neighbor_send_least}] [get_ports {west_neighbor_out* east_neighbor_out*}]

# reset and position, clk
# The top's reset register reaches tile 7 along the south channel in about
# 440 ps after its clock-to-output. The position comes from tie cells in the
# top beside the tile's south edge and never switches.
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 100 [get_ports tile_index*]
set_input_delay {*}$core -min 0 [get_ports tile_index*]

# scan chains 0 to 14, clk
# Shift runs at 100 MHz, and each side of a hop between tiles takes the top's
# scan budget of 4.5 ns.
set core_chains {}
set core_chain_outputs {}
set ring_chains {}
set ring_chain_outputs {}
foreach port [get_ports {west_scan_in* east_scan_out*}] {
    regexp {^(\w+)\[(\d+)\]$} [get_name $port] -> bus chain
    set domain [expr {$chain == 15 ? "ring" : "core"}]
    set direction [expr {$bus eq "west_scan_in" ? "chains" : "chain_outputs"}]
    lappend ${domain}_$direction $port
}
set scan_outside 4500
set_input_delay {*}$core -max $scan_outside $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max $scan_outside $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs

# scan return feed-through, held like the lanes
set_max_delay $feed_through -from [get_ports east_scan_return_in*] -to [get_ports west_scan_return_out*]

# register ring, ring_clk
# Ring ports follow the top's ring budget of 4.5 ns on each side of a link.
set ring_outside 4500
set_input_delay {*}$ring -max $ring_outside [get_ports {west_ring_in* east_ring_return_in* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {west_ring_in* east_ring_return_in* ring_rst_n}]
set_output_delay {*}$ring -max $ring_outside [get_ports {east_ring_out* west_ring_return_out*}]
set_output_delay {*}$ring -min 0 [get_ports {east_ring_out* west_ring_return_out*}]

# scan chain 15 carries the ring domain
set_input_delay {*}$ring -max $ring_outside $ring_chains
set_input_delay {*}$ring -min 0 $ring_chains
set_output_delay {*}$ring -max $ring_outside $ring_chain_outputs
set_output_delay {*}$ring -min 0 $ring_chain_outputs

# crossings between clk and ring_clk
# The handshake moves a snapshot that stays stable while its request passes a
# two-flop synchronizer, so one clk period bounds every crossing path.
# snapshot and request into the core within one clk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# acknowledge and reset sample back to the ring, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so a hold check from ring_clk to clk means nothing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# nor one from clk to ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
