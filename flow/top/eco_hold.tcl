# Hold cells for the routed top, sized on its extracted wires.
#
# Hold cells placed before the last global route did not hold their figures:
# each new global route moved the slacks by tens of ps, and cells sized on
# one route missed on the next (runs/020, trials T, X and Y). Here they go in
# after detailed routing, on the extracted parasitics, and only the new cells
# and the nets whose pins changed are placed and routed again.
#
# Each endpoint that misses hold at either corner takes its cells at one
# input pin along its hold path, the endpoint's own pin included: the one
# with the most setup room. A cell at a register's D pin also slows that
# register's enable path, which is often the long one (trial T lost 62 ps of
# setup that way). Setup room is the pin's worst setup slack, so a cell
# there slows no setup path below what it allows. Each cell is counted at
# 130 ps at SS, the most that trial X measured for HB4xp67 on these wires.
#
# Sourced by flow/top/eco.tcl with the routed database, both corners, the
# extracted parasitics and the constraints loaded. Uses `require` from
# flow/common/openroad.tcl. Times are in ps, the SDC's unit.

namespace eval eco_hold {
    variable cell HB4xp67_ASAP7_75t_R
    # one cell's delay: at FF about 34 to 48 ps with its wire, and more at
    # the end of a long wire; at SS 80 ps at least, and up to 130
    variable step_fast 40.0
    variable step_slow_least 80.0
    variable step_slow 130.0
    variable setup_reserve 10.0
    # a miss deeper than this is no skew between neighbours' clocks
    variable deepest 300.0
    variable count 0
    # chains added: pin name -> {iterm original_net {inst net ...}}
    variable chains [dict create]
    variable short {}
    # cells taken out of their chains, destroyed after the last timing read
    variable orphans {}
}

proc eco_hold::pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A hold path's pins, read out whole: a later property query can update the
# timing and free the paths that find_timing_paths returned. The points may
# begin with the launch clock's network, so the data path begins after the
# startpoint.
proc eco_hold::path_pins {path} {
    set start [get_full_name [get_property $path startpoint]]
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    set first 1
    for {set k 0} {$k < [llength $pins]} {incr k} {
        if {[get_full_name [lindex $pins $k]] eq $start} {
            set first [expr {$k + 1}]
            break
        }
    }
    return [lrange $pins $first end]
}

# input pins of cells along a data path, from the endpoint back
proc eco_hold::candidates {pins} {
    set result {}
    foreach pin [lreverse $pins] {
        if {[get_property $pin direction] ne "input"} continue
        # never a pin of a clock network
        if {[llength [get_property $pin clocks]] > 0} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        # not inside a chain of this stage
        if {[string match eco_hold_* [[$iterm getInst] getName]]} continue
        lappend result $pin
    }
    return $result
}

# The first cell's delay at SS follows the slew that reaches the pin: on
# global-route wires HB4xp67 took 103 to 111 ps where the pin saw 34 ps of
# slew and 270 ps where it saw 302 ps (trial on record 020's main line);
# the line through those points counts it.
proc eco_hold::first_delay {pin} {
    set slew [get_property $pin slew_max]
    return [expr {80.0 + 0.65 * $slew}]
}

# Of the given pins, the one that takes the most cells, up to wanted, within
# its setup room: {pin cells}, cells 0 where none has room.
proc eco_hold::best_pin {pins wanted} {
    variable step_slow
    variable setup_reserve
    set best_pin {}
    set best 0
    foreach pin $pins {
        # an unconstrained setup check reads as a huge slack
        set room [expr {min([get_property $pin slack_max], 1000.0) - $setup_reserve}]
        set first [first_delay $pin]
        set allowed [expr {$room < $first ? 0 : 1 + int(floor(($room - $first) / $step_slow))}]
        set cells [expr {min($wanted, $allowed)}]
        if {$cells > $best} {
            set best $cells
            set best_pin $pin
        }
    }
    return [list $best_pin $best]
}

# the pins and their cell counts for every endpoint below the margin
proc eco_hold::plan {margin} {
    variable step_fast
    variable step_slow_least
    variable step_slow
    variable setup_reserve
    variable deepest
    variable short
    # Up to ten failing paths an endpoint at each corner: a cell on one
    # startpoint's branch leaves the others, as the first ECO on this top
    # showed (a lane head slot register met its worst path from one ingress
    # shadow register and then missed by 61.8 ps from another), so the
    # cells go on a pin that every failing path passes.
    set ends [dict create]
    set paths [dict create]
    set path_slacks [dict create]
    foreach corner {FF SS} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 \
                -endpoint_path_count 10 -slack_max $margin] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $ends $name $corner] || $slack < [dict get $ends $name $corner]} {
                dict set ends $name $corner $slack
            }
            dict lappend paths $name [path_pins $path]
            dict lappend path_slacks $name [list $corner $slack]
        }
    }
    dict for {name lists} $paths {
        set common [candidates [lindex $lists 0]]
        foreach pins [lrange $lists 1 end] {
            set names [lmap pin $pins {get_full_name $pin}]
            set common [lmap pin $common {if {[get_full_name $pin] ni $names} continue; set pin}]
        }
        dict set ends $name pins $common
    }
    set chosen [dict create]
    set short {}
    dict for {name item} $ends {
        set wanted 0
        set worst 0.0
        if {[dict exists $item FF]} {
            set slack [dict get $item FF]
            set wanted [expr {max($wanted, int(ceil(($margin - $slack) / $step_fast)))}]
            set worst [expr {min($worst, $slack)}]
        }
        if {[dict exists $item SS]} {
            set slack [dict get $item SS]
            set wanted [expr {max($wanted, int(ceil(($margin - $slack) / $step_slow_least)))}]
            set worst [expr {min($worst, $slack)}]
        }
        if {$worst < -$deepest} {
            lappend short [list $name $worst "deeper than $deepest ps"]
            continue
        }
        lassign [best_pin [dict get $item pins] $wanted] best_pin best
        set picks [list [list $best_pin $best]]
        # Where no pin that every failing path passes has the setup room,
        # each failing path takes its cells on its own branch: the map's
        # read data registers meet their SRAMs' outputs only in the last
        # gates of the read multiplexer, while the branch from each SRAM
        # has the SRAM's lead as setup room.
        if {$best < $wanted} {
            set branch_picks {}
            set covered 1
            foreach pins [dict get $paths $name] item_slack [dict get $path_slacks $name] {
                lassign $item_slack corner slack
                set step [expr {$corner eq "FF" ? $step_fast : $step_slow_least}]
                set need [expr {int(ceil(($margin - $slack) / $step))}]
                if {$need <= 0} continue
                lassign [best_pin [candidates $pins] $need] pin cells
                if {$cells < $need} {
                    set covered 0
                }
                if {$cells > 0} {
                    lappend branch_picks [list $pin $cells]
                }
            }
            if {$covered && [llength $branch_picks] > 0} {
                set picks $branch_picks
                set best $wanted
            }
        }
        if {$best < $wanted} {
            lappend short [list $name $worst "setup room for $best of $wanted cells"]
        }
        foreach pick $picks {
            lassign $pick pin cells
            if {$cells <= 0} continue
            set key [get_full_name $pin]
            if {![dict exists $chosen $key] || [lindex [dict get $chosen $key] 1] < $cells} {
                dict set chosen $key [list $pin $cells]
            }
        }
    }
    puts [format "eco hold: %d endpoints below %.1f ps, %d pins chosen, %d endpoints short" \
        [dict size $ends] $margin [dict size $chosen] [llength $short]]
    return [dict values $chosen]
}

# a chain of cells between a pin and its net, each cell at the pin
proc eco_hold::insert {pin cells} {
    variable cell
    variable count
    variable chains
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    require {$master ne "NULL"} "no master $cell"
    set iterm [sta::sta_to_db_pin $pin]
    set original [$iterm getNet]
    lassign [pin_location $iterm] x y
    set added {}
    for {set k 0} {$k < $cells} {incr k} {
        # names stay apart from those of the earlier stages' cells
        # a net never takes its cell's name, or the SPEF's pin and node
        # names clash
        set name eco_hold_[incr count]
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_y] ne "NULL"} {
            set name eco_hold_[incr count]
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_y]
        $net setSigType SIGNAL
        [$inst findITerm A] connect [$iterm getNet]
        [$inst findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        lappend added $inst $net
    }
    set key [get_full_name $pin]
    if {[dict exists $chains $key]} {
        set added [concat [lindex [dict get $chains $key] 2] $added]
        set original [lindex [dict get $chains $key] 1]
    }
    dict set chains $key [list $iterm $original $added]
}

# The last cells put ahead of a pin are taken out of its chain. They are
# only disconnected here: OpenSTA crashed in its next search after a cell
# was destroyed in this session, so drop_orphans destroys them once the
# timing is no longer read.
proc eco_hold::undo {key cells} {
    variable chains
    variable orphans
    lassign [dict get $chains $key] iterm original added
    set keep [lrange $added 0 end-[expr {2 * $cells}]]
    set gone [lrange $added end-[expr {2 * $cells - 1}] end]
    # the net ahead of the first cell taken out
    set feed [[[lindex $gone 0] findITerm A] getNet]
    $iterm disconnect
    foreach {inst net} $gone {
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        lappend orphans $inst $net
    }
    $iterm connect $feed
    if {[llength $keep] == 0} {
        dict unset chains $key
    } else {
        dict set chains $key [list $iterm $original $keep]
    }
}

proc eco_hold::drop_orphans {} {
    variable orphans
    foreach {inst net} $orphans {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set count [expr {[llength $orphans] / 2}]
    set orphans {}
    return $count
}

# Only the given cells move: every other placed cell is LOCKED for the
# legalization and PLACED again after it.
proc eco_hold::legalize {movable} {
    set new [dict create]
    foreach inst $movable {
        dict set new [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    if {[catch {detailed_placement -max_displacement {20 20}} message]} {
        puts "eco hold: legalization within 20 um: $message"
        detailed_placement -max_displacement {100 100}
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# One round: plan on the extracted wires, insert, legalize, then judge each
# chain's setup cost on estimated wires. A new cell's delay depends on the
# slew that the wire ahead of it brings (one took 270 ps at SS at the end of
# a 31 fF wire in a trial on global-route wires), so the plan's count can
# cost more than it allows. The estimate's error is about the same before
# and after the cells go in, so each chosen pin's setup slack after the
# round is read as its extracted slack before, less what the estimate says
# the chain cost; while that falls below zero, and below what the pin had,
# the chain loses its last cell. OpenSTA read a second SPEF file into this
# session's edited netlist only to crash, hence the estimate. Returns the
# cells in place. The caller starts and ends the incremental global route.
proc eco_hold::run {margin} {
    variable chains
    set plans [plan $margin]
    set extracted [dict create]
    foreach plan $plans {
        lassign $plan pin cells
        dict set extracted [get_full_name $pin] [get_property $pin slack_max]
    }
    puts "eco hold: extracted slacks read, estimating"
    estimate_parasitics -placement
    set estimated [dict create]
    foreach plan $plans {
        lassign $plan pin cells
        dict set estimated [get_full_name $pin] [get_property $pin slack_max]
    }
    set movable {}
    foreach plan $plans {
        lassign $plan pin cells
        insert $pin $cells
        set key [get_full_name $pin]
        foreach {inst net} [lindex [dict get $chains $key] 2] {
            lappend movable $inst
        }
    }
    puts "eco hold: cells inserted, legalizing"
    legalize $movable
    estimate_parasitics -placement
    puts "eco hold: judging setup on estimated wires"
    set removed 0
    foreach plan $plans {
        lassign $plan pin cells
        set key [get_full_name $pin]
        set was [dict get $extracted $key]
        while {[dict exists $chains $key]} {
            set cost [expr {[dict get $estimated $key] - [get_property [get_pins $key] slack_max]}]
            set after [expr {$was - $cost}]
            if {$after >= 0.0 || $after >= $was} break
            undo $key 1
            incr removed
        }
    }
    set total 0
    dict for {key chain} $chains {
        incr total [expr {[llength [lindex $chain 2]] / 2}]
    }
    set line [format "eco hold: %d pins, %d cells taken out again for setup, %d cells in place" \
        [llength $plans] $removed $total]
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        append line [format " %s setup %.1f hold %.1f" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    puts "$line (estimated wires)"
    return $total
}

# The wires of the nets whose pins changed are removed, so that detailed
# routing routes them whole.
proc eco_hold::unroute_touched {} {
    set count 0
    foreach net [touched_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr count
    }
    return $count
}

# new cells and the nets whose pins changed
proc eco_hold::touched_nets {} {
    variable chains
    set nets {}
    dict for {key chain} $chains {
        lassign $chain iterm original added
        lappend nets $original [$iterm getNet]
        foreach {inst net} $added {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

proc eco_hold::report_far {} {
    variable chains
    set far 0
    dict for {key chain} $chains {
        lassign $chain iterm original added
        lassign [pin_location $iterm] x y
        foreach {inst net} $added {
            lassign [$inst getLocation] ix iy
            if {abs($ix - $x) + abs($iy - $y) > [ord::microns_to_dbu 10.0]} {
                incr far
            }
        }
    }
    puts "eco hold: $far cells placed over 10 um from their pins"
}
