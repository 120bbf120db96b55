# Each feed-through, input port to output port, gets one strong SLVT buffer a
# fifth of the way along to stay within its 80 ps. The port's driver then sees
# a short wire and the buffer drives the rest. Other loads of the input, such
# as the control capture, hang on a buffer of their own beside the port and
# add no wire to the lane.
set feed_cell BUFx12f_ASAP7_75t_SL
set side_cell BUFx2_ASAP7_75t_L
set feed_fraction 0.2
set side_offset 2.0
set block [ord::get_db_block]

proc is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# buffers from an output port back to an input port, nearest the input first
proc feed_chain {output} {
    set net [$output getNet]
    set chain {}
    while {[input_port $net] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return {}
        }
        set chain [linsert $chain 0 [$driver getInst]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

set feed_count 0
set side_count 0
foreach output [$block getBTerms] {
    if {[$output getIoType] ne "OUTPUT"} continue
    set chain [feed_chain $output]
    if {[llength $chain] == 0} continue
    set kept [lindex $chain 0]
    set input_net [[$kept findITerm A] getNet]
    set input [input_port $input_net]

    # side loads leave the lane's nets before its extra buffers go
    set side_loads {}
    set nets [list $input_net]
    foreach inst $chain {
        lappend nets [[$inst findITerm Y] getNet]
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] in $chain} continue
            $iterm disconnect
            lappend side_loads $iterm
        }
    }
    set extra {}
    foreach inst [lrange $chain 1 end] {
        lappend extra [$inst getName]
    }
    if {[llength $extra]} {
        remove_buffers {*}$extra
    }

    lassign [$input getFirstPinLocation] found input_x input_y
    lassign [$output getFirstPinLocation] found output_x output_y
    if {[llength $side_loads]} {
        set side_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $side_cell] feed_side_$side_count]
        set side_net [odb::dbNet_create $block feed_side_net_$side_count]
        [$side_buffer findITerm A] connect $input_net
        [$side_buffer findITerm Y] connect $side_net
        foreach iterm $side_loads {
            $iterm connect $side_net
        }
        set side_x [expr {$input_x + ($output_x > $input_x ? 1 : -1) * [ord::microns_to_dbu $side_offset]}]
        $side_buffer setLocation $side_x $input_y
        $side_buffer setPlacementStatus PLACED
        incr side_count
    }

    replace_cell [$kept getName] $feed_cell
    $kept setLocation [expr {round($input_x + $feed_fraction * ($output_x - $input_x))}] $input_y
    $kept setPlacementStatus PLACED
    incr feed_count
}
puts "feed-throughs: $feed_count buffered with $feed_cell, $side_count with side loads"
