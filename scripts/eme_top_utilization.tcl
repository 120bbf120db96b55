# openroad -exit -no_init scripts/eme_top_utilization.tcl, with ODB set to a placed database
source flow/top/placeable.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set cells [cell_area_um2 $block]
set rows [placeable_area_um2 $block]
set utilization [expr {100.0 * $cells / $rows}]
puts [format "cell_area_um2 %.1f" $cells]
puts [format "placeable_rows_um2 %.1f" $rows]
puts [format "utilization_pct %.1f" $utilization]

set target 52.0
set tolerance 3.0
if {[info exists ::env(TARGET_PCT)]} { set target $::env(TARGET_PCT) }
if {abs($utilization - $target) > $tolerance} {
    puts "FAIL utilization $utilization% is not within $tolerance points of $target%"
    exit 1
}
puts "PASS utilization within $tolerance points of $target%"
