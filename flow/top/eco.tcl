source flow/common/openroad.tcl
source flow/top/views.tcl
# one ECO round: the database named by ECO_IN and its extraction in,
# ECO_OUT out (flow/top.mk runs two rounds)
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $::env(OUT)/$eco_in.odb
# as in the extraction's session, so that the SPEF's names match
source flow/common/names.tcl
rename_clashing_nets
set corners {SS FF}
read_top_corners $corners
set ::clock_tree_built 1
set_dont_use $dont_use

# The last misses after routing are cut on the extracted wires by flavor
# swaps, which keep each cell's footprint and pins, so that the routing
# stands: setup paths take SLVT cells, hold paths slower flavors where
# setup has room.
foreach corner $corners {
    read_spef -corner $corner $::env(OUT)/$eco_in.spef
}
read_constraints $::env(SDC)
set_wire_parasitics

# A corner's worst slack, in ps, from its worst path: on the tile's ECO
# sta::worst_slack_scene went stale once pin slacks were read between swaps.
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

# data cells of a path, clock tree cells left out
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        lappend cells $inst
    }
    return [lsort -unique $cells]
}

set before [slacks before]

# setup: every LVT or RVT cell on a path below 3 ps (find_timing_paths takes
# the SDC's unit, ps) takes its SLVT
# twin, as long as no corner's hold falls below 0 or its value before
set swapped_setup 0
for {set round 0} {$round < 4} {incr round} {
    set moved 0
    set hold_before [worst min]
    # each path's cells are read out ahead of any swap, since a timing
    # update frees the paths
    set plans [lmap path [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -slack_max 3.0 -sort_by_slack] {path_cells $path}]
    foreach cells $plans {
        foreach inst $cells {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base flavor]} continue
            set twin [[ord::get_db] findMaster ${base}SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            set ok 1
            foreach now [worst min] was $hold_before {
                if {$now < min($was, 0.0)} {
                    set ok 0
                }
            }
            if {$ok} {
                incr moved
            } else {
                $inst swapMaster [[ord::get_db] findMaster $name]
            }
        }
    }
    puts "setup round $round: $moved cells to SLVT"
    incr swapped_setup $moved
    if {$moved == 0} break
}

# hold: cells on a path below 0 at any corner take a slower flavor (SLVT to
# LVT to RVT) while the worst setup slack stays at or above its value before
set swapped_hold 0
set slower {SL L L R}
for {set round 0} {$round < 4} {incr round} {
    set moved 0
    set setup_before [tcl::mathfunc::min {*}[worst max]]
    set plans [lmap path [find_timing_paths -path_delay min -group_path_count 300 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {path_cells $path}]
    foreach cells $plans {
        foreach inst $cells {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base flavor]} continue
            if {[string match SDFH* $name] || [string match ICG* $name]} continue
            set twin [[ord::get_db] findMaster ${base}[dict get $slower $flavor]]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            if {[tcl::mathfunc::min {*}[worst max]] >= min($setup_before, 0.0)} {
                incr moved
            } else {
                $inst swapMaster [[ord::get_db] findMaster $name]
            }
        }
    }
    puts "hold round $round: $moved cells to a slower flavor"
    incr swapped_hold $moved
    if {$moved == 0} break
}
set after [slacks "after swaps"]

# What still misses hold takes hold cells (flow/top/eco_hold.tcl); the
# global router follows the edits, and only the new nets and those whose
# pins changed are routed again, with the route stage's layers.
source flow/top/eco_hold.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set hold_cells [eco_hold::run 5.0]
puts "eco hold: [eco_hold::drop_orphans] cells taken out destroyed"
puts "eco hold: [eco_hold::unroute_touched] routed nets to route again"
global_route -end_incremental -congestion_report_file $::env(OUT)/$eco_out.congestion.rpt
foreach item $eco_hold::short {
    puts [format "eco hold: %s at %.1f ps, %s" {*}$item]
}
set violations 0
if {$hold_cells > 0} {
    eco_hold::report_far
    check_placement -verbose
    puts "eco hold: [llength [eco_hold::touched_nets]] nets routed again"
    set_thread_count 8
    detailed_route -output_drc $::env(OUT)/$eco_out.drc.rpt -verbose 1
    set_thread_count 4
    if {[file exists $::env(OUT)/$eco_out.drc.rpt]} {
        set handle [open $::env(OUT)/$eco_out.drc.rpt]
        set violations [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
}
global_connect
check_supplies

set summary [open $::env(OUT)/$eco_out.summary w]
puts $summary $before
puts $summary $after
puts $summary "cells_to_slvt $swapped_setup"
puts $summary "cells_to_slower $swapped_hold"
puts $summary "hold_cells $hold_cells"
puts $summary "hold_endpoints_short [llength $eco_hold::short]"
puts $summary "drc_violations $violations"
close $summary
save_stage $eco_out
