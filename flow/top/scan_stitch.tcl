# The top's flip-flops head each chain: scan_in, then the top's flops of the
# chain, then tile 0's west_scan_in, through the tiles and back to scan_out.
# Chain 15 holds the ring_clk flip-flops, chains 0 to 14 the clk ones in bands
# from south to north, each band walked west to east so that it ends at the
# lane head beside tile 0. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]
set chain_count 16
set ring_chain 15
set column_width 5.0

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

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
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
    require {$root in {clk ring_clk}} "[$inst getName] is clocked from $root"
    dict lappend segments [expr {$root eq "ring_clk" ? "ring" : "core"}] $segment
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
set band_size [expr {double([flop_count [dict get $segments core]]) / $ring_chain}]
set bands [lrepeat $ring_chain {}]
set placed 0
foreach item [lsort -real -index 0 $by_height] {
    set band [expr {min($ring_chain - 1, int($placed / $band_size))}]
    lset bands $band [concat [lindex $bands $band] [list [lindex $item 1]]]
    incr placed [llength [lindex $item 1]]
}
lappend bands [dict get $segments ring]

# The scan input used to run straight to tile 0, so placement may have put
# repeaters on it. The chain starts at the port's own buffer instead, and
# those repeaters go.
proc port_side {iterm} {
    set net [$iterm getNet]
    set repeaters {}
    while {[llength [$net getBTerms]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        set input [[input_iterm $driver] getNet]
        if {[llength [$input getBTerms]]} break
        require {[string match BUF* [[$driver getMaster] getName]]} "[$driver getName] inverts a scan input"
        require {[llength [$net getITerms]] == 2} "[$net getName] drives more than the next stage"
        lappend repeaters $driver
        set net $input
    }
    return [list $net $repeaters]
}

# stitch: the port side of each scan input feeds the chain's first SI, and the
# last QN drives tile 0's scan input
set first_tile NULL
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq {position[0].tile}} {
        set first_tile $inst
    }
}
require {$first_tile ne "NULL"} "tile 0 not found"
set removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set tile_input [$first_tile findITerm "west_scan_in\[$chain\]"]
    require {[$tile_input getNet] ne "NULL"} "tile 0 west_scan_in\[$chain\] is not connected"
    lassign [port_side $tile_input] previous repeaters
    $tile_input disconnect
    foreach repeater $repeaters {
        set output [[output_iterm $repeater] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $output
        incr removed
    }
    set length 0
    foreach segment [serpentine [lindex $bands $chain]] {
        foreach inst $segment {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            incr length
        }
    }
    $tile_input connect $previous
    puts [format "scan chain %2d: %5d flip-flops in the top" $chain $length]
}
puts "scan inputs: $removed repeaters removed"
