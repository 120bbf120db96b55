# Slew repair on the nets that still miss the limit on the extracted wires,
# for flow/top/fix.tcl.
#
# On record 022's final top the pins over 320 ps at SS lay on 36 nets: map
# write data and layer egress nets, each driven by one BUFx16f to registers
# in both SRAM channels and up to 104 um away; the nets from the input
# buffers of meas_tdata to repeaters 92 um away; the output buffers of
# meas_tready and ring_out_valid, BUFx3 and BUFx2 standing 206 and 170 um
# from their pins; and a register output feeding two loads 44 um away. Wire
# resistance makes the slew there: a BUFx16f's load 58 um away read 447 ps,
# since these nets climb over the SRAMs. repair_design saw them (35 slew
# misses) but judges repeaters on its own wire estimate, by which they were
# needed only every 151 um; with that estimate it mended nothing.
#
# So only the nets with a pin over the limit are open to repair_design
# here, every other net held by dont_touch, with repeaters of BUFx6f and up
# at most 40 um apart. A net whose setup slack at SS is short of the room
# that repeaters take has a buffer driver that is weaker than BUFx12f
# changed to that size, or a gate of the least size changed to its x2
# twin, of its own flavor; where its driver is that strong already, it
# takes repeaters all the same.

namespace eval fix_slew {
    # the SDC's max transition, in ps
    variable limit 320.0
    # Nets are taken on only where a pin reads above the limit itself. In
    # the stage's trial a second pass with a margin of 20 ps (every net over
    # 300 ps open to repair_design: 173 repeaters on 49 nets) took the pins
    # over the limit from 11 to 3, but setup at SS from +3.4 to -12.3 ps and
    # hold at FF from +1.6 to -17.4 ps once routed (runs/023). The slew
    # that routing leaves goes to a second pass on the limit itself.
    variable margin 0.0
    variable max_wire_length 40
    # setup room a net needs for repeaters, ps at SS
    variable room 40.0
    variable strong BUFx12f
    # Repeaters no weaker than BUFx6f: in that trial repair_design chose
    # BUFx2 repeaters, and legalization moved some of them up to 34 um off
    # the wire's path in the SRAM field, where a BUFx2 then drove its
    # segment to 359 ps.
    variable weak {BUFx2_ASAP7* BUFx3_ASAP7* BUFx4_ASAP7* BUFx4f_ASAP7* BUFx5_ASAP7*}
    # nets whose wires are to be routed again
    variable touched {}
    # clock network pins over the limit
    variable clock_pins {}
}

# the signal nets with a pin over the limit less the margin, as a dict of
# database net and its worst pin's slew; clock network pins over the limit
# are kept for fix_slew::clock_repeaters
proc fix_slew::nets_over {} {
    variable limit
    variable margin
    set nets [dict create]
    set bound [expr {$limit - $margin}]
    foreach pin [get_pins */*] {
        if {[get_property $pin slew_max] <= $bound} continue
        if {[llength [get_property $pin clocks]] > 0} {
            if {[get_property $pin slew_max] > $limit} {
                lappend fix_slew::clock_pins $pin
            }
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set dbnet [sta::sta_to_db_net $net]
            require {$dbnet ne "NULL" && $dbnet ne ""} "fix slew: no database net for [get_full_name $net]"
            set slew [get_property $pin slew_max]
            if {![dict exists $nets $dbnet] || [dict get $nets $dbnet] < $slew} {
                dict set nets $dbnet $slew
            }
        }
    }
    set block [ord::get_db_block]
    foreach port [get_ports *] {
        set slew [get_property $port slew_max]
        if {$slew > $bound} {
            set bterm [$block findBTerm [get_full_name $port]]
            require {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} "fix slew: no database net for port [get_full_name $port]"
            set dbnet [$bterm getNet]
            if {![dict exists $nets $dbnet] || [dict get $nets $dbnet] < $slew} {
                dict set nets $dbnet $slew
            }
        }
    }
    return $nets
}

# the net's driving instance terminal, or NULL
proc fix_slew::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the worst setup slack of the paths through the net's driver at SS
proc fix_slew::setup_room {net} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
        # an input port drives it
        set worst 1e6
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL"} continue
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
        return $worst
    }
    set pin [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    return [get_property $pin slack_max]
}

# A clock network pin over the limit takes a repeater of its driver's kind
# halfway along the wire from its driver, which drives that pin alone.
# repair_design leaves clock nets alone. On record 022's final top one such
# pin missed: a leaf buffer 117 um from the BUFx16f that drives it and
# seven leaf buffers beside itself (323.6 ps at SS); a repeater moves that
# leaf's registers by the repeater's delay less the wire's, and the other
# leaves of the net by the load it takes off them, which the next round's
# extraction shows. Returns the new cells.
proc fix_slew::clock_repeaters {} {
    variable clock_pins
    variable touched
    set block [ord::get_db_block]
    set added {}
    foreach pin $clock_pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isInputSignal]} {
            puts "fix slew: clock pin [get_full_name $pin] is no cell input: left"
            continue
        }
        set net [$iterm getNet]
        set source [driver $net]
        if {$source eq "NULL"} {
            puts "fix slew: clock net [$net getName] has no cell driver: left"
            continue
        }
        lassign [eco_hold::pin_location $source] x0 y0
        lassign [eco_hold::pin_location $iterm] x1 y1
        set master [[$source getInst] getMaster]
        set was [get_property $pin slew_max]
        set name fix_clock_[llength $added]
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_clk] ne "NULL"} {
            append name _
        }
        set repeater [odb::dbInst_create $block $master $name]
        $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $repeater setPlacementStatus PLACED
        set out [odb::dbNet_create $block ${name}_clk]
        $out setSigType CLOCK
        $iterm disconnect
        $iterm connect $out
        foreach term [$repeater getITerms] {
            if {[$term isInputSignal]} {
                $term connect $net
            } elseif {[$term isOutputSignal]} {
                $term connect $out
            }
        }
        lappend added $repeater
        lappend touched $net $out
        puts [format "fix slew: clock pin %s, %.1f ps, %.1f um from its driver %s: repeater %s %s" \
            [get_full_name $pin] $was [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}] \
            [[$source getInst] getName] $name [$master getName]]
    }
    return $added
}

# The clock repeaters, legalized; returns their number. Called after the
# clock moves: a clock net that a repeater splits loses its extracted wires
# in the session, and the leaves it feeds then read up to 97 ps early (a
# first run of this stage, where the moves that followed took that for
# real).
proc fix_slew::clocks {} {
    variable touched
    set added [clock_repeaters]
    if {[llength $added] > 0} {
        eco_hold::legalize $added
    }
    set touched [lsort -unique $touched]
    return [llength $added]
}

# Returns the number of cells new or resized.
proc fix_slew::run {} {
    variable max_wire_length
    variable room
    variable strong
    variable touched
    variable weak
    variable margin
    variable limit
    set block [ord::get_db_block]
    set nets [nets_over]
    puts "fix slew: [sta::max_slew_violation_count] pins over the limit, [dict size $nets] nets over [expr {$limit - $margin}] ps"
    set open {}
    set resized {}
    dict for {net slew} $nets {
        set name [$net getName]
        set slack [setup_room $net]
        set over [expr {$slew > $limit}]
        if {$over && $slack >= $room} {
            lappend open $net
            continue
        }
        set iterm [driver $net]
        set master [expr {$iterm eq "NULL" ? "" : [[[$iterm getInst] getMaster] getName]}]
        # A strong buffer driver already: the wire makes the slew, and a
        # repeater on it costs less delay than the wire's own (net122 of the
        # trial above: BUFx12f at the port, 92 um of wire, 362 ps).
        if {$over && [regexp {^BUFx(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> size flavor] && $size >= 12} {
            puts [format "fix slew: %s, %.1f ps of setup room, driver %s: repeaters" $name $slack $master]
            lappend open $net
            continue
        }
        if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> size flavor] && $size < 12} {
            set twin [[ord::get_db] findMaster ${strong}_ASAP7_75t_$flavor]
            require {$twin ne "NULL"} "no master ${strong}_ASAP7_75t_$flavor"
            [$iterm getInst] swapMaster $twin
            lappend resized [$iterm getInst]
            puts [format "fix slew: %s, %.1f ps of setup room: driver %s %s to %s" $name $slack \
                [[$iterm getInst] getName] $master [$twin getName]]
        } elseif {[regexp {^(.+)x1_ASAP7_75t_(R|L|SL)$} $master -> base flavor] && \
                [[ord::get_db] findMaster ${base}x2_ASAP7_75t_$flavor] ne "NULL"} {
            # a gate of the least size takes its twice-as-strong twin
            set twin [[ord::get_db] findMaster ${base}x2_ASAP7_75t_$flavor]
            [$iterm getInst] swapMaster $twin
            lappend resized [$iterm getInst]
            puts [format "fix slew: %s, %.1f ps of setup room: driver %s %s to %s" $name $slack \
                [[$iterm getInst] getName] $master [$twin getName]]
        } else {
            puts [format "fix slew: %s, %.1f ps of setup room and driver %s: left" $name $slack $master]
        }
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    if {[llength $open] > 0} {
        puts "fix slew: repeaters on [join [lmap net $open {$net getName}] {, }]"
        # dont_touch on the database's nets, which the resizer reads
        set held {}
        foreach net [$block getNets] {
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend held $net
            }
        }
        foreach net $open {
            $net setDoNotTouch 0
        }
        set_dont_use $weak
        repair_design -max_wire_length $max_wire_length
        unset_dont_use $weak
        set_dont_use $::dont_use
        foreach net $held {
            $net setDoNotTouch 0
        }
    }
    set changed $resized
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    set changed [lsort -unique $changed]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend touched $net
            }
        }
    }
    set touched [lsort -unique $touched]
    if {[llength $changed] > 0} {
        eco_hold::legalize $changed
    }
    puts "fix slew: [llength $open] nets to repair_design, [llength $resized] drivers resized, [llength $changed] cells new or resized, [llength $touched] nets to route again"
    return [llength $changed]
}
