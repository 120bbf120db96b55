# every east-edge pin must sit on the layer and track of the west-edge pin
# that the east neighbor joins to it, so tiles connect straight across
# usage: DB=build/eme_tile/2_floorplan.odb openroad -exit -no_init scripts/pin_twins.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# east port, and the west port of the same bit in the neighbor
set twins {
    east_feed_out west_feed_in
    east_return_in west_return_out
    east_control_out west_control_in
    east_neighbor_out west_neighbor_in
    east_neighbor_in west_neighbor_out
    east_ring_out west_ring_in
    east_ring_return_in west_ring_return_out
    east_scan_out west_scan_in
    east_scan_return_in west_scan_return_out
}

proc pin_shape {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

set failures 0
proc fail {message} {
    incr ::failures
    if {$::failures <= 20} {
        puts "MISMATCH $message"
    }
}

set pairs 0
set matched_west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(east_\w+)\[(\d+)\]$} $name -> bus bit]} continue
    if {![dict exists $twins $bus]} {
        fail "$name has no twin bus"
        continue
    }
    set west_name "[dict get $twins $bus]\[$bit\]"
    set west [$block findBTerm $west_name]
    if {$west eq "NULL"} {
        fail "$name has no twin $west_name"
        continue
    }
    lappend matched_west $west_name
    set east_shape [pin_shape $bterm]
    set west_shape [pin_shape $west]
    if {$east_shape eq "" || $west_shape eq ""} {
        fail "$name or $west_name is not placed"
        continue
    }
    lassign $east_shape east_layer east_x0 east_y0 east_x1 east_y1
    lassign $west_shape west_layer west_x0 west_y0 west_x1 west_y1
    if {$east_layer ne $west_layer} {
        fail "$name on $east_layer, $west_name on $west_layer"
    }
    if {$east_y0 != $west_y0 || $east_y1 != $west_y1} {
        fail "$name at y [ord::dbu_to_microns $east_y0], $west_name at y [ord::dbu_to_microns $west_y0]"
    }
    if {$east_x1 != [$die xMax] || $west_x0 != [$die xMin]} {
        fail "$name or $west_name is off its edge"
    }
    incr pairs
}

# west pins left without a twin: only the last return slot, which the
# neighbor's seven return inputs do not take
set return_width [expr {[llength [get_ports west_return_out*]] / 8}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match west_* $name] || $name in $matched_west} continue
    if {[regexp {^west_return_out\[(\d+)\]$} $name -> bit] && $bit >= 7 * $return_width} continue
    fail "$name has no east twin"
}

puts "pin twins: $pairs pairs, $failures mismatches"
if {$failures} {
    exit 1
}
