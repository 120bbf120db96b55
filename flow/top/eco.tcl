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

# With ECO_SLEW=1 the round first mends slew and capacitance on the
# extracted wires: the route stage's repair saw only global-route wires, and
# the routed top had 336 pins over the 320 ps limit at SS, the worst behind
# one BUFx16f driving 65 fF across six SRAM columns (runs/021). New and
# resized cells are legalized alone, and their nets routed again.
set slew_nets {}
set slew_cells 0
if {[info exists ::env(ECO_SLEW)] && $::env(ECO_SLEW)} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # (a session that captured reports with utl::teeStringBegin ended with
    # "can not find channel named file4" after its database was written)
    proc misses {} {
        return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    }
    puts "slew and capacitance misses before: [misses]"
    repair_design
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    set slew_cells [llength $changed]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                lappend slew_nets [$iterm getNet]
            }
        }
    }
    set slew_nets [lsort -unique $slew_nets]
    if {$slew_cells > 0} {
        eco_hold::legalize $changed
    }
    puts "slew repair: $slew_cells cells new or resized, [llength $slew_nets] nets, misses left [misses] (new nets without wires)"
    slacks "after slew repair"
}

# With ECO_SKEW=1 registers whose clock comes too early or too late for
# their paths take it from another leaf or through a short chain
# (flow/top/eco_skew.tcl), on the scan-in holds that
# flow/top/scan_hold.tcl wrote for this round's input.
set skew_moves 0
set skew_nets {}
if {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW)} {
    source flow/top/eco_skew.tcl
    set skew_moves [eco_skew::run $::env(OUT)/$eco_in.scan_hold]
    set skew_cells [concat $eco_skew::new_cells [eco_skew::mend_scan_ins]]
    if {[llength $skew_cells] > 0} {
        eco_hold::legalize $skew_cells
    }
    set skew_nets [eco_skew::touched_nets]
    slacks "after clock moves"
}

# OpenSTA crashed (free(): invalid size) in the estimate that hold cells
# judge setup by, once clock pins of extracted nets had moved in this
# session (repair_design's edits ahead of it did not, in a trial of record
# 021), so a round that moves clocks leaves the hold cells to the next
# round, on its own extraction.
if {$skew_moves > 0} {
    set hold_cells 0
} else {
    set hold_cells [eco_hold::run 5.0]
}
puts "eco hold: [eco_hold::drop_orphans] cells taken out destroyed"
puts "eco hold: [eco_hold::unroute_touched] routed nets to route again"
set rerouted 0
foreach net [concat $slew_nets $skew_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "slew repair and clock moves: $rerouted routed nets to route again"
global_route -end_incremental -congestion_report_file $::env(OUT)/$eco_out.congestion.rpt
foreach item $eco_hold::short {
    puts [format "eco hold: %s at %.1f ps, %s" {*}$item]
}
# The detailed route, in this session first. Where it stops with DRT-1231
# (a pin without an access point: in record 022 a map write register's D
# pin, on a net that the round had not touched, which the router ripped up
# in its third iteration and then found no access for), or ends with
# violations, the nets concerned lose their wires and the database is
# written as ECO_OUT_retry.odb, for flow/top/eco_retry.tcl to route again in
# a session of its own: a second detailed_route in this session, after the
# first had stopped, ended with 56 violations that no iteration cleared.
source flow/top/eco_route.tcl
set violations 0
set retry 0
if {$hold_cells > 0 || $slew_cells > 0 || $skew_moves > 0} {
    eco_hold::report_far
    check_placement -verbose
    puts "eco hold: [llength [eco_hold::touched_nets]] nets routed again"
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
puts $summary "cells_to_slvt $swapped_setup"
puts $summary "cells_to_slower $swapped_hold"
puts $summary "slew_cells $slew_cells"
puts $summary "clock_moves $skew_moves"
puts $summary "hold_cells $hold_cells"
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
