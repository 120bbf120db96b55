source [file dirname [info script]]/platform.tcl

set_thread_count 4

proc read_lefs {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
}

proc read_liberties {corner} {
    source $::platform_dir/liberty_suppressions.tcl
    foreach library [liberty_files $corner] {
        read_liberty $library
    }
}

# wire parasitics before extraction
proc set_wire_parasitics {} {
    source $::platform_dir/setRC.tcl
    # the platform's clock estimate is 51 ohm/um, while a tree on M5 sees 19
    set_wire_rc -clock -layer M5
}

proc save_stage {name} {
    write_db $::env(OUT)/$name.odb
}

# flow checks that stop a stage
proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "FLOW-FAIL $message"
        exit 1
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    require {$open == 0} "$open supply pins unconnected"
}

# a constraint that names nothing stops the stage
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    set warnings [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} $text]
    require {[llength $warnings] == 0} "$sdc: [llength $warnings] warnings, [lindex $warnings 0]"
}

# every endpoint must carry a constraint
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    require {![regexp {unconstrained endpoints|no clock|multiple clocks|combinational loops} $text]} "check_setup found problems"
}
