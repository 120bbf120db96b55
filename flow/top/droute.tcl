# Detailed routing of the top from the global route stage's database, a
# stage of its own, so that a new detailed route (about an hour and a half on
# 8 threads) starts from the saved global route.
source flow/common/openroad.tcl

read_db $::env(OUT)/7_groute.odb
set reports $::env(OUT)/7_route
# the global route's layers (flow/top/route.tcl)
set_routing_layers -signal M2-M7 -clock M6-M7

# detailed route alone takes 8 threads
set_thread_count 8
# DROUTE_END_ITER bounds the router's iterations (its own default is 64);
# DRC_LIMIT is the count of violations that the stage lets pass, 0 unless
# a run says otherwise and is recorded so
detailed_route -output_drc $reports.drc.rpt -output_maze $reports.maze.log -drc_report_iter_step 5 \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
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

save_stage 7_route
require {$violations <= $::env(DRC_LIMIT)} "detailed route left $violations violations"
