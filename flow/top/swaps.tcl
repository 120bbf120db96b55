source flow/common/openroad.tcl
source flow/top/views.tcl
# SLVT twins for the top's cells on the paths across the tile edges that
# meet setup by less than MARGIN when timed flat at SS (stage 7_swaps of
# flow/top.mk), on the database named by ECO_IN with its extraction;
# ECO_OUT out.
#
# flow/top/flat_setup.tcl lists the paths and their cells (SETUP_LIST). A
# swap keeps the cell's footprint and pins, so the routing stands (as in
# flow/top/eco.tcl). A swap stays only while no corner's hold against the
# tile's views falls below 0 or below its value before; the paths across a
# tile edge are held at FF by flat timing after this stage, in make's
# top-flat.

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
set before [slacks "before, against the views:"]

# database and netlist names differ in their escapes
set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}

set lines 0
set names {}
set handle [open $::env(SETUP_LIST)]
while {[gets $handle line] >= 0} {
    require {[llength $line] == 2} "$::env(SETUP_LIST): unreadable line: $line"
    incr lines
    foreach name [lindex $line 1] {
        lappend names [string map {\\ ""} $name]
    }
}
close $handle
set names [lsort -unique $names]
puts "swaps: $lines paths below $::env(MARGIN) ps read, [llength $names] cells on them"

set swapped 0
set kept_back 0
set hold_before [worst min]
foreach name $names {
    require {[dict exists $instances $name]} "swaps: no instance $name"
    set inst [dict get $instances $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base flavor]} continue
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
        incr swapped
        puts "swaps: $name $master to SLVT"
    } else {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr kept_back
        puts "swaps: $name kept as $master for hold"
    }
}
set after [slacks "after, against the views:"]

set summary [open $::env(OUT)/$eco_out.summary w]
puts $summary $before
puts $summary $after
puts $summary "flat_paths_below_margin $lines"
puts $summary "cells_listed [llength $names]"
puts $summary "cells_to_slvt $swapped"
puts $summary "cells_kept_for_hold $kept_back"
close $summary
save_stage $eco_out
