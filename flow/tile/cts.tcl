source flow/common/openroad.tcl
read_db $::env(OUT)/5_place.odb
source flow/tile/corners.tcl
read_constraints $::env(SDC)
set_wire_parasitics
set_dont_use $dont_use

# insertion and skew at each corner, from the registers' mean arrivals
proc insertion_lines {} {
    set lines {}
    dict for {clock pins} [::clock_arrival::latencies] {
        foreach corner $::corners {
            set times {}
            dict for {pin corners} $pins {
                if {[dict exists $corners $corner]} {
                    lappend times [expr {1e12 * [dict get $corners $corner]}]
                }
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            lappend lines [format "%s %s registers %d insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
                $clock $corner [llength $times] $low $high [expr {$high - $low}]]
        }
    }
    return $lines
}

# The pass-two clock gate sits beside the clk pin, so that the gated and the
# free branches of the tree start together. That took the skew at SS from
# 50 to 29 ps.
set block [ord::get_db_block]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst setLocation $pin_x [expr {$pin_y + [ord::microns_to_dbu 2.0]}]
    }
}
detailed_placement

# A short tree of strong buffers keeps the insertion down, against the
# tile's share of 250 ps in the block-wide budget. SLVT buffers took 37 ps
# off the LVT tree's insertion at SS, and clusters of up to 40 registers
# 13 ps off its skew.
# The pass-two registers sit behind a clock gate, so the levels are balanced
# across it. The builder's dummy loads stop it with CTS-0118 on this kit, so
# none are used.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 60 \
    -balance_levels -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement
detailed_placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
foreach line [insertion_lines] {
    puts "tree $line"
}

# Hold gets a margin, because flat timing inside the top reads a tile's hold
# 4 to 6 ps worse than the tile alone.
set hold_margin 12
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
set reports $::env(OUT)/6_cts
set summary [open $reports.summary w]
foreach line [insertion_lines] {
    puts $line
    puts $summary $line
}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {name side} {setup_wns_ps max hold_wns_ps min} {
        set line [format "%s %s %.1f" $corner $name [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
        puts $line
        puts $summary $line
    }
}
close $summary
report_clock_skew > $reports.skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.hold.rpt

save_stage 6_cts
