source flow/common/openroad.tcl

set views $::env(TILE_VIEWS)
set corner $::env(CORNER)

# one corner a session, so each view keeps its own clock-to-output
read_liberties $corner
read_db $::env(TILE_ODB)
set_wire_parasitics

# the driving cell of the clock port would enter every arc of the model
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(TILE_SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name eme_tile_$corner $views/eme_tile_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/eme_tile.lef
}
