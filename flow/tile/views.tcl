source flow/common/openroad.tcl

set corner $::env(CORNER)
set views $::env(OUT)/views
set final $::env(OUT)/8_final

# One corner a session, so that each view keeps its own clock-to-output.
set corners [list $corner]
source flow/tile/corners.tcl
read_db $final.odb
read_spef $final.spef

# The driving cell of the clock port would enter every arc of the model.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

# The tree is built, so the model states the tile's real insertion, and the
# top balances its own registers against it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name eme_tile_$corner $views/eme_tile_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/eme_tile.lef
    file copy -force $final.v $views/eme_tile.v
    file copy -force $final.spef $views/eme_tile.spef
    file copy -force $final.gds $views/eme_tile.gds
}
