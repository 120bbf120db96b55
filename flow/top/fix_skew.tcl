# The clock moves of flow/top/eco_skew.tcl, with the functional mode's
# scan-in holds mended by hold cells at the scan-in pin.
#
# After record 022's four rounds the worst setup misses were port paths from
# meas_tvalid into ingress.index[9] to [11] and the sequencer's position
# registers (-22.7 ps at SS), all clocked 27 ps and more before the port
# registers' mean, with 149 ps of setup room on their outputs. eco_skew.tcl
# left them, since it reads a register's hold on its D and scan-in pins
# alike: a later clock took ingress.index[9]'s scan-in hold below its margin
# at FF (8.2 ps, measured on record 022's final top). A scan-in pin is fed
# by the chain's previous register, a short path with nearly a whole period
# of setup room in either mode, so hold cells there mend its hold at no
# setup cost, as eco_skew.tcl already does for the shift mode.
#
# Here a register's hold into it is read on its D pin alone, and its
# scan-in margin is the lesser of the shift mode's (flow/top/scan_hold.tcl)
# and the functional mode's, read in this session. A move is then judged as
# in eco_skew.tcl: a scan-in that it takes below the hold margin takes up to
# two cells (eco_skew::mend_scan_ins).
#
# Sourced after flow/top/eco_skew.tcl, in the session of flow/top/fix.tcl.

namespace eval eco_skew {
    # register -> {corner ps}: functional scan-in hold as first read
    variable functional [dict create]
}

proc eco_skew::slacks {inst_name} {
    variable corners
    set cell [sta::find_instance $inst_name]
    set data [pin_of $inst_name D]
    set inputs [lmap port {D SI} {set pin [pin_of $inst_name $port]; if {$pin eq ""} continue; set pin}]
    set result [dict create]
    foreach corner $corners {
        set values {}
        lappend values [expr {$inputs eq {} ? 1e6 : [worst_of -to $inputs -path_delay max -corner $corner]}]
        lappend values [expr {$data eq "" ? 1e6 : [worst_of -to $data -path_delay min -corner $corner]}]
        foreach side {max min} {
            lappend values [worst_of -from $cell -path_delay $side -corner $corner -group_path_count 1]
        }
        dict set result $corner $values
    }
    return $result
}

# The functional scan-in hold, read once, before any move reaches it; a
# move's shift is then carried in scan_hold by eco_skew::apply.
proc eco_skew::functional_scan_hold {inst_name} {
    variable functional
    variable corners
    if {![dict exists $functional $inst_name]} {
        set pin [pin_of $inst_name SI]
        set values [dict create]
        foreach corner $corners {
            dict set values $corner [expr {$pin eq "" ? 100.0 : min(100.0, [worst_of -to $pin -path_delay min -corner $corner])}]
        }
        dict set functional $inst_name $values
    }
    return [dict get $functional $inst_name]
}

proc eco_skew::scan_margin {inst_name} {
    variable scan_hold
    variable shifted
    variable corners
    # a register that a move has shifted carries its merged margin
    if {[dict exists $shifted $inst_name]} {
        return [dict get $scan_hold $inst_name]
    }
    set shift [expr {[dict exists $scan_hold $inst_name] ? [dict get $scan_hold $inst_name] : [dict create SS 100.0 FF 100.0]}]
    set func [functional_scan_hold $inst_name]
    set result [dict create]
    foreach corner $corners {
        dict set result $corner [expr {min([dict get $shift $corner], [dict get $func $corner])}]
    }
    return $result
}
