# scan chains by location: chain 15 holds the ring_clk flip-flops, chains 0 to
# 14 the clk ones in bands from south to north, each band walked west to east.
# SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]
set chain_count 16
set ring_chain 15
set column_width 3.0

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

# the clock port that reaches a flip-flop through gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [[$net getFirstOutput] getInst]
        set clock [$driver findITerm CLK]
        set net [[expr {$clock ne "NULL" ? $clock : [input_iterm $driver]}] getNet]
    }
}

# flip-flops and inputs reached from a net through buffers and inverters
proc loads_through_repeaters {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach iterm_out [$inst getITerms] {
                if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
                    lappend loads {*}[loads_through_repeaters [$iterm_out getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend loads port
    }
    return $loads
}

# A flip-flop that feeds only the D pin of the next one, such as a
# synchronizer stage, stays right ahead of it in the chain, so that no chain
# ends on a first stage.
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
    }
}
set successor [dict create]
set has_predecessor [dict create]
foreach inst $flops {
    set loads [loads_through_repeaters [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![is_scan_flop $next] || $next eq $inst} continue
    if {[clock_root $next] ne [clock_root $inst]} continue
    dict set successor $inst $next
    dict set has_predecessor $next 1
}

# segments grouped by domain
set segments {ring {} core {}}
foreach inst $flops {
    if {[dict exists $has_predecessor $inst]} continue
    set segment [list $inst]
    set current $inst
    while {[dict exists $successor $current]} {
        set current [dict get $successor $current]
        lappend segment $current
    }
    set root [clock_root $inst]
    set domain [expr {$root eq "ring_clk" ? "ring" : "core"}]
    require {$root in {clk ring_clk}} "[$inst getName] is clocked from $root"
    dict lappend segments $domain $segment
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# columns west to east, walked up and down in turn
proc serpentine {segments} {
    set keyed {}
    foreach segment $segments {
        lassign [location [lindex $segment 0]] x y
        set column [expr {int($x / $::column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $segment]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

proc flop_count {segments} {
    set count 0
    foreach segment $segments {
        incr count [llength $segment]
    }
    return $count
}

# core flip-flops split into bands of equal count from south to north
set by_height {}
foreach segment [dict get $segments core] {
    lappend by_height [list [lindex [location [lindex $segment 0]] 1] $segment]
}
set core_total [flop_count [dict get $segments core]]
set band_size [expr {double($core_total) / $ring_chain}]
set bands [lrepeat $ring_chain {}]
set placed 0
foreach item [lsort -real -index 0 $by_height] {
    set band [expr {min($ring_chain - 1, int($placed / $band_size))}]
    lset bands $band [concat [lindex $bands $band] [list [lindex $item 1]]]
    incr placed [llength [lindex $item 1]]
}
lappend bands [dict get $segments ring]

# stitch: scan input port, every flop's SI from the previous QN, and the
# output buffer that carried the pass-through now driven by the last QN
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [[$block findBTerm "west_scan_in\[$chain\]"] getNet]
    set output [[$block findBTerm "east_scan_out\[$chain\]"] getNet]
    set driver [$output getFirstOutput]
    require {$driver ne "NULL" && [is_repeater [$driver getInst]]} "east_scan_out\[$chain\] has no output buffer"
    set previous $input
    set length 0
    foreach segment [serpentine [lindex $bands $chain]] {
        foreach inst $segment {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            incr length
        }
    }
    [input_iterm [$driver getInst]] connect $previous
    puts [format "scan chain %2d: %5d flip-flops" $chain $length]
}
