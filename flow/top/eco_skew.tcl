# Clock pins moved between neighbouring clock leaves, for the routed top, on
# its extracted wires.
#
# After two rounds of hold cells the last hold misses are registers whose
# capture clock comes late against their launch: the lane head's slot
# registers about 130 ps after the ingress's shadow registers at FF, and the
# map's read data registers about 286 ps after their SRAM's clock, where one
# hold cell costs 105 to 130 ps of setup at SS for 35 to 48 ps of hold at FF
# (runs/021). Some setup misses and the port registers farthest from the
# clock's mean are the same kind of skew the other way. Each such register
# here takes its clock from another leaf of the same clock, behind the same
# clock gate, whose registers stand within reach and are clocked earlier or
# later by what the register needs.
#
# A move by delta ps (later is positive) shifts four slacks at each corner:
# setup into the register by +delta, hold into it by -delta, setup out of it
# by -delta and hold out of it by +delta. A move is taken only where none of
# them falls below its margin or below what it was, the scan-in hold of the
# register and of the next register in its chain included, and a port
# register stays within the window round the clock's mean. The scan-in holds
# come from a session of their own in the shift mode (flow/top/scan_hold.tcl),
# since this one holds scan off by case analysis; the functional mode times
# the scan-in pins as well, so the slacks into a register are read on its D
# and its scan-in pin (record 022's round 3 read the D pin alone, and two
# shadow registers' scan-in holds then missed by up to 61.7 ps at SS).
#
# Where no leaf of the register's clock gate stands within reach at the
# arrival it needs, and it needs a later clock, a chain of one to three
# cells after its leaf clocks it alone: HB2xp67 gave 40 ps at SS and 19 ps
# at FF at a register's clock pin, BUFx2 24 and 12 ps, at 21 ps of clock
# slew at most (measured on record 021's final top). The registers that a move would reach through a path are
# read again after each move, so the moves do not add up unseen.
#
# The moved pin's new wire is not in the extraction: until the next
# extraction it counts as no wire, some 3 ps at the radius below, which the
# margins cover.
#
# Sourced by flow/top/eco.tcl with the routed database, both corners, the
# extracted parasitics and the constraints loaded. Times are in ps.

namespace eval eco_skew {
    variable setup_margin 10.0
    variable hold_margin 8.0
    # the least gain for which a register moves
    variable least_gain 5.0
    # from the register's clock pin to the nearest clock pin of the other leaf
    variable radius 15.0
    # registers a leaf may take on beyond those it had
    variable extra_loads 3
    # port registers within this distance of their clock's mean at every
    # corner (the limit is 50 ps)
    variable port_window 45.0
    variable skip_masters {eme_tile fakeram7_256x256}
    variable corners {SS FF}
    # register clock pin -> {corner ps}
    variable arrival [dict create]
    # leaf net name -> list of {x y} of its register clock pins
    variable leaf_pins [dict create]
    # leaf net name -> {corner ps}, the mean of its registers
    variable leaf_arrival [dict create]
    variable domains [dict create]
    # clock -> {corner mean ps}
    variable means [dict create]
    # register instance name -> clock of its port paths
    variable port_registers [dict create]
    # moves: {register old_net new_net {corner delta}}
    variable moves {}
    variable moved [dict create]
    variable added_loads [dict create]
    # register -> {corner ps}: scan-in hold in the shift mode, 100 ps where
    # that was more
    variable scan_hold [dict create]
    # registers whose scan-in hold a move shifted
    variable shifted [dict create]
    # delay chains after a leaf: cells and their delays {SS ps FF ps}
    variable chain_cells {
        {BUFx2_ASAP7_75t_R}
        {HB2xp67_ASAP7_75t_R}
        {HB2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
        {HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
        {HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
        {HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
    }
    variable cell_delay {BUFx2_ASAP7_75t_R {SS 23.5 FF 11.5} HB2xp67_ASAP7_75t_R {SS 40.5 FF 19.5}}
    variable chain_count 0
    # corner -> the latest register arrival in ps
    variable latest [dict create]
    # hold cells (flow/top/eco_hold.tcl's HB4xp67) a scan-in may take, and
    # the least that one gives
    variable scan_cells 2
    variable scan_cell_delay {SS 75.0 FF 35.0}
    # cells added, for legalization
    variable new_cells {}
}

# The shift mode's scan-in holds, written by flow/top/scan_hold.tcl.
proc eco_skew::read_scan_hold {file} {
    variable scan_hold
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign $line name ss ff
        dict set scan_hold $name [dict create SS $ss FF $ff]
    }
    close $handle
    require {[dict size $scan_hold] > 0} "$file lists no scan-in hold"
    puts "eco skew: [dict size $scan_hold] scan-in holds read"
}

proc eco_skew::pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a register's pin by the timer's name of the register, or ""
proc eco_skew::pin_of {inst_name port} {
    set pin [sta::find_pin $inst_name/$port]
    return [expr {$pin eq "NULL" ? "" : $pin}]
}

proc eco_skew::mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The chain of drivers above a clock net up to its port: the clock gate or
# port that it hangs from, and the number of inversions on the way. Two
# leaves of one domain differ only in their buffers.
proc eco_skew::domain {net} {
    variable domains
    set name [$net getName]
    if {[dict exists $domains $name]} {
        return [dict get $domains $name]
    }
    set inversions 0
    set key ""
    set at $net
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver [$at getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$at getBTerms]
            set key [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "undriven:[$at getName]"}]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set key "gate:[$inst getName]"
            break
        }
        if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
            if {[regexp {^INV} $master]} {
                incr inversions
            }
            set input NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                    break
                }
            }
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                set key "open:[$inst getName]"
                break
            }
            set at [$input getNet]
            continue
        }
        set key "cell:[$inst getName]"
        break
    }
    set result [list $key [expr {$inversions % 2}]]
    dict set domains $name $result
    return $result
}

# The registers' clock arrivals and the leaves, read once from the
# extracted wires.
proc eco_skew::read_clocks {} {
    variable latest
    variable arrival
    variable leaf_pins
    variable leaf_arrival
    variable means
    variable corners
    variable skip_masters
    set per_leaf [dict create]
    dict for {clock pins} [::clock_arrival::latencies $skip_masters] {
        set sums [dict create]
        dict for {pin times} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set ps [dict create]
            foreach corner $corners {
                dict set ps $corner [expr {1e12 * [dict get $times $corner]}]
                dict lappend sums $corner [dict get $ps $corner]
            }
            dict set arrival [get_full_name $pin] $ps
            dict lappend leaf_pins [$net getName] [pin_xy $iterm]
            dict lappend per_leaf [$net getName] $ps
        }
        dict set means $clock [dict map {corner values} $sums {mean $values}]
    }
    set latest [dict create]
    foreach corner $corners {
        dict set latest $corner [tcl::mathfunc::max {*}[lmap {pin times} $arrival {dict get $times $corner}]]
    }
    puts "eco skew: latest register arrival [join [lmap corner $corners {format "%s %.1f ps" $corner [dict get $latest $corner]}] ", "]"
    dict for {name list} $per_leaf {
        set ps [dict create]
        foreach corner $corners {
            dict set ps $corner [mean [lmap item $list {dict get $item $corner}]]
        }
        dict set leaf_arrival $name $ps
    }
    puts "eco skew: [dict size $arrival] register clock pins on [dict size $leaf_pins] leaves"
}

# The worst slack of the paths that find_timing_paths returns, or 1e6.
proc eco_skew::worst_of {args} {
    set worst 1e6
    foreach path [find_timing_paths {*}$args] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# The register's four slacks at each corner, and the scan-in hold margins of
# the register and of the next in its chain: {corner {setup_in hold_in
# setup_out hold_out}}, and {scan_in next_scan_in} at FF.
proc eco_skew::slacks {inst_name} {
    variable corners
    set cell [sta::find_instance $inst_name]
    # the functional mode times the scan-in too
    set inputs [lmap port {D SI} {set pin [pin_of $inst_name $port]; if {$pin eq ""} continue; set pin}]
    set result [dict create]
    foreach corner $corners {
        set values {}
        foreach side {max min} {
            lappend values [expr {$inputs eq {} ? 1e6 : [worst_of -to $inputs -path_delay $side -corner $corner]}]
        }
        foreach side {max min} {
            lappend values [worst_of -from $cell -path_delay $side -corner $corner -group_path_count 1]
        }
        dict set result $corner $values
    }
    return $result
}

# A register's scan-in hold in the shift mode at each corner, 100 ps where
# it has none or more.
proc eco_skew::scan_margin {inst_name} {
    variable scan_hold
    if {[dict exists $scan_hold $inst_name]} {
        return [dict get $scan_hold $inst_name]
    }
    return [dict create SS 100.0 FF 100.0]
}

# the registers whose scan-in a register's output feeds, through buffers
proc eco_skew::chain_next {inst} {
    set next {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend next [string map {\\ {}} [$load getName]]
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend further [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return [lsort -unique $next]
}

# Registers on port paths, with the clock whose mean they keep to.
proc eco_skew::read_port_registers {} {
    variable port_registers
    foreach {args end} [list [list -from [all_inputs]] endpoint [list -to [all_outputs]] startpoint] {
        foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path $end]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            set clock [get_property [get_property $path ${end}_clock] full_name]
            dict set port_registers [get_full_name $cell] $clock
        }
    }
    puts "eco skew: [dict size $port_registers] port registers"
}

# How a move by the given deltas leaves a register: the least margin over
# every slack it shifts, or "" where one falls below its margin and below
# what it was. The target kind names the slack whose gain counts.
proc eco_skew::judge {inst_name slacks scan next_scans delta target} {
    variable corners
    variable scan_cells
    variable scan_cell_delay
    variable setup_margin
    variable hold_margin
    variable port_registers
    variable port_window
    variable means
    variable arrival
    set gain 1e6
    foreach corner $corners {
        lassign [dict get $slacks $corner] setup_in hold_in setup_out hold_out
        set d [dict get $delta $corner]
        foreach {was now margin kind} [list \
            $setup_in [expr {$setup_in + $d}] $setup_margin setup \
            $hold_in [expr {$hold_in - $d}] $hold_margin hold \
            $setup_out [expr {$setup_out - $d}] $setup_margin setup_out \
            $hold_out [expr {$hold_out + $d}] $hold_margin hold_out] {
            if {$now < $margin && $now < $was} {
                return ""
            }
            # what a move gains counts up to the margin, so that the least
            # move that reaches it wins
            if {$kind eq $target && $was < $margin} {
                set gain [expr {min($gain, min($now, $margin) - $was)}]
            }
        }
    }
    # a scan-in hold that a move breaks takes hold cells at the scan-in
    # pin, where the shift mode's tenfold period leaves setup room: up to
    # scan_cells of them
    foreach corner $corners {
        set d [dict get $delta $corner]
        set reach [expr {$hold_margin - $scan_cells * [dict get $scan_cell_delay $corner]}]
        set own [dict get $scan $corner]
        if {$own - $d < $reach && $own - $d < $own} {
            return ""
        }
        foreach next $next_scans {
            set value [dict get $next $corner]
            if {$value + $d < $reach && $value + $d < $value} {
                return ""
            }
        }
    }
    if {[dict exists $port_registers $inst_name]} {
        set clock [dict get $port_registers $inst_name]
        set clock_pin $inst_name/CLK
        foreach corner $corners {
            set off [expr {[dict get $arrival $clock_pin $corner] - [dict get $means $clock $corner]}]
            set now [expr {abs($off + [dict get $delta $corner])}]
            if {$now > $port_window && $now > abs($off)} {
                return ""
            }
            if {$target eq "port" && abs($off) > $port_window} {
                set gain [expr {min($gain, abs($off) - max($now, $port_window))}]
            }
        }
    }
    if {$gain >= 1e6} {
        # the target slack does not miss
        return ""
    }
    return $gain
}

# The best move for a register and a target kind: {gain leaf delta distance}
# for another leaf, {gain "" delta 0 cells} for a delay chain, or "".
proc eco_skew::best_move {inst_name target} {
    variable leaf_pins
    variable leaf_arrival
    variable arrival
    variable corners
    variable radius
    variable extra_loads
    variable added_loads
    variable least_gain
    variable chain_cells
    variable cell_delay
    variable latest
    set block [ord::get_db_block]
    set inst [sta::sta_to_db_inst [sta::find_instance $inst_name]]
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set clock_pin $inst_name/CLK
    if {![dict exists $arrival $clock_pin]} {
        return ""
    }
    set own [domain $net]
    lassign [pin_xy $clock_iterm] x y
    set options {}
    dict for {name points} $leaf_pins {
        if {$name eq [$net getName]} continue
        set near 1e9
        foreach point $points {
            lassign $point px py
            set near [expr {min($near, abs($px - $x) + abs($py - $y))}]
        }
        if {$near > $radius} continue
        if {[dict exists $added_loads $name] && [dict get $added_loads $name] >= $extra_loads} continue
        set other [$block findNet $name]
        if {$other eq "NULL" || [domain $other] ne $own} continue
        set delta [dict create]
        foreach corner $corners {
            dict set delta $corner [expr {[dict get $leaf_arrival $name $corner] - [dict get $arrival $clock_pin $corner]}]
        }
        lappend options [list $name $delta $near {}]
    }
    # a chain after the register's own leaf, for a later clock, as long as
    # the register stays within the latest arrival of the top's registers,
    # so that the block's insertion does not grow
    foreach cells $chain_cells {
        set delta [dict create]
        set within 1
        foreach corner $corners {
            dict set delta $corner [tcl::mathop::+ {*}[lmap cell $cells {dict get $cell_delay $cell $corner}]]
            if {[dict get $arrival $clock_pin $corner] + [dict get $delta $corner] > [dict get $latest $corner]} {
                set within 0
            }
        }
        if {$within} {
            lappend options [list "" $delta 0.0 $cells]
        }
    }
    set slacks [slacks $inst_name]
    set scan [scan_margin $inst_name]
    set next_scans [lmap next [chain_next $inst] {scan_margin $next}]
    set best ""
    foreach option $options {
        lassign $option name delta near cells
        set gain [judge $inst_name $slacks $scan $next_scans $delta $target]
        if {$gain eq "" || $gain < $least_gain} continue
        # the larger gain, then a leaf before a chain, then the nearer leaf,
        # then the shorter chain
        set cost [expr {$cells eq {} ? $near : 1000 + [llength $cells]}]
        if {$best eq "" || $gain > [lindex $best 0] + 1.0 || ($gain > [lindex $best 0] - 1.0 && $cost < [lindex $best 5])} {
            set best [list $gain $name $delta $near $cells $cost]
        }
    }
    return $best
}

proc eco_skew::apply {inst_name move} {
    variable moves
    variable moved
    variable added_loads
    variable arrival
    variable corners
    variable scan_hold
    variable shifted
    variable chain_count
    variable new_cells
    lassign $move gain name delta near cells
    set block [ord::get_db_block]
    set inst [sta::sta_to_db_inst [sta::find_instance $inst_name]]
    set iterm [$inst findITerm CLK]
    set old [$iterm getNet]
    $iterm disconnect
    if {$cells eq {}} {
        set new [$block findNet $name]
        $iterm connect $new
        dict incr added_loads $name
        set what "to $name"
    } else {
        # the chain stands at the register's clock pin; legalization finds
        # its sites
        lassign [pin_xy $iterm] x y
        set net $old
        foreach cell $cells {
            set cell_name eco_skew_[incr chain_count]
            while {[$block findInst $cell_name] ne "NULL" || [$block findNet $cell_name] ne "NULL"} {
                set cell_name eco_skew_[incr chain_count]
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $cell_name]
            $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $buffer setPlacementStatus PLACED
            lappend new_cells $buffer
            set out [odb::dbNet_create $block ${cell_name}_clk]
            $out setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out
            set net $out
        }
        $iterm connect $net
        set name [$net getName]
        set what "behind [join $cells {, }]"
    }
    lappend moves [list $inst_name [$old getName] $name $delta]
    dict set moved $inst_name 1
    # the register's arrival and the scan-in holds that it shifts, for the
    # moves after it
    set clock_pin $inst_name/CLK
    set own [scan_margin $inst_name]
    set nexts [dict create]
    foreach next [chain_next $inst] {
        dict set nexts $next [scan_margin $next]
    }
    foreach corner $corners {
        set d [dict get $delta $corner]
        dict set arrival $clock_pin $corner [expr {[dict get $arrival $clock_pin $corner] + $d}]
        dict set own $corner [expr {[dict get $own $corner] - $d}]
        dict for {next values} $nexts {
            dict set nexts $next $corner [expr {[dict get $values $corner] + $d}]
        }
    }
    dict set scan_hold $inst_name $own
    dict set shifted $inst_name 1
    dict for {next values} $nexts {
        dict set scan_hold $next $values
        dict set shifted $next 1
    }
    puts [format "eco skew: %s %s, %s, %.1f ps gained, %.1f um" $inst_name $what \
        [join [lmap corner $corners {format "%s %+.1f ps" $corner [dict get $delta $corner]}] ", "] $gain $near]
}

# registers only, neither tiles nor SRAMs
proc eco_skew::register_of {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return ""
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
        return ""
    }
    return [get_full_name $cell]
}

# One pass over the targets: hold misses (the endpoint earlier or its launch
# later), setup misses (the endpoint later or its launch earlier) and port
# registers off their window. Returns the number of moves.
proc eco_skew::run {scan_hold_file} {
    variable hold_margin
    variable setup_margin
    variable moved
    variable moves
    variable port_registers
    variable port_window
    variable arrival
    variable means
    variable corners
    read_scan_hold $scan_hold_file
    read_clocks
    read_port_registers
    # targets read out whole before any move
    set targets {}
    foreach {side margin kind} [list min $hold_margin hold max $setup_margin setup] {
        foreach path [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
            lappend targets [list $kind [register_of [get_property $path endpoint]] [register_of [get_property $path startpoint]]]
        }
    }
    dict for {name clock} $port_registers {
        set clock_pin $name/CLK
        if {![dict exists $arrival $clock_pin]} continue
        foreach corner $corners {
            if {abs([dict get $arrival $clock_pin $corner] - [dict get $means $clock $corner]) > $port_window} {
                lappend targets [list port $name ""]
                break
            }
        }
    }
    puts "eco skew: [llength $targets] targets"
    set tried [dict create]
    foreach target $targets {
        lassign $target kind endpoint startpoint
        # the endpoint's own slack is the goal; for its launch register the
        # same slack is its output's; the larger gain moves
        set chosen ""
        foreach {register goal} [list $endpoint $kind $startpoint ${kind}_out] {
            if {$register eq "" || [dict exists $moved $register] || [dict exists $tried $register,$goal]} continue
            if {$goal eq "port_out"} continue
            dict set tried $register,$goal 1
            set move [best_move $register $goal]
            if {$move eq ""} continue
            if {$chosen eq "" || [lindex $move 0] > [lindex $chosen 1 0] + 1.0} {
                set chosen [list $register $move]
            }
        }
        if {$chosen ne ""} {
            apply {*}$chosen
        }
    }
    puts "eco skew: [llength $moves] registers moved"
    return [llength $moves]
}

# Hold cells at each scan-in whose shift-mode hold the moves broke, by
# flow/top/eco_hold.tcl's insert; returns the cells, for legalization.
proc eco_skew::mend_scan_ins {} {
    variable scan_hold
    variable shifted
    variable corners
    variable hold_margin
    variable scan_cell_delay
    set added {}
    dict for {name values} $scan_hold {
        if {![dict exists $shifted $name]} continue
        set cells 0
        foreach corner $corners {
            set short [expr {$hold_margin - [dict get $values $corner]}]
            if {$short > 0} {
                set cells [expr {max($cells, int(ceil($short / [dict get $scan_cell_delay $corner])))}]
            }
        }
        if {$cells == 0} continue
        set pin [pin_of $name SI]
        require {$pin ne ""} "$name has no scan-in pin"
        eco_hold::insert $pin $cells
        set chain [dict get $eco_hold::chains [get_full_name $pin]]
        foreach {inst net} [lindex $chain 2] {
            lappend added $inst
        }
        puts [format "eco skew: %s scan-in takes %d hold cells (%s)" $name $cells \
            [join [lmap corner $corners {format "%s %.1f ps" $corner [dict get $values $corner]}] ", "]]
    }
    return [lsort -unique $added]
}

# the leaves whose registers changed, to be routed again
proc eco_skew::touched_nets {} {
    variable moves
    set block [ord::get_db_block]
    set nets {}
    foreach move $moves {
        lassign $move register old new delta
        foreach name [list $old $new] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

proc eco_skew::unroute_touched {} {
    set count 0
    foreach net [touched_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr count
    }
    return $count
}
