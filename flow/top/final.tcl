source flow/common/openroad.tcl
source flow/top/views.tcl
source flow/top/placeable.tcl

read_db $::env(OUT)/7_swaps.odb
set corners {SS FF}
read_top_corners $corners
set ::clock_tree_built 1

# Fillers close every row gap. Decap cells are left out, because after
# routing their metal can break spacing to the wires beside them.
set fillers {}
foreach flavor $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ASAP7 ships no metal fill rules, so the layout gets no metal fill.

# A Verilog module cannot declare a wire and an instance of one name, and
# the flow's clock and hold cells (rebalance, hold at the pins, leaf
# copies, delay chains) name each new net after its cell: Yosys refused
# final.v at clock_leaf_delay_1 (runs/011). Each such net takes a name of
# its own before anything is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    set suffix 0
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        set new ${name}_net[incr suffix]
    }
    $net rename $new
    incr renamed
}
puts "nets renamed apart from their cells: $renamed"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set final $::env(OUT)/8_final
save_stage 8_final
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final.v

# ASAP7 has one set of extraction rules, so SS and FF share one SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
foreach corner $corners {
    read_spef -corner $corner $final.spef
}
read_constraints $::env(SDC)

# The platform gives M8 and M9 no resistance; the extraction rules' values
# let the grid's own drop be analysed.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# final timing at each corner, the tiles by their views
set summary [open $final.summary w]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {name side} {setup_wns_ps max hold_wns_ps min} {
        set line [format "%s %s %.1f" $corner $name [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
        puts $line
        puts $summary $line
    }
    report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $final.$corner.paths.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -digits 1 > $final.$corner.hold.rpt
}
foreach {name side} {setup_tns_ps max hold_tns_ps min} {
    set line [format "%s %.1f" $name [sta::total_negative_slack -$side]]
    puts $line
    puts $summary $line
}
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical} continue
    incr cells
}
foreach line [list [format "cells %d" $cells] [format "cell_area_um2 %.1f" [cell_area_um2 $block]] \
    [format "utilization_pct %.1f" [expr {100.0 * [cell_area_um2 $block] / [placeable_area_um2 $block]}]]] {
    puts $line
    puts $summary $line
}
close $summary
report_clock_skew -digits 1 > $final.skew.rpt
