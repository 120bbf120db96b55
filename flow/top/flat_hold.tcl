# sta -no_init -exit flow/top/flat_hold.tcl, with CORNER, MARGIN (ps), TOP_NETLIST,
# TOP_SPEF, TILE_NETLIST, TILE_SPEF, SDC and HOLD_LIST set (stage 7_links of
# flow/top.mk).
#
# The routed top's hold paths across the tile boundaries, timed flat with
# all eight tiles' netlists and extraction and the built trees. The top's
# own rounds time these paths against the tile's views, whose clock-to-output
# arcs hold one table each, the late figure, which the top also takes for
# hold: on the link from tile 4 into tile 3 the views read 26.0 ps kinder
# than flat timing at FF (runs/024). Each register path that starts and ends
# on different sides of a tile edge and holds by less than MARGIN is written
# to HOLD_LIST, one Tcl list a line:
#
#   corner endpoint slack {candidate ...}
#
# with each candidate a pin of the top where a delay cell may go, as
# {tile INSTANCE PORT room} for the tile's own input port through which the
# path enters the capturing tile, or {pin NAME room} for a top cell's input
# along the path; room is that pin's flat setup slack at this corner, in
# ps, for the record: flow/top/links.tcl judges setup room against the
# views, as the top's rounds and sign-off do. Paths inside one tile or
# inside the top are left to their own level.

source flow/common/platform.tcl

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {CORNER MARGIN TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF SDC HOLD_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
set margin $::env(MARGIN)

foreach library [liberty_files $corner] {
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

# the tile a pin lies in, or "top"
proc domain {pin} {
    set name [get_full_name $pin]
    foreach tile $::tile_names {
        if {[string equal -length [expr {[string length $tile] + 1}] $name $tile/]} {
            return $tile
        }
    }
    return top
}

proc room {pin} {
    return [expr {min([get_property $pin slack_max], 1000.0)}]
}

set sequential [concat [all_registers] [get_cells * -filter "ref_name == fakeram7_256x256"] \
    [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
set paths [find_timing_paths -from $sequential -to $sequential -path_delay min -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 10]

# each path's pins, endpoint and slack read out whole first: a later property
# query can update the timing and free the paths
set items {}
foreach path $paths {
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    lappend items [list [get_property $path startpoint] [get_property $path endpoint] \
        [sta::time_sta_ui [$path slack]] $pins]
}

set out [open $::env(HOLD_LIST) w]
set inside 0
set across 0
foreach item $items {
    lassign $item start end slack pins
    set from [domain $start]
    set to [domain $end]
    if {$from eq $to} {
        incr inside
        continue
    }
    incr across
    set candidates {}
    set entered 0
    set started 0
    foreach pin $pins {
        if {!$started} {
            # the launch clock's network comes ahead of the startpoint
            set started [expr {[get_full_name $pin] eq [get_full_name $start]}]
            continue
        }
        if {[get_property $pin direction] ne "input"} continue
        set where [domain $pin]
        if {$where eq "top"} {
            lappend candidates [list pin [get_full_name $pin] [room $pin]]
        } elseif {$where eq $to && !$entered} {
            # the first pin inside the capturing tile lies on the net of the
            # tile port through which the path enters it
            set entered 1
            set net [get_full_name [get_nets -of_objects $pin]]
            set port [string range $net [expr {[string length $to] + 1}] end]
            if {[llength [get_pins -quiet $to/$port]] != 1} {
                fail "no port of $to found for [get_full_name $pin] on net $net"
            }
            lappend candidates [list tile $to $port [room $pin]]
        }
    }
    if {[llength $candidates] == 0} {
        fail "no pin for a delay cell on the path from [get_full_name $start] to [get_full_name $end]"
    }
    puts $out [list $corner [get_full_name $end] $slack $candidates]
}
close $out
puts [format "corner %s: %d paths below %.1f ps, %d across a tile edge, %d inside one level" \
    $corner [llength $items] $margin $across $inside]
puts "PASS flat hold list written"
