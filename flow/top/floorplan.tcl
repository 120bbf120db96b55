source flow/common/openroad.tcl
source flow/top/views.tcl
source flow/top/placeable.tcl

read_lefs
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $::env(TILE_VIEWS)/eme_tile.lef
read_top_liberties SS
read_verilog $::env(OUT)/1_synth.v
link_design eme_top

source flow/tile/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# instances whose names match a pattern with one index, ordered by it; the
# indices must run 0 to 7, and the database may escape the brackets
proc by_index {instances pattern} {
    set keyed {}
    foreach inst $instances {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $name -> index]} continue
        lappend keyed [list $index $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set indices [lmap pair $keyed {lindex $pair 0}]
    require {$indices eq {0 1 2 3 4 5 6 7}} "expected indices 0 to 7, found $indices"
    return [lmap pair $keyed {lindex $pair 1}]
}

# macros by master, banks and tiles by their place in the RTL's hierarchy
set srams [instances_of fakeram7_256x256]
set tiles [by_index [instances_of eme_tile] {^position\[(\d)\]\.tile$}]
set map_banks [by_index $srams {^map_controller\.bank\[(\d)\]\.sram\.macro$}]
set depth_banks [by_index $srams {^depth_bank\[(\d)\]\.server\.sram\.macro$}]

set sram_master [[ord::get_db] findMaster fakeram7_256x256]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set tile_master [[ord::get_db] findMaster eme_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# regions, west to east, in um
set margin 1.08
set south_channel 3.3
# The feeder strip holds the layer FIFO, about 1,400 um2 of cells with scan,
# which a 10 um strip could hold only above the placer's target density, and
# global placement then diverged. The SRAM channels keep 10 um, the
# specification's most, for the banks' pin wiring.
set feeder_width 14.0
set sram_channel_width 10.0
set lane_head_width 10.0
set tile_channel_width 3.0
set east_strip_width 5.4
set halo 1.08

# Banks stand three high, so that the die keeps an outline near 4:1 with the
# tile's width set by its cell area. A field is three columns: the first two
# face a shared channel, and the third faces its own.
set sram_stack 3
set field_columns {0 1 1}

# y on a 0.192 um grid keeps M4 and M6 tracks of a tile on the top's tracks, x on 0.576 keeps M3, M5 and M7
set field_bottom [snap_up [expr {$margin + $south_channel}] 0.192]
# Stacked banks stand on the 0.192 um grid, since place_macro rounds a bank's
# y up and one placed at the exact height of the one below would overlap it.
set bank_rows [list $field_bottom]
for {set row 1} {$row < $sram_stack} {incr row} {
    lappend bank_rows [snap_up [expr {[lindex $bank_rows end] + $sram_height + 0.024}] 0.192]
}
set fields_top [expr {[lindex $bank_rows end] + $sram_height + 0.024}]
set field_top [expr {max($fields_top, $field_bottom + $tile_height)}]
set die_height [snap_up [expr {$field_top + $margin}] 0.27]

set feeder_x $margin
set x [expr {$feeder_x + $feeder_width}]
set sram_columns {}
set sram_channels {}
foreach field {map depth} {
    set previous_side 1
    set column 0
    foreach side $field_columns {
        if {$side == 1 && $previous_side == 1} {
            lappend sram_channels [list $x [expr {$x + $sram_channel_width}]]
            set x [expr {$x + $sram_channel_width}]
        }
        lappend sram_columns [list $field $column $side $x]
        set x [expr {$x + $sram_width}]
        if {$side == 0} {
            lappend sram_channels [list $x [expr {$x + $sram_channel_width}]]
            set x [expr {$x + $sram_channel_width}]
        }
        set previous_side $side
        incr column
    }
}
set lane_head_x $x
set tile_x [snap_up [expr {$lane_head_x + $lane_head_width}] 0.576]
set tile_pitch [snap_up [expr {$tile_width + $tile_channel_width}] 0.576]
set east_strip_x [expr {$tile_x + 7 * $tile_pitch + $tile_width}]
set die_width [snap_up [expr {$east_strip_x + $east_strip_width + $margin}] 0.216]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl

# map and depth fields: bank b of a field stands in column b / 3 and row b % 3,
# pins towards the column's channel, and the middle bank is mirrored so that its
# clock and control pins meet those of the bank below
set empty_slots {}
foreach column $sram_columns {
    lassign $column field index side x
    set banks [expr {$field eq "map" ? $map_banks : $depth_banks}]
    for {set row 0} {$row < $sram_stack} {incr row} {
        set bank [expr {$sram_stack * $index + $row}]
        if {$bank >= [llength $banks]} {
            lappend empty_slots [list $x [lindex $bank_rows $row] [expr {$x + $sram_width}] [expr {[lindex $bank_rows $row] + $sram_height}]]
            continue
        }
        if {$row % 2 == 0} {
            set orient [expr {$side == 0 ? "MY" : "R0"}]
        } else {
            set orient [expr {$side == 0 ? "R180" : "MX"}]
        }
        place_macro -macro_name [[lindex $banks $bank] getName] \
            -location [list $x [lindex $bank_rows $row]] -orientation $orient
    }
}

# tile row, one layout at every position
for {set index 0} {$index < 8} {incr index} {
    set tile [lindex $tiles $index]
    place_macro -macro_name [$tile getName] -location [list [expr {$tile_x + $index * $tile_pitch}] $field_bottom] -orientation R0
}
foreach inst [concat $srams $tiles] {
    $inst setPlacementStatus FIRM
}

# keep-outs around every macro
set keep_outs {}
foreach inst [concat $srams $tiles] {
    set box [$inst getBBox]
    lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc block_placement {x0 y0 x1 y1} {
    if {$x1 - $x0 < 0.001 || $y1 - $y0 < 0.001} return
    odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    block_placement [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}

# routing-only regions: tile channels, the strip above the fields, the macros'
# tops, and the slots in the fields that hold no bank
set core_top [expr {$die_height - $margin}]
for {set index 0} {$index < 7} {incr index} {
    set x0 [expr {$tile_x + $index * $tile_pitch + $tile_width}]
    block_placement $x0 $field_bottom [expr {$x0 + $tile_pitch - $tile_width}] $core_top
}
block_placement [expr {$feeder_x + $feeder_width}] $fields_top $lane_head_x $core_top
block_placement $tile_x [expr {$field_bottom + $tile_height}] [expr {$die_width - $margin}] $core_top
foreach slot $empty_slots {
    block_placement {*}$slot
}

# rows: split each row around the blockages so that no tap lands in them
proc cut_rows_at_blockages {} {
    set boxes [blockage_boxes $::block]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        set site_width [$site getWidth]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach cut $boxes {
            lassign $cut cx0 cy0 cx1 cy1
            if {$cy1 <= [$box yMin] || $cy0 >= [$box yMax]} continue
            set kept {}
            foreach piece $pieces {
                lassign $piece a b
                if {$cx1 <= $a || $cx0 >= $b} {
                    lappend kept $piece
                    continue
                }
                if {$cx0 > $a} {
                    lappend kept [list $a [expr {$a + (($cx0 - $a) / $site_width) * $site_width}]]
                }
                if {$cx1 < $b} {
                    lappend kept [list [expr {$b - (($b - $cx1) / $site_width) * $site_width}] $b]
                }
            }
            set pieces $kept
        }
        if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} continue
        set name [$row getName]
        set y [$box yMin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set count 0
        foreach piece $pieces {
            lassign $piece a b
            set sites [expr {($b - $a) / $site_width}]
            if {$sites < 8} continue
            odb::dbRow_create $::block ${name}_$count $site $a $y $orient HORIZONTAL $sites $site_width
            incr count
        }
    }
}
cut_rows_at_blockages

# Open rows are sized from the cell area for the target utilization. The
# feeder strip, lane head and east strip stay open, and so does the south
# channel under the fields. Under the tile row the south channel keeps its top
# rows for the clock trunks and the wrap link's repeaters, and each SRAM channel
# keeps a band at its centre, wide enough for the target; more rows under the
# tiles open only when the bands are full. The rest carries wiring only.
set target_utilization 0.52
set area_growth 0.12
set trunk_rows_least 4
set tap_area [expr {[um [[[ord::get_db] findMaster $tap_master] getWidth]] * $row_height}]
set channel_rows [expr {int(($fields_top - $field_bottom) / $row_height)}]
set channel_height [expr {$channel_rows * $row_height}]
set cells [expr {[cell_area_um2 $block] * (1.0 + $area_growth)}]

# rows of the south channel under the tile row, clear of the tiles' keep-outs
set south_row_length [expr {$east_strip_x - $tile_x}]
set south_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [dbu $tile_x] || [$box xMin] >= [dbu $east_strip_x]} continue
    if {[um [$box yMax]] <= $field_bottom - $halo + 0.001} {
        incr south_rows
    }
}

# every row piece gets an endcap at each end
set taps [expr {2 * [llength [$block getRows]] * $tap_area}]
set needed [expr {($cells + $taps) / $target_utilization}]
set open_now [placeable_area_um2 $block]
set channel_now [expr {[llength $sram_channels] * ([lindex $sram_channels 0 1] - [lindex $sram_channels 0 0] - 2 * $halo) * $channel_height}]
set south_now [expr {$south_rows * $south_row_length * $row_height}]
set open_fixed [expr {$open_now - $channel_now - $south_now}]

# Each SRAM channel keeps a band at its centre open for cells, SRAM_BAND um
# wide at least (make's TOP_SRAM_BAND), more if the target needs it, the
# rest of the channel for the banks' pin wiring. A band of 5.4 um left the
# channels packed full, so that hold repair's cells after the tree moved 51
# um on average in the final legalization, the wire length grew by 22% and
# the global route overflowed by 38,328; the whole 7.8 um between the halos
# overflowed by 8,546 at placement.
set band_least $::env(SRAM_BAND)
set band_most [snap_down [expr {$sram_channel_width - 2 * $halo}] $site_width]
require {$band_least <= $band_most} "SRAM_BAND $band_least um exceeds the channel's $band_most um"
set trunk_rows $trunk_rows_least
set wanted [expr {$needed - $open_fixed - $trunk_rows * $south_row_length * $row_height}]
set band_width [expr {$wanted / ([llength $sram_channels] * $channel_height)}]
set band_width [snap_up [expr {min(max($band_width, $band_least), $band_most)}] $site_width]
set wanted [expr {$wanted - $band_width * [llength $sram_channels] * $channel_height}]
if {$wanted > 0} {
    set trunk_rows [expr {min($south_rows, $trunk_rows + int(ceil($wanted / ($south_row_length * $row_height))))}]
}

foreach channel $sram_channels {
    lassign $channel x0 x1
    set centre [expr {($x0 + $x1) / 2}]
    set band_x0 [snap_down [expr {$centre - $band_width / 2}] $site_width]
    set band_x1 [expr {$band_x0 + $band_width}]
    block_placement [expr {$x0 + $halo}] $field_bottom $band_x0 $fields_top
    block_placement $band_x1 $field_bottom [expr {$x1 - $halo}] $fields_top
}
set south_open_bottom [expr {$margin + ($south_rows - $trunk_rows) * $row_height}]
block_placement $tile_x $margin $east_strip_x $south_open_bottom
cut_rows_at_blockages

# ports on the west edge, clk at the south-west corner, then the other
# clocks and resets, both streams, the ring and scan
set order {clk ring_clk rst_n ring_rst_n test_mode scan_en frame_start frame_done
    meas_tvalid meas_tready meas_tlast meas_tdata* layer_tready layer_tvalid layer_tlast layer_tdata*
    ring_in_* ring_out_* scan_in* scan_out*}
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
proc port_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name 0]
}
set ordered {}
foreach pattern $order {
    set matched [lsearch -all -inline -glob $ports $pattern]
    set matched [lsort -command {apply {{a b} {
        lassign [port_key $a] base_a bit_a
        lassign [port_key $b] base_b bit_b
        set by_name [string compare $base_a $base_b]
        expr {$by_name != 0 ? $by_name : $bit_a - $bit_b}
    }}} $matched]
    foreach name $matched {
        if {$name ni $ordered} {
            lappend ordered $name
        }
    }
}
foreach name [lsort $ports] {
    if {$name ni $ordered} {
        lappend ordered $name
    }
}

# The measurement bus fans out to every depth bank row and to the lane
# head, so its ports stand at the middle of the edge and the bus enters the
# depth field at its middle row.
set measurement [lsearch -all -inline -glob $ordered meas_*]
set others [lsearch -all -inline -not -glob $ordered meas_*]
set split [expr {([llength $ordered] - [llength $measurement]) / 2}]
set ordered [concat [lrange $others 0 [expr {$split - 1}]] $measurement [lrange $others $split end]]

set pin_bottom 1.6
set pin_top [expr {$die_height - 1.6}]
set pin_pitch [expr {($pin_top - $pin_bottom) / ([llength $ordered] - 1)}]
set index 0
foreach name $ordered {
    set y [expr {$pin_bottom + $index * $pin_pitch}]
    if {$index % 2 == 0} {
        set layer M4
        set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
        set thickness 0.024
    } else {
        set layer M6
        set y [expr {0.016 + 0.064 * round(($y - 0.016) / 0.064)}]
        set thickness 0.032
    }
    place_pin -pin_name $name -layer $layer -location [list 0.1 $y] -pin_size [list 0.2 $thickness] -placed_status
    incr index
}

# macro pins must sit on the top's tracks: M4 for the SRAMs, M4 and M6 for the tiles
proc on_track {inst layer_name offset pitch} {
    foreach iterm [$inst getITerms] {
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] ne $layer_name} continue
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            return [expr {($centre - [dbu $offset]) % [dbu $pitch] == 0}]
        }
    }
    return 1
}
foreach inst $srams {
    require {[on_track $inst M4 0.012 0.048]} "[$inst getName] has M4 pins off the tracks"
}
foreach inst $tiles {
    require {[on_track $inst M4 0.012 0.048]} "[$inst getName] has M4 pins off the tracks"
    require {[on_track $inst M6 0.016 0.064]} "[$inst getName] has M6 pins off the tracks"
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# floorplan figures
puts [format "die %.3f x %.3f um" $die_width $die_height]
puts [format "regions: feeder %.2f-%.2f, fields to %.2f, lane head to %.2f, tiles %.2f-%.2f pitch %.3f, east strip %.2f-%.2f" \
    $feeder_x [expr {$feeder_x + $feeder_width}] $lane_head_x [expr {$lane_head_x + $lane_head_width}] \
    $tile_x $east_strip_x $tile_pitch $east_strip_x [expr {$east_strip_x + $east_strip_width}]]
puts [format "south channel %.3f-%.3f, fields %.3f-%.3f" $margin $field_bottom $field_bottom $fields_top]
puts [format "sram channel band %.3f um of %.3f, south channel under the tiles %d of %d rows open" \
    $band_width $sram_channel_width $trunk_rows $south_rows]
puts [format "cell area %.1f um2 with %.0f%% allowance, taps %.1f um2, placeable rows %.1f um2, utilization now %.1f%%" \
    $cells [expr {100 * $area_growth}] $taps [placeable_area_um2 $block] \
    [expr {100 * [cell_area_um2 $block] / [placeable_area_um2 $block]}]]

save_stage 2_floorplan
