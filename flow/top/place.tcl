source flow/common/openroad.tcl
source flow/top/views.tcl
source flow/top/placeable.tcl

read_db $::env(OUT)/4_global.odb
read_top_liberties SS
read_constraints $::env(SDC)
set_wire_parasitics
set_dont_use $dont_use

# synthesis leaves one tie cell a polarity for the whole die
foreach tie [list $tie_high $tie_low] {
    repair_tie_fanout -separation 1.0 [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]]
}
estimate_parasitics -placement

# repair_design passes over nets under case analysis, but scan_en and test_mode
# reach every tile and clock gate and switch in the other modes
unset_case_analysis [get_ports {scan_en test_mode}]
# Without a fanout limit repair_design strung the lane head's select nets of
# about 300 loads into chains of 16 BUFx16f at 47 ps each, and after the tree
# they missed by 74 ps. With a limit of 24 it builds trees: placed WNS
# -2.8 ps against -17.5 ps, and 1.5% less cell area.
set_max_fanout 24 [current_design]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# repeaters on nets along the tile row can land over a tile, up to the die's
# height from the south channel's rows
detailed_placement -max_displacement {200 200}

# The layer FIFO's selects reach 256 bits spread from the lane head to the
# ports, and repair_design buffers them as chains of 15 to 25 buffers; timing
# repair takes placed WNS from -1,191 to -54 ps.
estimate_parasitics -placement
repair_timing -setup
detailed_placement -max_displacement {200 200}
check_placement -verbose
global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# reports at SS
set reports $::env(OUT)/5_place
estimate_parasitics -placement -spef_file $reports.spef
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $reports.paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
set cell_area [cell_area_um2 $block]
set rows [placeable_area_um2 $block]
set summary [open $reports.summary w]
foreach line [list \
    [format "cells %d" $cells] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "placeable_rows_um2 %.1f" $rows] \
    [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $rows}]] \
    [format "setup_wns_ps %.1f" [sta::worst_slack -max]] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_wns_ps %.1f" [sta::worst_slack -min]]] {
    puts $line
    puts $summary $line
}
close $summary

write_verilog $::env(OUT)/5_place.v
save_stage 5_place
