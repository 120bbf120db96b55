# sta -no_init -exit scripts/flat_timing.tcl, with CORNER, TOP_NETLIST, TILE_NETLIST, SDC, TOP_SPEF and TILE_SPEF
# set where the defaults below don't serve. A tile's SPEF is read once for each copy.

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

read_sdc $sdc
if {[setting TOP_SPEF ""] ne ""} {
    set_propagated_clock [all_clocks]
}

puts "corner $corner, parasitics $parasitics"
puts [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# each tile's boundary, west and east edge
foreach tile $tiles {
    set name [get_full_name $tile]
    foreach edge {west east} {
        set pins [get_pins $name/${edge}_*]
        foreach side {max min} {
            set path [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
            if {[llength $path] == 0} {
                puts [format "%-24s %-4s %-3s unconstrained" $name $edge $side]
                continue
            }
            puts [format "%-24s %-4s %-3s slack %8.1f ps  %s -> %s" $name $edge $side \
                [sta::time_sta_ui [[lindex $path 0] slack]] \
                [get_full_name [[[[lindex $path 0] path] start_path] pin]] [get_full_name [[lindex $path 0] pin]]]
        }
    }
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    puts "FAIL flat timing at $corner"
    exit 1
}
puts "PASS flat timing at $corner"
