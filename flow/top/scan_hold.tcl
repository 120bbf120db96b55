source flow/common/openroad.tcl
source flow/top/views.tcl
# The scan-in holds of the top's registers in the shift mode, at SS and FF,
# on the extraction of the database named by ECO_IN, for the clock moves of
# flow/top/eco_skew.tcl, whose session holds scan off. Writes
# ECO_IN.scan_hold: one Tcl list a line, the register's name and its slack
# at SS and FF in ps, for every scan-in below 100 ps at either corner.
set eco_in $::env(ECO_IN)
read_db $::env(OUT)/$eco_in.odb
source flow/common/names.tcl
rename_clashing_nets
set corners {SS FF}
read_top_corners $corners
set ::clock_tree_built 1
foreach corner $corners {
    read_spef -corner $corner $::env(OUT)/$eco_in.spef
}
read_constraints $::env(SHIFT_SDC)

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/SI"]
    if {$pin ne "NULL"} {
        lappend pins $pin
    }
}
require {[llength $pins] > 0} "no scan-in pins found"
set slacks [dict create]
foreach corner $corners {
    foreach path [find_timing_paths -to $pins -path_delay min -corner $corner -slack_max 100.0 \
            -group_path_count [llength $pins] -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name [get_cells -of_objects $pin]]
        dict set slacks $name $corner [get_property $path slack]
    }
}
set handle [open $::env(OUT)/$eco_in.scan_hold w]
set worst 1e6
dict for {name values} $slacks {
    set line [list $name]
    foreach corner $corners {
        set value [expr {[dict exists $values $corner] ? [dict get $values $corner] : 100.0}]
        lappend line [format %.1f $value]
        set worst [expr {min($worst, $value)}]
    }
    puts $handle $line
}
close $handle
require {[dict size $slacks] > 0} "no scan-in hold path found among [llength $pins] pins"
puts [format "scan-in pins %d, below 100 ps %d, worst %.1f ps" [llength $pins] [dict size $slacks] $worst]
