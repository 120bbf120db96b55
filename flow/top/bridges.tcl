source flow/common/openroad.tcl
source flow/top/views.tcl
# Direct wires across the channels between adjacent tiles (stage 7_bridges
# of flow/top.mk), on the database named by ECO_IN; ECO_OUT out.
#
# A tile's east output and its eastern neighbor's west input stand on one
# track across a 3.3 um channel that has no rows. Once an ECO round puts a
# cell on such a net, the legalizer can only place it on the rows below the
# tiles, about 100 um away, and later rounds add repeaters for the slew of
# the detour: on the hold round's database of the current sources 36 inputs
# of tiles 1 and 2 carried 1 to 11 such cells, and a feed input of tile 1
# missed setup at SS by 69.9 ps behind a 504 ps slew (runs/026). Here each
# such chain of buffers and hold cells between a tile's output and the next
# tile's input is taken out, so the two pins join by their own wire again,
# and the hold those cells gave is put back upstream, where the top's rows
# stand beside the lane head: each path through a joined input that then
# holds by less than MARGIN at either corner, against the tile's views,
# takes HB4xp67 cells on a top cell's input that all its failing paths
# pass, with the most setup room (flow/top/eco_hold.tcl counts them). The
# margin covers the views' clock-to-output arcs, which read hold on a link
# between tiles up to 26.0 ps kinder than flat timing at FF (runs/024).
#
# The netlist is edited before any timing is read, and the timing that
# chooses the cells runs on estimated wires for every net, since the
# joined nets' extracted wires no longer exist.

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set margin $::env(MARGIN)
read_db $::env(OUT)/$eco_in.odb
source flow/common/names.tcl
rename_clashing_nets
source flow/top/eco_hold.tcl
source flow/top/eco_route.tcl

set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eme_tile"} {
        lappend tiles $inst
    }
}
require {[llength $tiles] == 8} "bridges: expected 8 tiles, found [llength $tiles]"

# the output pin that drives a net, or NULL
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Each west input of a tile whose net runs back, through buffers and hold
# cells that each drive only the next, to an output of the tile at its west
# edge: {input_iterm source_net {cell ...} {net ...}}. The wrap link from
# tile 7 to tile 0 runs the length of the top by design and is left alone.
set reach [ord::microns_to_dbu 10.0]
set chains {}
foreach tile $tiles {
    set west [[$tile getBBox] xMin]
    foreach iterm [$tile getITerms] {
        if {![string match west_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [loads $net] != 1} continue
        set cells {}
        set nets [list $net]
        set source NULL
        while 1 {
            set out [driver $net]
            if {$out eq "NULL"} break
            set inst [$out getInst]
            set master [[$inst getMaster] getName]
            if {$master eq "eme_tile"} {
                if {abs($west - [[$inst getBBox] xMax]) <= $reach} {
                    set source $net
                }
                break
            }
            if {![regexp {^(BUF|HB)} $master]} break
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
            if {[loads $net] != 1} break
            lappend cells $inst
            lappend nets $net
        }
        if {$source ne "NULL" && [llength $cells] > 0} {
            # nets holds the input's net first and the source net last
            lappend chains [list $iterm $source $cells [lrange $nets 0 end-1]]
        }
    }
}

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set removed 0
set joined {}
set joined_iterms {}
foreach chain $chains {
    lassign $chain iterm source cells nets
    $iterm disconnect
    foreach inst $cells {
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                $pin disconnect
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    $iterm connect $source
    eco_route::unroute $source
    lappend joined "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend joined_iterms $iterm
    puts "bridges: [lindex $joined end] joined to [[[driver $source] getInst] getName]/[[[driver $source] getMTerm] getName], [llength $cells] cells out"
}
puts "bridges: [llength $chains] inputs joined to their neighbors' outputs, $removed cells out"

set corners {SS FF}
read_top_corners $corners
set ::clock_tree_built 1
set_dont_use $dont_use
read_constraints $::env(SDC)
set_wire_parasitics
estimate_parasitics -placement

proc slacks {label} {
    set line $label
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        append line [format " %s setup %.1f hold %.1f" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    puts $line
    return $line
}
# the worst setup and hold through the joined inputs, at each corner
proc joined_slacks {label} {
    set line $label
    foreach corner $::corners {
        append line " $corner"
        foreach side {max min} check {setup hold} {
            set worst 1000.0
            foreach path [find_timing_paths -through $::joined_pins -path_delay $side -corner $corner \
                    -group_path_count 1] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            append line [format " %s %.1f" $check $worst]
        }
    }
    puts $line
    return $line
}
set before [slacks "after the joins, estimated wires:"]

# Hold through each joined input, at each corner: the failing paths and
# their top cells' inputs, the tiles' pins left out, since those along the
# channels have no rows beside them.
set joined_pins {}
foreach cell [get_cells * -filter "ref_name == eme_tile"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::sta_to_db_pin $pin] in $joined_iterms} {
            lappend joined_pins $pin
        }
    }
}
require {[llength $joined_pins] == [llength $joined_iterms]} "bridges: [llength $joined_pins] of [llength $joined_iterms] joined inputs found in the timing graph"
# each path's endpoint, slack and pins read out whole first: a later
# property query can update the timing and free the paths
set items {}
foreach pin $joined_pins {
    foreach corner {FF SS} {
        foreach path [find_timing_paths -through $pin -path_delay min -corner $corner -slack_max $margin \
                -group_path_count 1000 -endpoint_path_count 10] {
            lappend items [list [get_full_name [get_property $path endpoint]] $corner \
                [get_property $path slack] [eco_hold::path_pins $path]]
        }
    }
}
set joined_before [joined_slacks "through the joined inputs, estimated wires:"]
set ends [dict create]
foreach item $items {
    lassign $item end corner slack pins
    set candidates {}
    foreach candidate [eco_hold::candidates $pins] {
        if {[get_property [get_cells -of_objects $candidate] ref_name] eq "eme_tile"} continue
        lappend candidates $candidate
    }
    dict lappend ends $end [list $corner $slack $candidates]
}

set chosen [dict create]
set short {}
dict for {end paths} $ends {
    set wanted 0
    set worst 1000.0
    set common {}
    set first 1
    foreach path $paths {
        lassign $path corner slack candidates
        set step [expr {$corner eq "FF" ? $eco_hold::step_fast : $eco_hold::step_slow_least}]
        set wanted [expr {max($wanted, int(ceil(($margin - $slack) / $step)))}]
        set worst [expr {min($worst, $slack)}]
        set names [lmap pin $candidates {get_full_name $pin}]
        if {$first} {
            set common $candidates
            set first 0
        } else {
            set common [lmap pin $common {if {[get_full_name $pin] ni $names} continue; set pin}]
        }
    }
    lassign [eco_hold::best_pin $common $wanted] pin cells
    if {$cells < $wanted} {
        lappend short [list $end $worst "setup room for $cells of $wanted cells"]
    }
    if {$cells <= 0} continue
    set key [get_full_name $pin]
    if {![dict exists $chosen $key] || [lindex [dict get $chosen $key] 1] < $cells} {
        dict set chosen $key [list $pin $cells]
    }
}
puts "bridges: [dict size $ends] endpoints below $margin ps through the joined inputs, [dict size $chosen] pins chosen"

set added {}
dict for {key item} $chosen {
    lassign $item pin cells
    eco_hold::insert $pin $cells
    foreach {inst net} [lindex [dict get $eco_hold::chains $key] 2] {
        lappend added $inst
    }
    puts [format "bridges: %d cell(s) at %s, %.1f ps of setup room" $cells $key [get_property $pin slack_max]]
}
set far 0
if {[llength $added] > 0} {
    eco_hold::legalize $added
    dict for {key chain} $eco_hold::chains {
        lassign $chain iterm original parts
        lassign [eco_hold::pin_location $iterm] x y
        foreach {inst net} $parts {
            lassign [$inst getLocation] ix iy
            if {abs($ix - $x) + abs($iy - $y) > [ord::microns_to_dbu 20.0]} {
                incr far
                puts "bridges: [$inst getName] stands over 20 um from $key"
            }
        }
    }
}
estimate_parasitics -placement
set after [slacks "after the hold cells, estimated wires:"]
set joined_after [joined_slacks "through the joined inputs after the hold cells, estimated wires:"]
foreach item $short {
    puts [format "bridges: %s at %.1f ps, %s" {*}$item]
}

set unrouted [eco_hold::unroute_touched]
global_route -end_incremental -congestion_report_file $::env(OUT)/$eco_out.congestion.rpt

set cells [llength $added]
set violations 0
set retry 0
if {[llength $chains] > 0} {
    check_placement -verbose
    set retry [eco_route::route $::env(OUT)/$eco_out 1]
    if {!$retry} {
        set violations [eco_route::violation_count $::env(OUT)/$eco_out.drc.rpt]
    }
}
global_connect
check_supplies
set summary [open $::env(OUT)/$eco_out.summary w]
puts $summary $before
puts $summary $after
puts $summary $joined_before
puts $summary $joined_after
puts $summary "inputs_joined [llength $chains]"
puts $summary "cells_removed $removed"
puts $summary "endpoints_below_margin [dict size $ends]"
puts $summary "hold_cells $cells"
puts $summary "hold_cells_over_20um $far"
puts $summary "endpoints_short [llength $short]"
if {$retry} {
    puts $summary "drc_violations pending: routed again by flow/top/eco_retry.tcl"
    close $summary
    write_db $::env(OUT)/${eco_out}_retry.odb
    exit 0
}
puts $summary "drc_violations $violations"
close $summary
save_stage $eco_out
