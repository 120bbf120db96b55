source flow/common/openroad.tcl
source flow/top/views.tcl
# A closing round on the routed top after the four ECO rounds of 7_eco, on
# their extraction: the database named by ECO_IN in, ECO_OUT out.
#
# Record 022's sign-off left three kinds of misses that those rounds could
# not reach:
# - slew at the far ends of long nets (75 pins over 320 ps at SS): map
#   write data and layer egress nets driven by one BUFx16f across two SRAM
#   channels, port nets behind BUFx2 and BUFx3 buffers 92 to 206 um from
#   their pins, and a register output with three loads. repair_design, with
#   every net in reach, found only 2 cells to change, and with a slew margin
#   of 20 it took 115 ps of setup from the map's read multiplexer selects
#   (runs/022). Here only the nets with a pin over the limit are open to it
#   (flow/top/fix_slew.tcl).
# - setup on port paths from meas_tvalid into ingress.index and the
#   sequencer's position registers, through OR chains that the late input
#   runs the whole length of (flow/top/fix_logic.tcl);
# - setup and hold that the clock moves left for the scan-in holds of the
#   functional mode (flow/top/fix_skew.tcl);
# - hold, which the next round (flow/top/eco.tcl) takes on, on its own
#   extraction, since hold cells are not judged in a session whose clock
#   pins moved (flow/top/eco.tcl).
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
    append line " slew misses [sta::max_slew_violation_count]"
    puts $line
    return $line
}

set before [slacks before]

source flow/top/eco_hold.tcl
source flow/top/eco_route.tcl
source flow/top/fix_slew.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# the OR chains behind late port inputs first (flow/top/fix_logic.tcl)
source flow/top/fix_logic.tcl
set logic_cells [fix_logic::run]
if {[llength $logic_cells] > 0} {
    eco_hold::legalize $logic_cells
}
set after_logic [slacks "after the OR chains (new nets without wires)"]

# then slew: its repair reads the extracted wires
set slew_cells [fix_slew::run]
set after_slew [slacks "after slew repair (new nets without wires)"]

# then the clock moves, on the scan-in holds of both modes; FIX_SKEW=0
# leaves them out (a second pass for the slew that routing left)
source flow/top/eco_skew.tcl
source flow/top/fix_skew.tcl
set skew_moves 0
if {![info exists ::env(FIX_SKEW)] || $::env(FIX_SKEW)} {
    set skew_moves [eco_skew::run $::env(OUT)/$eco_in.scan_hold]
    set skew_cells [concat $eco_skew::new_cells [eco_skew::mend_scan_ins]]
    if {[llength $skew_cells] > 0} {
        eco_hold::legalize $skew_cells
    }
}
set after [slacks "after clock moves"]

# clock pins over the slew limit last (flow/top/fix_slew.tcl): their nets
# lose their extracted wires here, so nothing is judged after them
set clock_cells [fix_slew::clocks]

set rerouted 0
foreach net [lsort -unique [concat $fix_logic::nets $fix_slew::touched [eco_skew::touched_nets] [eco_hold::touched_nets]]] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "fix: $rerouted routed nets to route again"
global_route -end_incremental -congestion_report_file $::env(OUT)/$eco_out.congestion.rpt
set violations 0
set retry 0
if {[llength $logic_cells] > 0 || $slew_cells > 0 || $skew_moves > 0 || $clock_cells > 0} {
    check_placement -verbose
    set retry [eco_route::route $::env(OUT)/$eco_out 1]
    if {!$retry} {
        set violations [eco_route::violation_count $::env(OUT)/$eco_out.drc.rpt]
    }
}
global_connect
check_supplies

set summary [open $::env(OUT)/$eco_out.summary w]
puts $summary $before
puts $summary $after_logic
puts $summary $after_slew
puts $summary $after
puts $summary "logic_cells [llength $logic_cells]"
puts $summary "slew_cells $slew_cells"
puts $summary "clock_moves $skew_moves"
puts $summary "clock_repeaters $clock_cells"
if {$retry} {
    puts $summary "drc_violations pending: routed again by flow/top/eco_retry.tcl"
    close $summary
    write_db $::env(OUT)/${eco_out}_retry.odb
    exit 0
}
puts $summary "drc_violations $violations"
close $summary
save_stage $eco_out
