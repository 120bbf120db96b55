source flow/top/placeable.tcl

set sram_master fakeram7_256x256
set tile_master eme_tile
set sram_count 16
set tile_count 8
set sram_stack 3
set halo 1.08
set channel_limit 10.0
set utilization_limit 52.0
set pin_layers {M4 M6}
set signal_top_layer M7
set supply_layers {M8 M9}
set chain_count 16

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
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

# macros by master; banks and tiles by their place in the hierarchy
set srams {}
set tiles {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {$master eq $sram_master} {
        lappend srams $inst
    } elseif {$master eq $tile_master} {
        lappend tiles $inst
    } else {
        check 0 "[$inst getName] is a $master, which the floorplan does not place"
    }
}
check {[llength $srams] == $sram_count} "[llength $srams] SRAMs, not $sram_count"
check {[llength $tiles] == $tile_count} "[llength $tiles] tiles, not $tile_count"

# macros fixed, inside the core, apart and on the manufacturing grid, with
# their signal pins on the top's tracks
proc on_tracks {inst} {
    set off {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            set grid [$::block findTrackGrid $layer]
            if {$grid eq "NULL"} continue
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                set patterns [$grid getNumGridPatternsY]
                set command getGridPatternY
            } else {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                set patterns [$grid getNumGridPatternsX]
                set command getGridPatternX
            }
            set found 0
            for {set index 0} {$index < $patterns} {incr index} {
                lassign [$grid $command $index] origin count step
                set offset [expr {$centre - $origin}]
                if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
                    set found 1
                }
            }
            if {!$found} {
                dict set off [$layer getName] 1
            }
        }
    }
    return [dict keys $off]
}

set grid [$tech getManufacturingGrid]
set checked {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    check {[$inst isFixed]} "$name is not fixed"
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
        "$name lies outside the core"
    lassign [$inst getOrigin] x y
    check {$x % $grid == 0 && $y % $grid == 0} "$name is off the manufacturing grid"
    set off [on_tracks $inst]
    check {[llength $off] == 0} "$name has pins off the tracks on [join $off {, }]"
    foreach other $checked {
        set other_box [$other getBBox]
        check {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]} \
            "$name overlaps [$other getName]"
    }
    lappend checked $inst
}

# Banks: bank b of a field stands in column b / 3 and row b % 3. The first
# column faces east across the shared channel, the other two face west, and
# the middle row is flipped about its x axis.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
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
    return [join [dict keys $sides] " and "]
}

proc bank_index {inst field} {
    set name [string map {\\ {}} [$inst getName]]
    set pattern [dict get {map {^map_controller\.bank\[(\d+)\]\.sram\.macro$} depth {^depth_bank\[(\d+)\]\.server\.sram\.macro$}} $field]
    if {[regexp $pattern $name -> index]} {
        return $index
    }
    return ""
}

set field_columns {}
foreach field {map depth} {
    set banks {}
    foreach sram $srams {
        set index [bank_index $sram $field]
        if {$index ne ""} {
            lappend banks [list $index $sram]
        }
    }
    check {[llength $banks] == $sram_count / 2} "$field field holds [llength $banks] banks"
    set xs [lsort -integer -unique [lmap bank $banks {[[lindex $bank 1] getBBox] xMin}]]
    set ys [lsort -integer -unique [lmap bank $banks {[[lindex $bank 1] getBBox] yMin}]]
    check {[llength $ys] == $sram_stack} "$field field stands [llength $ys] rows high"
    dict set field_columns $field [list [lindex $xs 0] [lindex $xs end]]
    foreach bank [lsort -integer -index 0 $banks] {
        lassign $bank index sram
        set box [$sram getBBox]
        set column [lsearch $xs [$box xMin]]
        set row [lsearch $ys [$box yMin]]
        set orient [$sram getOrient]
        set side [pin_side $sram]
        puts "$field bank $index: column $column, row $row, $orient, pins $side"
        check {$column == $index / $sram_stack && $row == $index % $sram_stack} \
            "$field bank $index stands in column $column, row $row"
        set facing [expr {$column == 0 ? "east" : "west"}]
        check {$side eq $facing} "$field bank $index has pins $side, not towards its channel on the $facing"
        set flipped [expr {$orient in {MX R180}}]
        check {$flipped == ($row == 1)} "$field bank $index in row $row is $orient"
    }
}
check {[lindex [dict get $field_columns map] 1] < [lindex [dict get $field_columns depth] 0]} "the map field is not west of the depth field"

# tiles in one row east of the fields, tile 0 first, channels within the limit
set keyed {}
foreach tile $tiles {
    set name [string map {\\ {}} [$tile getName]]
    if {[regexp {^position\[(\d)\]\.tile$} $name -> index]} {
        lappend keyed [list $index $tile]
    } else {
        check 0 "tile $name is not a position"
    }
}
set previous ""
foreach pair [lsort -integer -index 0 $keyed] {
    lassign $pair index tile
    set box [$tile getBBox]
    check {[$tile getOrient] eq "R0"} "tile $index is [$tile getOrient]"
    foreach sram $srams {
        check {[$box xMin] > [[$sram getBBox] xMax]} "tile $index is not east of [$sram getName]"
    }
    if {$previous ne ""} {
        set previous_box [$previous getBBox]
        set gap [expr {[$box xMin] - [$previous_box xMax]}]
        puts [format "tile channel %d-%d: %.3f um" [expr {$index - 1}] $index [um $gap]]
        check {[$box yMin] == [$previous_box yMin]} "tile $index is off the row"
        check {$gap > 0 && $gap <= round($channel_limit * $dbu)} [format "tile channel west of tile %d is %.3f um" $index [um $gap]]
    }
    set previous $tile
}

# keep-outs: a placement blockage over every macro and its halo, and no row
# or cell in it
set blockages [blockage_boxes $block]
proc covered {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach cut $boxes {
        lassign $cut cx0 cy0 cx1 cy1
        if {$cx0 <= $x0 && $cy0 <= $y0 && $cx1 >= $x1 && $cy1 >= $y1} {
            return 1
        }
    }
    return 0
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set margin [expr {round($halo * $dbu)}]
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    check {[covered $keep_out $blockages]} "[$inst getName] has no blockage over its $halo um halo"
    lappend keep_outs [list [$inst getName] $keep_out]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keep_out $keep_outs {
        check {![overlaps $row_box [lindex $keep_out 1]]} "row [$row getName] enters the halo of [lindex $keep_out 0]"
    }
}
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    incr cells
    set box [$inst getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keep_out $keep_outs {
        check {![overlaps $cell_box [lindex $keep_out 1]]} "[$inst getName] lies in the halo of [lindex $keep_out 0]"
    }
}
puts "keep-outs: [llength $keep_outs] macros against [llength [$block getRows]] rows and $cells placed cells"

# utilization: the rows must hold the cells at the target
set cell_area [cell_area_um2 $block]
set rows [placeable_area_um2 $block]
set utilization [expr {100.0 * $cell_area / $rows}]
puts [format "utilization %.1f%% (%.1f um2 of cells in %.1f um2 of placeable rows)" $utilization $cell_area $rows]
check {$utilization <= $utilization_limit} [format "utilization %.1f%% over %.0f%%" $utilization $utilization_limit]

# pins: every signal port on the west edge on M4 or M6, clk southernmost,
# the measurement bus together at the middle of the edge
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                check {$layer eq [lindex $supply_layers end]} "supply pin $name on $layer"
            }
        }
        check {[llength $pins] > 0} "supply port $name has no pin"
        continue
    }
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        check 0 "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    check {[[lindex $pins 0] getPlacementStatus] ne "NONE"} "$name is not placed"
    check {[$box xMin] == [$die xMin] && $layer in $pin_layers} "$name is on $layer at x [um [$box xMin]], not on the west edge on M4 or M6"
    lappend ports [list [expr {[$box yMin] + [$box yMax]}] $name]
}
set ports [lsort -integer -index 0 $ports]
set names [lmap port $ports {lindex $port 1}]
check {[lindex $names 0] eq "clk"} "the southernmost pin is [lindex $names 0], not clk"
set measurement [lsearch -all -glob $names meas_*]
set first [lindex $measurement 0]
set last [lindex $measurement end]
check {[llength $measurement] > 0 && $last - $first + 1 == [llength $measurement]} "the measurement pins are not together"
set south $first
set north [expr {[llength $names] - 1 - $last}]
check {abs($south - $north) <= 1} "the measurement pins have $south pins south of them and $north north"
puts "pins: [llength $names] signal ports on the west edge, clk at y [um [expr {[lindex $ports 0 0] / 2}]], measurement bus from pin $first to $last"

# supply mesh on M8 and M9, nothing above them
foreach net {VDD VSS} {
    set found {}
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        check 0 "no $net net"
        continue
    }
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            dict set found [$layer getName] 1
            check {[$layer getRoutingLevel] <= [level [lindex $supply_layers end]]} "$net has wires on [$layer getName]"
        }
    }
    foreach layer $supply_layers {
        check {[dict exists $found $layer]} "$net has no mesh on $layer"
    }
    puts "$net: wires on [join [lsort [dict keys $found]] { }]"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        check 0 "signal net [$net getName] has special wires"
    }
}

# The flow's routing sessions keep signals and clocks at or below M7: every
# script that reads a database and routes sets its layers.
proc top_of {range} {
    return [lindex [split $range -] end]
}
set sessions 0
foreach script [lsort [glob flow/top/*.tcl]] {
    set handle [open $script]
    set text [read $handle]
    close $handle
    set routes [regexp -line {^\s*(global_route|detailed_route|eco_route::route)\M} $text]
    set settings [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text]
    if {$routes && [regexp {read_db} $text]} {
        incr sessions
        check {[llength $settings] > 0} "$script routes without set_routing_layers"
    }
    foreach setting $settings {
        foreach kind {signal clock} {
            if {![regexp -- "-$kind\\s+(\\S+)" $setting -> range]} {
                check {$kind eq "clock"} "$script: set_routing_layers gives no $kind layers"
                continue
            }
            set layer [$tech findLayer [top_of $range]]
            check {$layer ne "NULL" && [$layer getRoutingLevel] <= [level $signal_top_layer]} \
                "$script routes ${kind}s on $range, above $signal_top_layer"
        }
    }
}
check {$sessions > 0} "no routing session found in flow/top"
puts "routing sessions: $sessions in flow/top"

# scan flip-flops on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
set unscanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # The kit has no scan flip-flop with an asynchronous reset, so the reset
    # synchronizers' flip-flops stay off the chains.
    if {[string match DFFASR* $master] && [string match *reset_sync.* [$inst getName]]} {
        incr unscanned
        continue
    }
    check {![string match DFF* $master]} "[$inst getName] is a $master without scan"
    if {[string match SDF* $master]} {
        incr flops
        check {[[$inst findITerm SE] getNet] eq $scan_enable} "[$inst getName] SE is not on scan_en"
    }
}

# each chain from its port east through the tiles, turned at tile 7 and back
proc tile_net {tile port chain} {
    set iterm [$tile findITerm "$port\[$chain\]"]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}
proc joined {a b} {
    return [expr {$a ne "NULL" && $a eq $b}]
}
set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
set links 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [llength $ordered] != $tile_count} {
        check 0 "chain $chain has no ports or tiles"
        continue
    }
    check {[joined [$scan_in getNet] [tile_net [lindex $ordered 0] west_scan_in $chain]]} "scan_in\[$chain\] does not reach tile 0"
    check {[joined [$scan_out getNet] [tile_net [lindex $ordered 0] west_scan_return_out $chain]]} "scan_out\[$chain\] does not come from tile 0"
    for {set index 1} {$index < $tile_count} {incr index} {
        set west [lindex $ordered [expr {$index - 1}]]
        set east [lindex $ordered $index]
        check {[joined [tile_net $west east_scan_out $chain] [tile_net $east west_scan_in $chain]]} "chain $chain breaks between tiles [expr {$index - 1}] and $index"
        check {[joined [tile_net $east west_scan_return_out $chain] [tile_net $west east_scan_return_in $chain]]} "chain $chain breaks on its return between tiles $index and [expr {$index - 1}]"
        incr links 2
    }
    set last [lindex $ordered end]
    check {[joined [tile_net $last east_scan_out $chain] [tile_net $last east_scan_return_in $chain]]} "chain $chain does not turn at tile 7"
}
puts "scan: $flops scan flip-flops, $unscanned in reset synchronizers, $chain_count chains through $links tile links"

puts "top settings: $failures failures"
if {$failures} {
    exit 1
}
