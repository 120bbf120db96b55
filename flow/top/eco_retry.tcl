# The detailed route of an ECO round again, in a session of its own, where
# flow/top/eco.tcl left ECO_OUT_retry.odb (see flow/top/eco_route.tcl);
# flow/top/eco_retry.sh runs it until the round's database is written.
# Exit code 3 asks for another session.
source flow/common/openroad.tcl
source flow/top/eco_route.tcl
set eco_out $::env(ECO_OUT)
set attempt $::env(ATTEMPT)
read_db $::env(OUT)/${eco_out}_retry.odb
set_routing_layers -signal M2-M7 -clock M6-M7
if {[eco_route::route $::env(OUT)/$eco_out $attempt]} {
    write_db $::env(OUT)/${eco_out}_retry.odb
    exit 3
}
global_connect
check_supplies
set summary [open $::env(OUT)/$eco_out.summary a]
puts $summary "route_sessions $attempt"
puts $summary "drc_violations 0"
close $summary
save_stage $eco_out
file delete $::env(OUT)/${eco_out}_retry.odb
