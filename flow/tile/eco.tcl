source flow/common/openroad.tcl
read_db $::env(OUT)/7_route.odb
source flow/common/names.tcl
rename_clashing_nets
source flow/tile/corners.tcl
set ::clock_tree_built 1
set_dont_use $dont_use

# The last setup misses after routing, a few ps on the neighbor inputs, are
# cut on the extracted wires by swapping cells to a faster flavor. A flavor
# swap keeps the cell's footprint and pins, so the routing stands.
set spef $::env(OUT)/7_route.spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_constraints $::env(SDC)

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

set before [slacks before]

# repair_timing's flavor move left these paths alone and its last-gasp
# sizing then crashed on the routed database, so the swap is done here: every
# LVT or RVT cell on a path below the margin at SS takes its SLVT twin.
# Sizing with incremental routing resized one cell, and its detailed route
# then ran away (750,000 violations at 30%), so it is not used.
set margin 3e-12
set swapped 0
for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set moved 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base flavor]} continue
            set twin [[ord::get_db] findMaster ${base}SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr moved
        }
    }
    puts "round $round: [llength $paths] paths, $moved cells swapped"
    incr swapped $moved
    if {$moved == 0} break
}

# A path whose cells are all SLVT can still miss: after routing,
# west_neighbor_in[22] to pass_two.window_former.fill[51] missed by 0.9 ps
# at SS with 60 ps of SLVT logic, since its budget ends at the tile's mean
# clock arrival and the register's leaf came early. The capture register's
# leaf buffer then takes a slower flavor, which keeps its footprint and pins
# and clocks the leaf a few ps later. A swap stays only if the worst setup
# slack improves and no corner's hold falls below 5 ps or its value before.
proc worst {side} {
    set values {}
    foreach corner $::corners {
        lappend values [sta::worst_slack_scene [sta::find_scene $corner] $side]
    }
    return $values
}
set hold_floor 5e-12
# sign-off read -0.016 ps where this stage read 0.0 ps, so the swaps aim at +1 ps
set leaf_target 1e-12
set leaves_swapped 0
set leaves_tried [dict create]
for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $leaf_target -sort_by_slack]
    set tried 0
    foreach path $paths {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$cell eq ""} continue
        set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {[dict exists $leaves_tried [$leaf getName]]} continue
        dict set leaves_tried [$leaf getName] 1
        set name [[$leaf getMaster] getName]
        if {![regexp {^((BUF|INV)x.*_ASAP7_75t_)SL$} $name -> base]} continue
        set setup_before [tcl::mathfunc::min {*}[worst max]]
        set hold_before [worst min]
        set kept 0
        foreach flavor {R L} {
            set twin [[ord::get_db] findMaster ${base}$flavor]
            if {$twin eq "NULL"} continue
            $leaf swapMaster $twin
            set hold_ok 1
            foreach now [worst min] was $hold_before {
                if {$now < min($was, $hold_floor)} {
                    set hold_ok 0
                }
            }
            if {$hold_ok && [tcl::mathfunc::min {*}[worst max]] > $setup_before} {
                puts [format "leaf %s to %s: setup %.1f to %.1f ps" [$leaf getName] [$twin getName] \
                    [expr {1e12 * $setup_before}] [expr {1e12 * [tcl::mathfunc::min {*}[worst max]]}]]
                set kept 1
                break
            }
        }
        if {!$kept} {
            $leaf swapMaster [[ord::get_db] findMaster $name]
        } else {
            incr leaves_swapped
        }
        incr tried
        break
    }
    if {$tried == 0} break
}
puts "leaf buffers swapped to a slower flavor: $leaves_swapped"
set after [slacks after]

# the swap may take hold margin from the same paths, so hold must stand
foreach corner $corners {
    set scene [sta::find_scene $corner]
    require {[sta::worst_slack_scene $scene min] >= 0} "flavor swap left a hold miss at $corner"
}
set summary [open $::env(OUT)/7_eco.summary w]
puts $summary $before
puts $summary $after
puts $summary "cells_swapped $swapped"
puts $summary "leaf_buffers_swapped $leaves_swapped"
close $summary
save_stage 7_eco
