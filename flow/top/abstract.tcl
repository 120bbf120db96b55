source flow/common/openroad.tcl

set views $::env(TILE_VIEWS)
set corner $::env(CORNER)

# one corner a session, so each view keeps its own clock-to-output
read_liberties $corner
read_db $::env(TILE_ODB)
set_wire_parasitics

# A tile with its tree built gives its clocks' insertion to the view.
set block [ord::get_db_block]
set sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$sinks <= 100} {
    set ::clock_tree_built 1
}

# the driving cell of the clock port would enter every arc of the model
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(TILE_SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
set library $views/eme_tile_$corner.lib
write_timing_model -library_name eme_tile_$corner $library

# Before its tree is built, the tile's clk net drives every register directly,
# and the insertion that write_timing_model measures on it (about 14 ns at SS)
# would move every output arc at the top. Such a view states no insertion, as
# the top's clocks are ideal until its own tree.
if {$sinks > 100} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set count [regsub -all {(max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+} \
        $text {\10.00000\20.00000} text]
    require {$count == 2} "expected two clock insertion arcs in $library, found $count"
    set handle [open $library w]
    puts -nonewline $handle $text
    close $handle
    puts "clk drives $sinks pins directly: insertion left out of $library"
}

# the placed tile's wire estimate serves flat timing at every corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/eme_tile.lef
    estimate_parasitics -placement -spef_file $views/eme_tile.spef
}
