# openroad -exit -no_init scripts/eme_top_bumps.tcl, with ODB set to a database that holds the grid.
# Each rail's bumps stand 50 um apart, VSS half a pitch off VDD in x and y. A bump
# feeds the M9 straps of its net under its 16 um pad, at the pad's edges and centre.

set config signoff/eme_top.toml
set pitch 50.0
set pad 16.0

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# M9 straps of a net, as {x0 y0 x1 y1} in um
proc straps {net_name} {
    set found {}
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        return {}
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "M9"} continue
            lappend found [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
                [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
        }
    }
    return $found
}

set lines {}
foreach {net offset} [list VDD [expr {$pitch / 2}] VSS $pitch] {
    set points {}
    set net_straps [straps $net]
    for {set x $offset} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
        for {set y $offset} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
            foreach strap $net_straps {
                lassign $strap x0 y0 x1 y1
                set centre [expr {($x0 + $x1) / 2}]
                if {$centre < $x - $pad / 2 || $centre > $x + $pad / 2} continue
                foreach along [list [expr {$y - $pad / 2}] $y [expr {$y + $pad / 2}]] {
                    if {$along < $y0 || $along > $y1} continue
                    lappend points [format {["M9", %.3f, %.3f]} $centre $along]
                }
            }
        }
    }
    if {[llength $points] == 0} {
        puts "no M9 strap of $net lies under a bump"
        exit 1
    }
    puts "$net: [llength $points] source points"
    lappend lines "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}

# replace the [power] table, which the file keeps last
set handle [open $config]
set text [read $handle]
close $handle
set start [string first "\n\[power\]\n" $text]
if {$start < 0} {
    puts "$config has no \[power\] table"
    exit 1
}
set text "[string range $text 0 $start]\[power\]\n# bump sites, written by scripts/eme_top_bumps.tcl\n[join $lines \n]\n"
set handle [open $config w]
puts -nonewline $handle $text
close $handle
