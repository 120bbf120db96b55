source flow/common/openroad.tcl
source flow/top/views.tcl
# Hold cells for the paths across the tile edges that hold by less than
# MARGIN when timed flat (stage 7_links of flow/top.mk), on the database
# named by ECO_IN; ECO_OUT out.
#
# The top's own rounds time these paths against the tile's views, which
# read hold on them up to 26.0 ps kinder than flat timing (runs/024), so
# they leave such paths as they are. flow/top/flat_hold.tcl lists them, one
# file a corner (HOLD_LISTS), with the pins of the top where a cell may go
# and each pin's setup room. Each endpoint takes its cells on the pin that
# all its listed paths pass and that has the most room; the capturing
# tile's input port is one such pin, and on a link between two tiles the
# only one. The cells, their counting, their placement and the setup room
# they need are those of flow/top/eco_hold.tcl.

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set margin $::env(MARGIN)
read_db $::env(OUT)/$eco_in.odb
source flow/common/names.tcl
rename_clashing_nets
set corners {SS FF}
read_top_corners $corners
set ::clock_tree_built 1
set_dont_use $dont_use
foreach corner $corners {
    read_spef -corner $corner $::env(OUT)/$eco_in.spef
}
read_constraints $::env(SDC)
set_wire_parasitics
source flow/top/eco_hold.tcl
source flow/top/eco_route.tcl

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
set before [slacks "before, against the views:"]

# the lists: each endpoint's worst slack at each corner and the candidate
# pins of each of its paths
set ends [dict create]
set places [dict create]
set lines 0
foreach file $::env(HOLD_LISTS) {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        require {[llength $line] == 4} "$file: unreadable line: $line"
        lassign $line corner end slack candidates
        incr lines
        set keys {}
        foreach candidate $candidates {
            switch [lindex $candidate 0] {
                tile {
                    lassign $candidate kind inst port room
                    set key "tile $inst $port"
                }
                pin {
                    lassign $candidate kind name room
                    set key "pin $name"
                }
                default {
                    require 0 "$file: unknown candidate $candidate"
                }
            }
            lappend keys $key
        }
        if {![dict exists $ends $end $corner] || $slack < [dict get $ends $end $corner]} {
            dict set ends $end $corner $slack
        }
        dict lappend places $end [list $corner $slack $keys]
    }
    close $handle
}
puts "links: $lines paths below $margin ps read, [dict size $ends] endpoints"

# database and netlist names differ in their escapes
set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}
set cells_by_name [dict create]
foreach cell [get_cells *] {
    dict set cells_by_name [string map {\\ ""} [get_full_name $cell]] $cell
}
proc split_key {key} {
    if {[lindex $key 0] eq "tile"} {
        lassign $key kind inst_name port
    } else {
        set name [lindex $key 1]
        set split [string last / $name]
        set inst_name [string range $name 0 [expr {$split - 1}]]
        set port [string range $name [expr {$split + 1}] end]
    }
    return [list [string map {\\ ""} $inst_name] $port]
}
proc find_iterm {key} {
    lassign [split_key $key] inst_name port
    require {[dict exists $::instances $inst_name]} "links: no instance $inst_name"
    set iterm [[dict get $::instances $inst_name] findITerm $port]
    require {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} "links: no connected pin $port on $inst_name"
    return $iterm
}
proc find_pin {key} {
    lassign [split_key $key] inst_name port
    require {[dict exists $::cells_by_name $inst_name]} "links: no cell $inst_name in the timing graph"
    foreach pin [get_pins -of_objects [dict get $::cells_by_name $inst_name]] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return $pin
        }
    }
    require 0 "links: no pin $port on $inst_name in the timing graph"
}

# Each candidate's setup room is its worst setup slack at either corner
# against the views, on the extracted wires, as the top's own rounds and
# sign-off judge it, less the reserve and the first cell's delay at the
# slew that reaches it (flow/top/eco_hold.tcl).
set rooms [dict create]
set firsts [dict create]
dict for {end paths} $places {
    foreach path $paths {
        foreach key [lindex $path 2] {
            if {[dict exists $rooms $key]} continue
            set pin [find_pin $key]
            dict set rooms $key [expr {min([get_property $pin slack_max], 1000.0)}]
            dict set firsts $key [eco_hold::first_delay $pin]
        }
    }
}

# cells an endpoint wants for a slack at a corner, as flow/top/eco_hold.tcl counts them
proc wanted {corner slack} {
    set step [expr {$corner eq "FF" ? $eco_hold::step_fast : $eco_hold::step_slow_least}]
    return [expr {max(0, int(ceil(($::margin - $slack) / $step)))}]
}

# cells a pin takes within its setup room, each counted at its slow delay
proc allowed {key} {
    set room [expr {[dict get $::rooms $key] - $eco_hold::setup_reserve}]
    set first [dict get $::firsts $key]
    return [expr {$room < $first ? 0 : 1 + int(floor(($room - $first) / $eco_hold::step_slow))}]
}

# of the given pins, the one that takes the most cells up to wanted, then
# the one with the most room
proc best {keys wanted} {
    set best_key {}
    set best -1
    foreach key $keys {
        set cells [expr {min($wanted, [allowed $key])}]
        if {$cells > $best || ($cells == $best && [dict get $::rooms $key] > [dict get $::rooms $best_key])} {
            set best $cells
            set best_key $key
        }
    }
    return [list $best_key $best]
}

# An endpoint's pins and cell counts, {{key cells} ...}, with the paths
# that get fewer cells than they want, {{end slack reason} ...}; pins in
# excluded are not taken.
proc pick {end excluded} {
    set item [dict get $::ends $end]
    set want 0
    foreach corner {FF SS} {
        if {[dict exists $item $corner]} {
            set want [expr {max($want, [wanted $corner [dict get $item $corner]])}]
        }
    }
    set paths [dict get $::places $end]
    set common [lmap key [lindex $paths 0 2] {if {$key in $excluded} continue; set key}]
    foreach path [lrange $paths 1 end] {
        set common [lmap key $common {if {$key ni [lindex $path 2]} continue; set key}]
    }
    set picks {}
    set short {}
    lassign [best $common $want] key cells
    if {$key ne {} && $cells == $want} {
        set picks [list [list $key $cells]]
    } else {
        # each path on its own branch
        foreach path $paths {
            lassign $path corner slack keys
            set keys [lmap key $keys {if {$key in $excluded} continue; set key}]
            set need [wanted $corner $slack]
            lassign [best $keys $need] key cells
            set cells [expr {max($cells, 0)}]
            if {$cells < $need} {
                lappend short [list $end $slack "setup room for $cells of $need cells"]
            }
            if {$cells > 0} {
                lappend picks [list $key $cells]
            }
        }
    }
    return [list $picks $short]
}

# an endpoint's worst slack at either corner
proc worst {end} {
    return [tcl::mathfunc::min {*}[dict values [dict get $::ends $end]]]
}

set chosen [dict create]
set short {}
set end_keys [dict create]
dict for {end item} $ends {
    lassign [pick $end {}] picks end_short
    lappend short {*}$end_short
    dict set end_keys $end [lmap pick $picks {lindex $pick 0}]
    foreach pick $picks {
        lassign $pick key cells
        if {![dict exists $chosen $key] || [dict get $chosen $key] < $cells} {
            dict set chosen $key $cells
        }
    }
}
puts "links: [dict size $chosen] pins chosen, [llength $short] paths short"

# a chain of cells between a pin and its net, each cell at the pin; chains
# holds each pin's key, the pin, its own net and the cells and nets added
set master [[ord::get_db] findMaster $eco_hold::cell]
require {$master ne "NULL"} "no master $eco_hold::cell"
set chains [dict create]
set count 0
proc insert {key iterm cells} {
    global block master chains count
    set original [$iterm getNet]
    lassign [eco_hold::pin_location $iterm] x y
    set parts {}
    for {set k 0} {$k < $cells} {incr k} {
        set name link_hold_[incr count]
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_y] ne "NULL"} {
            set name link_hold_[incr count]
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
        lappend parts $inst $net
    }
    dict set chains $key [list $iterm $original $parts]
}

# A chain whose cells cannot stand near its pin is taken out again: a
# tile's edge pins above the rows below the tiles face a 3.3 um channel
# without room for cells, and a cell on the nearest rows then drives a
# wire up the channel and back. On the route stage's database a trial put
# the cells for the feed inputs of tiles 1 and 2 26 to 91 um from their
# pins, and a feed slot into tile 1 then missed setup at SS by 980.4 ps
# flat, while those for tile 3's neighbor inputs stood 10.7 to 12.9 um
# from theirs and the links then held at FF with setup to spare (runs/025).
# Its endpoints then take their cells at their best other pins, if any.
set reach [ord::microns_to_dbu 20.0]
proc take_out {key} {
    global chains
    lassign [dict get $chains $key] iterm original parts
    $iterm disconnect
    foreach {inst net} $parts {
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    $iterm connect $original
    dict unset chains $key
}

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
# Two rounds: the chosen pins, then, for each endpoint that lost a pin for
# want of room, its best other pins (a feed input's cells then stand at a
# top cell along the path, beside the lane head, where rows have room).
set far_all {}
set moved 0
set round_keys $chosen
for {set round 1} {$round <= 2 && [dict size $round_keys] > 0} {incr round} {
    set added {}
    dict for {key number} $round_keys {
        if {[dict exists $chains $key]} {
            # a pin that another endpoint now wants more cells at
            take_out $key
        }
        insert $key [find_iterm $key] $number
        puts [format "links: round %d, %d cell(s) at %s, %.1f ps of setup room" $round $number $key [dict get $rooms $key]]
        foreach {inst net} [lindex [dict get $chains $key] 2] {
            lappend added $inst
        }
    }
    eco_hold::legalize $added
    set far {}
    dict for {key number} $round_keys {
        lassign [dict get $chains $key] iterm original parts
        lassign [eco_hold::pin_location $iterm] x y
        foreach {inst net} $parts {
            lassign [$inst getLocation] ix iy
            if {abs($ix - $x) + abs($iy - $y) > $reach} {
                lappend far $key
                break
            }
        }
    }
    foreach key $far {
        take_out $key
    }
    lappend far_all {*}$far
    puts "links: round $round, [llength $far] pins' cells over 20 um away, taken out again"
    set round_keys [dict create]
    dict for {end keys} $end_keys {
        set lost [lmap key $keys {if {$key ni $far} continue; set key}]
        if {[llength $lost] == 0} continue
        if {$round == 2} {
            lappend short [list $end [worst $end] "no room for a cell within 20 um of [join $lost], nor of its other pins"]
            continue
        }
        lassign [pick $end $far_all] picks end_short
        if {[llength $picks] == 0} {
            lappend short [list $end [worst $end] "no room for a cell within 20 um of [join $lost], and no other pin with setup room"]
            continue
        }
        incr moved
        set short [lmap item $short {if {[lindex $item 0] eq $end} continue; set item}]
        lappend short {*}$end_short
        dict set end_keys $end [lmap pick $picks {lindex $pick 0}]
        foreach pick $picks {
            lassign $pick key cells
            if {[dict exists $chains $key] && [llength [lindex [dict get $chains $key] 2]] >= 2 * $cells} continue
            if {[dict exists $round_keys $key] && [dict get $round_keys $key] >= $cells} continue
            dict set round_keys $key $cells
        }
    }
}
set far $far_all
set cells 0
set touched {}
dict for {key chain} $chains {
    lassign $chain iterm original parts
    lappend touched $original
    foreach {inst net} $parts {
        lappend touched $net
        incr cells
    }
}
puts "links: [llength $far] pins' cells taken out again, over 20 um away; $cells cells at [dict size $chains] pins stay"
set unrouted 0
foreach net [lsort -unique $touched] {
    incr unrouted [eco_route::unroute $net]
}
puts "links: $unrouted routed nets to route again"
global_route -end_incremental -congestion_report_file $::env(OUT)/$eco_out.congestion.rpt
foreach item $short {
    puts [format "links: %s at %.1f ps, %s" {*}$item]
}

set violations 0
set retry 0
if {$cells > 0} {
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
puts $summary "flat_paths_below_margin $lines"
puts $summary "endpoints [dict size $ends]"
puts $summary "pins [dict size $chains]"
puts $summary "pins_without_room [llength $far]"
puts $summary "endpoints_on_other_pins $moved"
puts $summary "hold_cells $cells"
puts $summary "paths_short [llength $short]"
if {$retry} {
    puts $summary "drc_violations pending: routed again by flow/top/eco_retry.tcl"
    close $summary
    write_db $::env(OUT)/${eco_out}_retry.odb
    exit 0
}
puts $summary "drc_violations $violations"
close $summary
save_stage $eco_out
