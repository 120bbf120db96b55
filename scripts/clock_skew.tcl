# sta -no_init -exit scripts/clock_skew.tcl, with CORNER and, where the defaults below don't serve, TOP_NETLIST,
# TILE_NETLIST, TOP_SPEF, TILE_SPEF, SDC, CLOCK, INSERTION_PS and SKEW_PS. Insertion and skew of one clock across
# the whole block, flat: the top's netlist with the eight tiles' netlists, each with its extracted parasitics.
# A register's arrival is the mean of its early and late arrival, as for the port budgets.

source flow/common/platform.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

set corner [setting CORNER SS]
set clock [setting CLOCK clk]
set insertion_limit [setting INSERTION_PS 600]
set skew_limit [setting SKEW_PS 100]
set files [dict create \
    top_netlist [setting TOP_NETLIST build/eme_top/8_final.v] \
    tile_netlist [setting TILE_NETLIST build/eme_tile/views/eme_tile.v] \
    top_spef [setting TOP_SPEF build/eme_top/8_final.spef] \
    tile_spef [setting TILE_SPEF build/eme_tile/views/eme_tile.spef] \
    sdc [setting SDC constraints/eme_top.func.sdc]]
dict for {kind path} $files {
    if {![file readable $path]} {
        fail "$kind $path cannot be read"
    }
}

foreach library [liberty_files $corner] {
    read_liberty $library
}
read_liberty $library_dir/fakeram7_256x256.lib
read_verilog [dict get $files tile_netlist]
read_verilog [dict get $files top_netlist]
if {![link_design eme_top]} {
    fail "eme_top does not link"
}
set tiles [get_cells * -filter "ref_name == eme_tile"]
if {[llength $tiles] != 8} {
    fail "expected 8 tiles, found [llength $tiles]"
}
read_spef [dict get $files top_spef]
foreach tile $tiles {
    read_spef -path [get_full_name $tile] [dict get $files tile_spef]
}
read_sdc [dict get $files sdc]
set_propagated_clock [all_clocks]

set latencies [::clock_arrival::latencies]
if {![dict exists $latencies $clock]} {
    fail "$clock reaches no register"
}

# arrivals in ps, by the tile that holds the register or the top
set arrivals [dict create]
dict for {pin corners} [dict get $latencies $clock] {
    set name [get_full_name $pin]
    set place top
    if {[regexp {^position\[(\d)\]\.tile/} $name -> index]} {
        set place tile_$index
    }
    dict for {name seconds} $corners {
        dict lappend arrivals $place [expr {1e12 * $seconds}]
    }
}
set all {}
foreach place [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $place]
    lappend all {*}$values
    puts [format "%-7s registers %6d  arrival min %6.1f mean %6.1f max %6.1f ps" $place [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
if {[dict size $arrivals] != 9} {
    fail "registers found in [dict size $arrivals] places, expected the top and 8 tiles"
}
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
puts [format "corner %s clock %s registers %d" $corner $clock [llength $all]]
puts [format "insertion_ps %.1f (limit %s)" $insertion $insertion_limit]
puts [format "skew_ps %.1f (limit %s)" $skew $skew_limit]

set missed {}
if {$insertion > $insertion_limit} {
    lappend missed insertion
}
if {$skew > $skew_limit} {
    lappend missed skew
}
if {[llength $missed]} {
    fail "[join $missed { and }] of $clock at $corner"
}
puts "PASS clock $clock at $corner"
