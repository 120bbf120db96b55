# sta -no_init -exit scripts/flat_timing.tcl, with CORNER, TOP_NETLIST, TILE_NETLIST, SDC, TOP_SPEF, TILE_SPEF
# and CLOCKS (ideal or propagated) set where the defaults below don't serve. A tile's SPEF is read once
# for each copy.

source flow/common/platform.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting CORNER SS]
set top_netlist [setting TOP_NETLIST build/eme_top/5_place.v]
set tile_netlist [setting TILE_NETLIST build/eme_tile/5_place.v]
set sdc [setting SDC constraints/eme_top.func.sdc]

foreach library [liberty_files $corner] {
    read_liberty $library
}
read_liberty $library_dir/fakeram7_256x256.lib
read_verilog $tile_netlist
read_verilog $top_netlist
link_design eme_top

set tiles [get_cells * -filter "ref_name == eme_tile"]
if {[llength $tiles] != 8} {
    puts "FAIL expected 8 tiles, found [llength $tiles]"
    exit 1
}

set parasitics "none, wires ideal"
if {[setting TOP_SPEF ""] ne ""} {
    read_spef $::env(TOP_SPEF)
    set parasitics "extracted"
    if {[setting TILE_SPEF ""] ne ""} {
        foreach tile $tiles {
            read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
        }
    } else {
        set parasitics "top only"
    }
}

# clocks stay ideal until both levels have their trees
set clocks [setting CLOCKS ideal]
read_sdc $sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# find_timing_paths gives a path for each group (clk, ring_clk, path delay),
# the worst not necessarily first
proc worst_path {paths} {
    set worst {}
    foreach path $paths {
        if {$worst eq {} || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Register and SRAM paths only. A port's delay in the SDC counts from the
# clock at the port, so with propagated clocks each port path carries the whole
# tree's insertion (layer_tdata read -876.3 ps here where sign-off, which
# moves port budgets with the tree, read -18.9 ps, runs/011); sign-off judges
# the ports.
set sequential [concat [all_registers] [get_cells * -filter "ref_name == fakeram7_256x256"] \
    [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
set worst [dict create]
foreach side {max min} {
    set path [worst_path [find_timing_paths -from $sequential -to $sequential -path_delay $side -group_path_count 1]]
    if {$path eq {}} {
        puts "FAIL no register path found"
        exit 1
    }
    dict set worst $side [sta::time_sta_ui [$path slack]]
}
puts "corner $corner, parasitics $parasitics, clocks $clocks"
puts [format "setup_wns_ps %.1f" [dict get $worst max]]
puts [format "hold_wns_ps %.1f" [dict get $worst min]]

# each tile's boundary, west and east edge
foreach tile $tiles {
    set name [get_full_name $tile]
    foreach edge {west east} {
        set pins [get_pins $name/${edge}_*]
        foreach side {max min} {
            set path [worst_path [find_timing_paths -through $pins -path_delay $side -group_path_count 1]]
            if {$path eq {}} {
                puts [format "%-24s %-4s %-3s unconstrained" $name $edge $side]
                continue
            }
            puts [format "%-24s %-4s %-3s slack %8.1f ps  %s -> %s" $name $edge $side \
                [sta::time_sta_ui [$path slack]] \
                [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
        }
    }
}

proc report_kind {kind args} {
    foreach side {max min} {
        set path [worst_path [find_timing_paths {*}$args -path_delay $side -group_path_count 1]]
        if {$path eq {}} {
            puts [format "%-26s %-3s unconstrained" $kind $side]
            continue
        }
        puts [format "%-26s %-3s slack %8.1f ps  %s -> %s" $kind $side \
            [sta::time_sta_ui [$path slack]] \
            [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
    }
}

# each kind of boundary path, at the tile where it is longest
set last [get_full_name [lindex $tiles 7]]
set first [get_full_name [lindex $tiles 0]]
foreach {kind through} [list \
    control_to_tile_7 [get_pins $last/west_control_in*] \
    feed_to_tile_7 [get_pins $last/west_feed_in*] \
    return_from_tile_0 [get_pins $first/west_return_out*] \
    wrap_link [get_pins $first/west_neighbor_in*] \
    wrap_link_back [get_pins $last/east_neighbor_in*] \
    neighbor_west_to_east [get_pins $last/west_neighbor_in*] \
    neighbor_east_to_west [get_pins $first/east_neighbor_in*]] {
    report_kind $kind -through $through
}

# depth lookup: tile 7's request into the address registers beside the banks,
# and the pixel select beside the banks to the lane head's response register;
# the response's last cycle, to tile 7, is the feed lane above
set addresses [get_pins -of_objects [get_cells -regexp {depth_bank.*server\.address.*}] -filter "direction == input"]
set selects [get_cells -regexp {depth_bank.*server\.depth.*}]
if {[llength $addresses] == 0 || [llength $selects] == 0} {
    puts "FAIL depth server registers not found"
    exit 1
}
foreach {kind arguments} [list \
    depth_request_from_tile_7 [list -through [get_pins $last/west_return_out*] -to $addresses] \
    depth_select_to_lane_head [list -from $selects]] {
    report_kind $kind {*}$arguments
}

report_checks -from $sequential -to $sequential -path_delay max -group_path_count 5 -format end
report_checks -from $sequential -to $sequential -path_delay min -group_path_count 5 -format end

if {[dict get $worst max] < 0 || [dict get $worst min] < 0} {
    puts "FAIL flat timing at $corner"
    exit 1
}
puts "PASS flat timing at $corner"
