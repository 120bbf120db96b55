# sta -no_init -exit flow/top/flat_setup.tcl, with MARGIN (ps), TOP_NETLIST,
# TOP_SPEF, TILE_NETLIST, TILE_SPEF, SDC and SETUP_LIST set (stage 7_swaps of
# flow/top.mk).
#
# The routed top's setup paths across the tile boundaries at SS, timed flat
# with all eight tiles' netlists and extraction and the built trees. The
# top's own rounds time these paths against the tile's views, and on the
# top of record 026 the wrap link back from tile 0 to tile 7 held +3.9 ps
# or more against them and missed by 1.6 ps flat. Each register path that
# starts and ends on different sides of a tile edge and meets setup by less
# than MARGIN is written to SETUP_LIST, one Tcl list a line:
#
#   slack {cell ...}
#
# with the top's cells along the path (the tiles' own cells left out).

source flow/common/platform.tcl

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {MARGIN TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF SDC SETUP_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set margin $::env(MARGIN)

foreach library [liberty_files SS] {
    read_liberty $library
}
read_liberty $library_dir/fakeram7_256x256.lib
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design eme_top

set tiles [get_cells * -filter "ref_name == eme_tile"]
if {[llength $tiles] != 8} {
    fail "expected 8 tiles, found [llength $tiles]"
}
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set tile_names [lmap tile $tiles {get_full_name $tile}]
proc domain {pin} {
    set name [get_full_name $pin]
    foreach tile $::tile_names {
        if {[string equal -length [expr {[string length $tile] + 1}] $name $tile/]} {
            return $tile
        }
    }
    return top
}

set sequential [concat [all_registers] [get_cells * -filter "ref_name == fakeram7_256x256"] \
    [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
set paths [find_timing_paths -from $sequential -to $sequential -path_delay max -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 10]

# each path's pins, ends and slack read out whole first: a later property
# query can update the timing and free the paths
set items {}
foreach path $paths {
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    lappend items [list [get_property $path startpoint] [get_property $path endpoint] \
        [sta::time_sta_ui [$path slack]] $pins]
}

set out [open $::env(SETUP_LIST) w]
set inside 0
set across 0
foreach item $items {
    lassign $item start end slack pins
    if {[domain $start] eq [domain $end]} {
        incr inside
        continue
    }
    incr across
    set cells {}
    foreach pin $pins {
        if {[domain $pin] ne "top" || [get_property $pin direction] ne "output"} continue
        # clock network pins carry a clock
        if {[llength [get_property $pin clocks]] > 0} continue
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    puts $out [list $slack [lsort -unique $cells]]
}
close $out
puts [format "corner SS: %d paths below %.1f ps, %d across a tile edge, %d inside one level" \
    [llength $items] $margin $across $inside]
puts "PASS flat setup list written"
