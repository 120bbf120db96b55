source flow/common/openroad.tcl
read_lefs
read_liberties SS
read_verilog $::env(OUT)/1_synth.v
link_design $::env(TOP)

source flow/tile/scan_swap.tcl

# outline: the height follows the top's tile row, three SRAMs high, and the
# width holds the synthesized cells, scan flops and taps at the planned utilization
set height 252.72
set margin_x 1.08
set margin_y 0.27
set utilization 0.54
set width_grid 0.432
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_height [expr {$height - 2 * $margin_y}]
set rows [expr {round($core_height / $row_height)}]
# one tap a row every 25 um and an end cap at each end
set tap_area [expr {$rows * 4 * 0.108 * $row_height}]
if {[info exists ::env(TILE_WIDTH)] && $::env(TILE_WIDTH) ne ""} {
    set width $::env(TILE_WIDTH)
} else {
    set core_width [expr {($cell_area + $tap_area) / ($utilization * $core_height)}]
    set width [expr {ceil(($core_width + 2 * $margin_x) / $width_grid) * $width_grid}]
}
puts [format "outline: cell area %.1f um2, taps %.1f um2, die %.3f x %.3f um" $cell_area $tap_area $width $height]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

source flow/tile/pins.tcl

save_stage 2_floorplan
