# holds the tile's floorplan, pins, supply layers and scan chains to the plan
# usage: DB=build/eme_tile/4_global.odb FLOORPLAN_DB=build/eme_tile/2_floorplan.odb \
#        openroad -exit -no_init scripts/tile_settings.tcl
set height 252.72
set utilization_limit 54.5
set edge_layers {M4 M6}
set south_layers {M5}
set top_layer 6
set chain_count 16
set ring_chain 15

set failures 0
proc check {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        incr ::failures
        puts "FAIL $message"
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

read_db $::env(DB)

# utilization of the floorplan, synthesized and scan cells with taps
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set floorplan_utilization [expr {100.0 * [cell_area $block] / $core_area}]
puts [format "floorplan utilization %.1f%%" $floorplan_utilization]
check {$floorplan_utilization <= $utilization_limit} "floorplan utilization above $utilization_limit%"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
check {abs([microns [$die dy]] - $height) < 0.001} "die height is not $height um"
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "placed utilization %.1f%%" [expr {100.0 * [cell_area $block] / $core_area}]]

# pins: lanes, neighbor, ring and scan on their edge on M4 or M6; clocks,
# resets and test controls on the south edge, clk at its centre
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    check {[llength $pins] == 1} "$name has [llength $pins] pins"
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            check {$layer eq "M6"} "supply pin $name on $layer"
            continue
        }
        if {[string match west_* $name]} {
            check {[$box xMin] == [$die xMin] && $layer in $edge_layers} "$name not on the west edge on M4 or M6"
        } elseif {[string match east_* $name]} {
            check {[$box xMax] == [$die xMax] && $layer in $edge_layers} "$name not on the east edge on M4 or M6"
        } else {
            check {[$box yMin] == [$die yMin] && $layer in $south_layers} "$name not on the south edge on M5"
        }
        if {$name eq "clk"} {
            set offset [expr {abs([microns [expr {[$box xMin] + [$box xMax]}]] / 2 - [microns [$die dx]] / 2)}]
            check {$offset < 0.1} "clk is $offset um from the south edge centre"
        }
    }
}

# supply pins and every wire stay at or below M6
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
                check 0 "supply wire of [$net getName] on [$layer getName]"
            }
        }
    }
}
foreach net {VDD VSS} {
    check {[$block findBTerm $net] ne "NULL"} "no $net pin"
}

# taps: the tile has no macro, so no keep-out; every row has its end caps
set macros 0
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr taps
    }
}
set rows [llength [$block getRows]]
check {$macros == 0} "the tile holds $macros macros"
check {$taps >= 2 * $rows} "$taps taps for $rows rows"

# scan: every flip-flop is SDFH, on one chain, enabled by scan_en
proc repeater {inst} {
    return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend found {*}[sinks [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    return $found
}
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [[$net getFirstOutput] getInst]
        set clock [$driver findITerm CLK]
        if {$clock eq "NULL"} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set clock $iterm
                }
            }
        }
        set net [$clock getNet]
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    check {![string match DFF* $master]} "[$inst getName] is a $master without scan"
    if {[string match SDFH* $master]} {
        incr flops
        check {[[$inst findITerm SE] getNet] eq $scan_enable} "[$inst getName] SE is not on scan_en"
    }
}
set on_chain 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "west_scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    while {1} {
        set loads {}
        foreach sink [sinks $net] {
            if {[string match {east_scan_out*} $sink]} {
                lappend loads $sink
            } elseif {[string index $sink 0] ne "e" && [string index $sink 0] ne "w" && [[$sink getMTerm] getName] eq "SI"} {
                lappend loads $sink
            }
        }
        if {[llength $loads] != 1} {
            check 0 "chain $chain: [llength $loads] scan loads after $length flip-flops"
            break
        }
        set load [lindex $loads 0]
        if {[string match {east_scan_out*} $load]} {
            check {$load eq "east_scan_out\[$chain\]"} "chain $chain ends on $load"
            break
        }
        set inst [$load getInst]
        dict set domains [clock_root $inst] 1
        set net [[$inst findITerm QN] getNet]
        incr length
    }
    set expected [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    check {[dict keys $domains] eq $expected || $length == 0} "chain $chain mixes [dict keys $domains]"
    puts "chain $chain: $length flip-flops on [dict keys $domains]"
    incr on_chain $length
}
check {$on_chain == $flops} "$on_chain of $flops flip-flops on chains"

puts "tile settings: $failures failures"
if {$failures} {
    exit 1
}
