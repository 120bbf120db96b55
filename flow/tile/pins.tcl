# edge pins: every east pin sits on the layer and track of the west pin that
# its neighbor joins, so tiles connect straight across the channel

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# west port and its east twin, in order from the south end
set neighbor_twins {
    west_neighbor_in east_neighbor_out
    west_neighbor_out east_neighbor_in
}
set ring_twins {
    west_ring_in east_ring_out
    west_ring_return_out east_ring_return_in
}
set scan_twins {
    west_scan_in east_scan_out
    west_scan_return_out east_scan_return_in
}
set lane_twins {
    west_control_in east_control_out
    west_feed_in east_feed_out
    west_return_out east_return_in
}

proc port_width {name} {
    return [llength [get_ports -quiet $name\[*\]]]
}

# bit b of every slot of a lane bus next to each other, so that a feed-through
# from slot j + 1 to slot j moves by one pin
proc bus_pairs {west east slots} {
    set width [expr {[port_width $west] / $slots}]
    set pairs {}
    for {set bit 0} {$bit < $width} {incr bit} {
        for {set slot 0} {$slot < $slots} {incr slot} {
            set index [expr {$slot * $width + $bit}]
            set twin [expr {$index < [port_width $east] ? "$east\[$index\]" : ""}]
            lappend pairs [list "$west\[$index\]" $twin]
        }
    }
    return $pairs
}

proc twin_pairs {twins slots} {
    set pairs {}
    foreach {west east} $twins {
        lappend pairs {*}[bus_pairs $west $east [dict get $slots $west]]
    }
    return $pairs
}

set slots {
    west_neighbor_in 1 west_neighbor_out 1 west_ring_in 1 west_ring_return_out 1
    west_scan_in 1 west_scan_return_out 1 west_control_in 1 west_feed_in 8 west_return_out 8
}
set south_pairs [twin_pairs [concat $neighbor_twins $ring_twins $scan_twins] $slots]
set lane_pairs [twin_pairs $lane_twins $slots]

# pins alternate between M4 and M6, each on its own track grid
set edge_layers {M4 M6}
proc snap_to_track {layer y} {
    set grid [[ord::get_db_block] findTrackGrid [$::tech findLayer $layer]]
    lassign [$grid getGridPatternY 0] origin count step
    set track [expr {round(([ord::microns_to_dbu $y] - $origin) / double($step))}]
    return [ord::dbu_to_microns [expr {$origin + $track * $step}]]
}

proc layer_width {layer} {
    return [ord::dbu_to_microns [[$::tech findLayer $layer] getWidth]]
}

set pin_depth 0.240
proc place_pair {pair index y} {
    lassign $pair west east
    set layer [lindex $::edge_layers [expr {$index % 2}]]
    set y [snap_to_track $layer $y]
    set size [list $::pin_depth [layer_width $layer]]
    place_pin -pin_name $west -layer $layer -location [list [expr {$::pin_depth / 2}] $y] -pin_size $size -force_to_die_boundary
    if {$east ne ""} {
        place_pin -pin_name $east -layer $layer -location [list [expr {$::die_width - $::pin_depth / 2}] $y] -pin_size $size -force_to_die_boundary
    }
}

# neighbor, ring and scan at the south end, close to the wrap link
set south_start 1.0
set south_pitch 0.144
set index 0
foreach pair $south_pairs {
    place_pair $pair $index [expr {$south_start + $index * $south_pitch}]
    incr index
}

# control and lanes share the rest of the edge evenly
set lane_start [expr {$south_start + $index * $south_pitch + 1.0}]
set lane_end [expr {$die_height - 1.0}]
set lane_pitch [expr {($lane_end - $lane_start) / [llength $lane_pairs]}]
set lane_index 0
foreach pair $lane_pairs {
    place_pair $pair $index [expr {$lane_start + $lane_index * $lane_pitch}]
    incr index
    incr lane_index
}
puts [format "edge pins: %d pairs, lane pitch %.3f um" $index $lane_pitch]

# south edge: clk at the centre, the other clock, resets and test controls beside it
set edge_ports {}
foreach pair [concat $south_pairs $lane_pairs] {
    lappend edge_ports {*}$pair
}
set south_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name in $edge_ports || $name eq "clk"} continue
    lappend south_ports $name
}
set south_ports [lsort -dictionary $south_ports]

proc snap_to_column {layer x} {
    set grid [[ord::get_db_block] findTrackGrid [$::tech findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count step
    set track [expr {round(([ord::microns_to_dbu $x] - $origin) / double($step))}]
    return [ord::dbu_to_microns [expr {$origin + $track * $step}]]
}

set south_layer M5
set south_size [list [layer_width $south_layer] $pin_depth]
set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer $south_layer -location [list [snap_to_column $south_layer $centre] [expr {$pin_depth / 2}]] \
    -pin_size $south_size -force_to_die_boundary
set south_pitch 1.0
set index 1
foreach name $south_ports {
    set side [expr {$index % 2 ? 1 : -1}]
    set x [expr {$centre + $side * (($index + 1) / 2) * $south_pitch}]
    place_pin -pin_name $name -layer $south_layer -location [list [snap_to_column $south_layer $x] [expr {$pin_depth / 2}]] \
        -pin_size $south_size -force_to_die_boundary
    incr index
}
