set limit 10.0
set sram_master fakeram7_256x256
set sram_count 16

set failures 0
proc check {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        incr ::failures
        if {$::failures <= 20} {
            puts "FAIL $message"
        }
    }
}

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
    }
}
check {[llength $srams] == $sram_count} "[llength $srams] SRAMs, not $sram_count"

# An SRAM's channel runs from the edge that holds its signal pins to the
# nearest macro across it, over the height that both span.
set channels {}
foreach sram $srams {
    set name [$sram getName]
    set box [$sram getBBox]
    set sides {}
    foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            dict set sides west 1
        } elseif {[$pin xMax] == [$box xMax]} {
            dict set sides east 1
        } else {
            dict set sides inside 1
        }
    }
    set sides [dict keys $sides]
    if {[llength $sides] != 1 || $sides eq "inside"} {
        check 0 "$name has pins on [join $sides { and }]"
        continue
    }

    set across ""
    foreach other $macros {
        if {$other eq $sram} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$sides eq "west" && [$other_box xMax] <= [$box xMin]} {
            set edge [$other_box xMax]
            if {$across eq "" || $edge > $across} {
                set across $edge
            }
        }
        if {$sides eq "east" && [$other_box xMin] >= [$box xMax]} {
            set edge [$other_box xMin]
            if {$across eq "" || $edge < $across} {
                set across $edge
            }
        }
    }
    if {$across eq ""} {
        check 0 "$name faces [lindex $sides 0] with no macro across"
        continue
    }
    if {$sides eq "west"} {
        set channel [list $across [$box xMin]]
    } else {
        set channel [list [$box xMax] $across]
    }
    dict lappend channels $channel "[string map {\\ {}} $name] [$sram getOrient]"
}

# one line a channel, with the banks that face it
set widest 0.0
foreach channel [lsort -integer -index 0 [dict keys $channels]] {
    set banks [dict get $channels $channel]
    lassign $channel x0 x1
    set width [expr {double($x1 - $x0) / $dbu}]
    set widest [expr {max($widest, $width)}]
    puts [format "channel at x %.3f to %.3f um: %.3f um, faced by %d banks: %s" \
        [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $width [llength $banks] [join $banks {, }]]
    check {$x1 > $x0} "banks face a macro with no channel between: [join $banks {, }]"
    check {$x1 - $x0 <= round($limit * $dbu)} [format "channel at x %.3f um is %.3f um wide, over %.1f um" \
        [expr {double($x0) / $dbu}] $width $limit]
}

puts [format "sram channels: %d, widest %.3f um, %d failures" [dict size $channels] $widest $failures]
if {$failures} {
    exit 1
}
puts "PASS every SRAM channel within $limit um"
