source flow/common/openroad.tcl
source flow/top/views.tcl

read_db $::env(OUT)/6_cts.odb
read_top_corners {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics
set_dont_use $dont_use

# signals on M2 to M7, the SRAMs' obstructions leave them M5 to M7 above;
# the clock trunks and trees above their leaves on M6 and M7, as their wire
# estimate assumes
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set reports $::env(OUT)/7_route
pin_access
# With the clock tree's delay and hold cells in the channels the global route
# still overflowed after 6 extra iterations of over a minute each, so it
# stops after 10 and leaves the rest to the detailed router; the congestion
# report keeps what remained.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports.congestion.rpt -verbose

# A search out to 200 um ran over 30 minutes on a few hundred new cells, so
# the wide search runs only for what the narrow one leaves.
proc legalize {} {
    if {[catch {detailed_placement -max_displacement {50 50}} message]} {
        puts "legalization within 50 um: $message"
        detailed_placement -max_displacement {200 200}
    }
}

# Repair on global-route wires, each step followed by a whole new global
# route: the incremental route after repair ran single-threaded for over 15
# minutes with 3,960 of overflow left (and 75 minutes without an end in
# runs/008), where the whole route takes about five.
proc route_again {label} {
    global_route -congestion_iterations 10 -allow_congestion \
        -congestion_report_file $::env(OUT)/7_route.congestion_$label.rpt
    estimate_parasitics -global_routing
}
proc route_slacks {label} {
    set line $label
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        append line [format " %s setup %.1f hold %.1f" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    puts $line
}
estimate_parasitics -global_routing
route_slacks "first global route"
# the placement stage's fanout limit, so that repair builds trees, not chains
set_max_fanout 24 [current_design]
repair_design
# Repair passes over nets under case analysis, so the test nets are repaired
# in a pass of their own: on these wires the top's test_mode net to all eight
# tiles reached 2.376 ns of slew at SS (runs/011), and lifting the case
# analysis for the main pass changed its whole result (runs/014).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_max_fanout 100000 [current_design]
legalize
route_again design
route_slacks "slew and load repaired"
repair_timing -setup
route_slacks "setup repaired"
# The clock leaves are balanced again on these wires (flow/top/rebalance.tcl)
# after the last repair command: repair_design after the rebalance's cells
# stopped with EST-0104 (inconsistent parasitics state), even after a whole
# new global route and estimate, since odb edits leave the estimator's set
# of invalid nets filled; no repair command follows them.
source flow/top/rebalance.tcl
foreach clock {clk ring_clk} {
    rebalance::run $clock
}
estimate_parasitics -global_routing
route_slacks "leaves rebalanced"
# Hold is not mended here by cells. On this stage's wires hold at the pins
# put 2,077 HB4xp67 cells on 1,555 endpoints; in the full channel bands the
# legalization moved them up to 63.5 um (HPWL +15%), chains of them then
# drove up to 61 fF with 1,468 ps of slew, and setup fell from -48.9 to
# -2,065.9 ps at SS (runs/010). Keeping only the cells that landed within
# 8 um of their pins (1,595 of 2,392) did not serve either: the band in the
# depth field's shared channel had no room even for those, legalization
# within 50 um failed on 51 cells (DPL-0036), the wider search moved
# depth_bank[1]'s write data registers away from their SRAM, and setup fell
# to -970.6 ps at SS, hold to -251.8 ps at FF (runs/011). What misses hold
# after routing is left to the ECO's flavor swaps and listed.
legalize
route_again timing
route_slacks "routed globally"
check_placement -verbose
global_connect
check_supplies

# ASAP7's technology LEF has no antenna rules, nor has the tile's abstract,
# so the flow neither repairs nor checks antennas. With no rule to apply,
# check_antennas ran over 20 minutes on a tile's scan enable without
# finishing.

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.global_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.global_hold.rpt
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "global route %s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

# the global route's result, from which detailed routing starts
save_stage 7_groute
