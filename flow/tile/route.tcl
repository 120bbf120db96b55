source flow/common/openroad.tcl
read_db $::env(OUT)/6_cts.odb
source flow/tile/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics
set_dont_use $dont_use

# signals on M2 to M6, the clock on M4 to M6 as its wire estimate assumes
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set reports $::env(OUT)/7_route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports.congestion.rpt -verbose

# repair on global-route wires, each round rerouting only what moved
set hold_margin 12
# Slew after detailed routing came out up to about 20% over the global-route
# estimate: with 5% in hand, the net from place2451 reached 367 ps at FF
# against 320 ps. Repair therefore keeps 25% of the slew limit in hand.
estimate_parasitics -global_routing
repair_design -slew_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion_timing.rpt
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.global_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.global_hold.rpt
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "global route %s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

# ASAP7's technology LEF has no antenna rules, so the flow neither repairs
# nor checks antennas. With no rule to apply, check_antennas still ran over
# 20 minutes on the scan enable's 12,478 pins without finishing.

# detailed route alone takes 8 threads unless DROUTE_THREADS says otherwise
set_thread_count [expr {[info exists ::env(DROUTE_THREADS)] ? $::env(DROUTE_THREADS) : 8}]
detailed_route -output_drc $reports.drc.rpt -output_maze $reports.maze.log -drc_report_iter_step 5 -verbose 1
set_thread_count 4

set violations 0
if {[file exists $reports.drc.rpt]} {
    set handle [open $reports.drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
set summary [open $reports.summary w]
puts $summary "drc_violations $violations"
close $summary
puts "drc violations $violations"
if {$violations} {
    write_db $::env(OUT)/7_route_drc.odb
}
require {$violations == 0} "detailed route left $violations violations"

save_stage 7_route
