# Detailed routing of an ECO round (flow/top/eco.tcl), and its retries in
# sessions of their own (flow/top/eco_retry.tcl).
#
# The router's own lines go to a file beside the report as well, since the
# error that stops it with DRT-1231 names only the message's number.

namespace eval eco_route {}

# The nets named in a detailed route's violations, read from its report.
proc eco_route::violation_nets {report} {
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        lappend nets $name
    }
    return [lsort -unique $nets]
}

proc eco_route::violation_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set handle [open $report]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

proc eco_route::unroute {net} {
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        return 0
    }
    odb::dbWire_destroy [$net getWire]
    return 1
}

# One detailed route on 8 threads, reported as PREFIX.drc.rpt. Returns 0
# when it ended without violations; otherwise the nets concerned lose their
# wires (every signal net, where a violation involves a macro) and it
# returns 1, for a retry in a new session. Another stop is an error.
proc eco_route::route {prefix attempt} {
    set report $prefix.drc.rpt
    set lines $prefix.route_$attempt.log
    file delete -force $report
    set_thread_count 8
    utl::teeFileBegin $lines
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    utl::teeFileEnd
    set_thread_count 4
    set block [ord::get_db_block]
    if {$failed} {
        set handle [open $lines]
        set text [read $handle]
        close $handle
        if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
            error $message
        }
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]}]
        require {$iterm ne "NULL"} "$message: $pin_name not found in the database"
        set net [$iterm getNet]
        require {[unroute $net]} "$message: the net of $pin_name has no wires to route again"
        puts "detailed route $attempt stopped at $pin_name without an access point: [$net getName] routed again"
        return 1
    }
    set violations [violation_count $report]
    if {$violations == 0} {
        return 0
    }
    set names [violation_nets $report]
    set cleared 0
    if {[macro_violation $report]} {
        # A violation against a macro's shapes came back on the same net at
        # the same SRAM edge in three sessions that routed only that net
        # again (runs/025): the next session routes every signal net again
        # on its global-route guides, so that the router takes new tracks
        # around the macro.
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL"} {
                incr cleared [unroute $net]
            }
        }
        set names "every signal net"
    } else {
        foreach name $names {
            incr cleared [unroute [$block findNet $name]]
        }
        set names "[llength $names] nets"
    }
    require {$cleared > 0} "detailed route $attempt left $violations violations on nets without wires to route again"
    file rename -force $report $prefix.drc_$attempt.rpt
    puts "detailed route $attempt: $violations violations, $cleared nets of $names routed again"
    return 1
}

# whether a violation in the report has a macro's shapes among its sources
proc eco_route::macro_violation {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set block [ord::get_db_block]
    foreach {all name} [regexp -all -inline {inst:(\S+)} $text] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}
