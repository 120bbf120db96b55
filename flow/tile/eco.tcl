source flow/common/openroad.tcl
read_db $::env(OUT)/7_route.odb
source flow/common/names.tcl
rename_clashing_nets
source flow/tile/corners.tcl
set ::clock_tree_built 1
set_dont_use $dont_use

# The last setup and hold misses after routing, a few ps on the neighbor
# inputs, are cut on the extracted wires by flavor swaps: faster cells for
# setup, slower ones for hold. A flavor swap keeps the cell's footprint and
# pins, so the routing stands.
set spef $::env(OUT)/7_route.spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_constraints $::env(SDC)

# Path and pin slacks and find_timing_paths -slack_max are in the SDC's
# unit, ps, so every threshold below is in ps. sta::worst_slack_scene gives
# seconds, and its running worst went stale once pin slacks were read
# between swaps (-1144 ps at SS where the worst path read -2.9 ps), so a
# corner's worst slack is taken from its worst path.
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

# endpoint and cells of each path, read out ahead of any swap, since a
# timing update frees the paths
proc path_cells {paths} {
    set result {}
    foreach path $paths {
        set cells {}
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne "" && $cell ni $cells} {
                lappend cells $cell
            }
        }
        lappend result [get_property $path endpoint] $cells
    }
    return $result
}

# worst slack of every path through a cell's outputs
proc output_slack {cell side} {
    set values {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend values [get_property $pin slack_$side]
    }
    return [tcl::mathfunc::min {*}$values]
}

set before [slacks before]

# repair_timing's flavor move left these paths alone and its last-gasp
# sizing then crashed on the routed database, so the swap is done here: every
# LVT or RVT cell on a path below the margin at SS takes its SLVT twin.
# Sizing with incremental routing resized one cell, and its detailed route
# then ran away (750,000 violations at 30%), so it is not used. A swap that
# takes a path through the cell below the hold margin, or lower still where
# it was already below, is undone.
set margin 3.0
set hold_margin 3.0
set swapped 0
for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set moved 0
    foreach {endpoint cells} [path_cells $paths] {
        foreach cell $cells {
            set inst [sta::sta_to_db_inst $cell]
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base flavor]} continue
            set twin [[ord::get_db] findMaster ${base}SL]
            if {$twin eq "NULL"} continue
            set hold_before [output_slack $cell min]
            $inst swapMaster $twin
            if {[output_slack $cell min] < min($hold_before, $hold_margin)} {
                $inst swapMaster [[ord::get_db] findMaster $name]
                continue
            }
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
set hold_floor 5.0
# sign-off read -0.016 ps where this stage read 0.0 ps, so the swaps aim at +1 ps
set leaf_target 1.0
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
                    $setup_before [tcl::mathfunc::min {*}[worst max]]]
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

# Sign-off loads one corner at a time and read FF hold 0.5 ps below this
# stage on a neighbor input, so every endpoint under the hold margin gets
# slower flavors (SLVT to LVT to RVT) on its path's own data cells. On an
# input path the launch side cannot be slowed. A scan link from one
# register's output straight to the next one's SI has no data cell, so
# there the launching register is slowed instead, since its clock pin load
# changes by only 0.02 fF between flavors. A swap
# stays only if every path through the cell keeps the setup reserve and the
# worst setup slack holds, because the neighbor inputs are setup-critical
# too.
set setup_reserve 2.0
set setup_floor [tcl::mathfunc::min {*}[worst max]]
set slower {SL L L R}
set hold_swapped 0
for {set round 0} {$round < 4} {incr round} {
    set moved 0
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack]
    foreach {endpoint cells} [path_cells $paths] {
        set data_cells 0
        foreach cell $cells {
            set name [[[sta::sta_to_db_inst $cell] getMaster] getName]
            if {![regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $name]} {
                incr data_cells
            }
        }
        foreach cell $cells {
            set inst [sta::sta_to_db_inst $cell]
            set name [[$inst getMaster] getName]
            set launch [expr {$data_cells == 0 && $cell eq [lindex $cells 0] && [regexp {^(SDF|DFF)} $name]}]
            if {!$launch && [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $name]} continue
            if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base flavor]} continue
            set twin [[ord::get_db] findMaster ${base}[dict get $slower $flavor]]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            if {[output_slack $cell max] < $setup_reserve || [tcl::mathfunc::min {*}[worst max]] < $setup_floor} {
                $inst swapMaster [[ord::get_db] findMaster $name]
                continue
            }
            incr moved
            if {[get_property $endpoint slack_min] >= $hold_margin} break
        }
    }
    puts "hold round $round: $moved cells to a slower flavor"
    incr hold_swapped $moved
    if {$moved == 0} break
}

# paths that swaps could not mend are listed and left
set hold_left 0
foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
    puts [format "hold below margin: %s to %s %.2f ps" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr hold_left
}
set after [slacks after]

# the swaps may take hold margin from the same paths, so hold must stand
foreach corner $corners hold [worst min] {
    require {$hold >= 0} "flavor swap left a hold miss at $corner"
}
set summary [open $::env(OUT)/7_eco.summary w]
puts $summary $before
puts $summary $after
puts $summary "cells_swapped $swapped"
puts $summary "leaf_buffers_swapped $leaves_swapped"
puts $summary "hold_cells_swapped $hold_swapped"
puts $summary "hold_paths_below_margin $hold_left"
close $summary
save_stage 7_eco
