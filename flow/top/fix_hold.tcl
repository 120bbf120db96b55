source flow/common/openroad.tcl
source flow/top/views.tcl
# A hold round that places each endpoint's cells where its failing path has
# the most setup room, and a repeater on each net still over the slew
# limit, on the database named by ECO_IN and its extraction; ECO_OUT out
# (stage 7_hold of flow/top.mk).
#
# The 7_fix stage's last round (flow/top/eco.tcl) left two endpoints that
# flow/top/eco_hold.tcl's choice of pin made (runs/023):
# - lane_head.slot[6].low[47] missed hold at FF by 18.3 ps. Its failing
#   path's pins offer one cell each, and best_pin takes the first, the
#   register's own D pin (150.2 ps of setup room); the round's estimate
#   then read that cell's cost above the room and took it out again, while
#   the path's first pin, _26426_/A1 from ingress.shadow[191], had 572.0 ps.
# - lane_head.slot[0].low[43] missed setup at SS by 16.2 ps through a hold
#   cell at its D pin (eco_hold_2319, HB4xp67, 157 ps at SS behind a 77 ps
#   slew).
# - wire34848/A read 333.3 ps of slew at SS: a BUFx16f drives it alone
#   across 161 um of the south channel, and repair_design, with the net open
#   to it, added no repeater.
# Here a hold cell of an earlier round on a path that misses setup is taken
# out, and each endpoint's cells then go on the pin with the most room left
# after them, among those that take the cells it wants. A net with a pin
# still over the slew limit takes a repeater of its driver's kind halfway
# from its driver to that pin, as flow/top/fix_slew.tcl does for clock pins.

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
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

proc worst {side} {
    set values {}
    foreach corner $::corners {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
        lappend values [get_property $path slack]
    }
    return $values
}

proc slacks {label} {
    set line $label
    foreach corner $::corners setup [worst max] hold [worst min] {
        append line [format " %s setup %.1f hold %.1f" $corner $setup $hold]
    }
    puts $line
    return $line
}

set before [slacks before]
source flow/top/eco_hold.tcl
source flow/top/eco_route.tcl

# Of the pins that take the most cells, up to wanted, the one with the most
# setup room left after them.
proc eco_hold::best_pin {pins wanted} {
    variable step_slow
    variable setup_reserve
    set best_pin {}
    set best 0
    set best_left -1e9
    foreach pin $pins {
        set room [expr {min([get_property $pin slack_max], 1000.0) - $setup_reserve}]
        set first [first_delay $pin]
        set allowed [expr {$room < $first ? 0 : 1 + int(floor(($room - $first) / $step_slow))}]
        set cells [expr {min($wanted, $allowed)}]
        set left [expr {$room - $first - ($cells - 1) * $step_slow}]
        if {$cells > $best || ($cells == $best && $cells > 0 && $left > $best_left)} {
            set best $cells
            set best_pin $pin
            set best_left $left
        }
    }
    return [list $best_pin $best]
}

# hold cells of earlier rounds on the worst paths that miss setup at SS
set block [ord::get_db_block]
set removed {}
# the paths' pins read out whole first: a later query can free the paths
set pins {}
foreach path [find_timing_paths -path_delay max -corner SS -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
    lappend pins {*}[lmap point [get_property $path points] {get_property $point pin}]
}
foreach pin $pins {
    if {1} {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} continue
        if {[regexp {^(eco_hold_|hold_pin_)} [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
            lappend removed $inst
        }
    }
}
set removed [lsort -unique $removed]
set rerouted {}
foreach inst $removed {
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set from [$input getNet]
    set to [$output getNet]
    foreach iterm [$to getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $from
    }
    foreach bterm [$to getBTerms] {
        $bterm disconnect
        $bterm connect $from
    }
    puts "fix hold: [$inst getName] ([[$inst getMaster] getName]) taken out of a path that misses setup"
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $to
    lappend rerouted $from
}
set after_removal [slacks "after the hold cells on setup misses are out"]

source flow/top/fix_slew.tcl
set slew_pins {}
foreach pin [get_pins */*] {
    if {[get_property $pin slew_max] > $fix_slew::limit} {
        lappend slew_pins $pin
    }
}
puts "fix hold: [llength $slew_pins] pins over the slew limit"

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set hold_cells [eco_hold::run 5.0]

# Signal pins over the slew limit, read before the hold cells' estimate (the
# extracted slews), are kept in slew_pins; their repeaters go in last, since
# a split net loses its extracted wires in this session.
# a repeater halfway from the driver to each pin over the limit, of the
# driver's kind where that is a buffer, else a BUFx12f
set repeaters {}
foreach pin $slew_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isInputSignal]} {
        puts "fix hold: [get_full_name $pin] is no cell input: left"
        continue
    }
    set net [$iterm getNet]
    set source [fix_slew::driver $net]
    if {$source eq "NULL"} {
        puts "fix hold: [$net getName] has no cell driver: left"
        continue
    }
    lassign [eco_hold::pin_location $source] x0 y0
    lassign [eco_hold::pin_location $iterm] x1 y1
    set master [[$source getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
        set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    }
    set name fix_repeater_[llength $repeaters]
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_y] ne "NULL"} {
        append name _
    }
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $repeater setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_y]
    $iterm disconnect
    $iterm connect $out
    foreach term [$repeater getITerms] {
        if {[$term isInputSignal]} {
            $term connect $net
        } elseif {[$term isOutputSignal]} {
            $term connect $out
        }
    }
    lappend repeaters $repeater
    lappend rerouted $net $out
    puts [format "fix hold: %s, %.1f um from its driver %s: repeater %s %s" [get_full_name $pin] \
        [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}] [[$source getInst] getName] $name [$master getName]]
}
if {[llength $repeaters] > 0} {
    eco_hold::legalize $repeaters
}
set repeaters [llength $repeaters]
puts "eco hold: [eco_hold::drop_orphans] cells taken out destroyed"
puts "eco hold: [eco_hold::unroute_touched] routed nets to route again"
foreach net [lsort -unique $rerouted] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(OUT)/$eco_out.congestion.rpt
foreach item $eco_hold::short {
    puts [format "eco hold: %s at %.1f ps, %s" {*}$item]
}
set violations 0
set retry 0
if {$hold_cells > 0 || [llength $removed] > 0 || $repeaters > 0} {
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
puts $summary $after_removal
puts $summary "hold_cells_removed [llength $removed]"
puts $summary "hold_cells $hold_cells"
puts $summary "slew_repeaters $repeaters"
puts $summary "hold_endpoints_short [llength $eco_hold::short]"
if {$retry} {
    puts $summary "drc_violations pending: routed again by flow/top/eco_retry.tcl"
    close $summary
    write_db $::env(OUT)/${eco_out}_retry.odb
    exit 0
}
puts $summary "drc_violations $violations"
close $summary
save_stage $eco_out
