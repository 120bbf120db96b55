source flow/common/openroad.tcl
read_db $::env(OUT)/5_place.odb
source flow/tile/corners.tcl
read_constraints $::env(SDC)
set_wire_parasitics
set_dont_use $dont_use

# insertion and skew at each corner, from the registers' mean arrivals
proc insertion_lines {} {
    set lines {}
    dict for {clock pins} [::clock_arrival::latencies] {
        foreach corner $::corners {
            set times {}
            dict for {pin corners} $pins {
                if {[dict exists $corners $corner]} {
                    lappend times [expr {1e12 * [dict get $corners $corner]}]
                }
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            lappend lines [format "%s %s registers %d insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
                $clock $corner [llength $times] $low $high [expr {$high - $low}]]
        }
    }
    return $lines
}

# The x1 RVT gate from synthesis took 34 ps at SS on the first wire of its
# branch. An x8 gate drives the first level of its tree from the clock pin
# (below), about 30 fF of wire, where an x4 gate needed a buffer after it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
    }
}

# Leaf clusters of up to 40 registers within 25 um leave 185 leaves under
# the pass-two gate, five buffers deep, against 245 leaves and six buffers
# with clusters of 30. Wider clusters leave long leaf nets and slow clock
# pins: a 30 um diameter left one 106 um leaf net at 66.6 ps at TT against
# 60 ps. The builder's dummy loads stop it with CTS-0118 on this kit, so
# none are used.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 25 \
    -repair_clock_nets -dont_use_dummy_load

# clk roots at the pin
# The builder roots both branches of clk at the middle of their registers,
# 126 um north of the clock pin, so the pin's own driver carried that wire
# (48 to 68 ps at SS), and each branch then passed two or three buffers in
# a row before its tree split. The gate is placed at the pin and drives the
# first level of its tree itself. The free branch keeps its first buffer,
# moved to the pin, to repeat the wire to the root of its tree, and the
# buffers between them are removed. With the free root at the pin as well,
# its registers came 2.5 ps later on average.
proc clock_output {inst} {
    set iterm [$inst findITerm Y]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm GCLK]
    }
    return [$iterm getNet]
}
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc is_clock_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}
proc remove_clock_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [clock_output $inst]
    foreach iterm [clock_loads $output] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
proc place_at_pin {inst row} {
    global pin_x row_y row_step
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [expr {$row_y + $row * $row_step}]
    $inst setPlacementStatus PLACED
}
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_y [[$block getCoreArea] yMin]
set row_step [ord::microns_to_dbu $row_height]

set gate ""
foreach iterm [clock_loads [$clock_port getNet]] {
    set inst [$iterm getInst]
    set chain {}
    while {[is_clock_buffer $inst]} {
        set loads [clock_loads [clock_output $inst]]
        if {[llength $loads] != 1} break
        lappend chain $inst
        set inst [[lindex $loads 0] getInst]
    }
    set first ""
    if {![string match ICG* [[$inst getMaster] getName]]} {
        set chain [lassign $chain first]
    }
    foreach buffer $chain {
        puts "clock root: [$buffer getName] removed ahead of [$inst getName]"
        remove_clock_buffer $buffer
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
        place_at_pin $gate 1
        set loads [clock_loads [clock_output $gate]]
        if {[llength $loads] == 1 && [is_clock_buffer [[lindex $loads 0] getInst]]} {
            puts "clock root: [[[lindex $loads 0] getInst] getName] removed after [$gate getName]"
            remove_clock_buffer [[lindex $loads 0] getInst]
        }
    } elseif {$first ne ""} {
        place_at_pin $first 0
    }
}

# mean arrival of each branch
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            lappend sinks {*}[clock_sinks [clock_output $inst]]
        } else {
            lappend sinks [$inst getName]
        }
    }
    return $sinks
}
proc branch_means {gated} {
    set sums {gated 0.0 free 0.0}
    set counts {gated 0 free 0}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set branch [expr {[dict exists $gated [[sta::sta_to_db_inst [$pin instance]] getName]] ? "gated" : "free"}]
        dict set sums $branch [expr {[dict get $sums $branch] + 1e12 * [dict get $corners SS]}]
        dict incr counts $branch
    }
    return [list [expr {[dict get $sums gated] / [dict get $counts gated]}] \
        [expr {[dict get $sums free] / [dict get $counts free]}]]
}
if {$gate ne ""} {
    set gated {}
    foreach name [clock_sinks [clock_output $gate]] {
        dict set gated $name 1
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    lassign [branch_means $gated] gated_mean free_mean
    puts [format "clock root: mean arrival at SS, gated %.1f ps, free %.1f ps" $gated_mean $free_mean]
}

# The builder still leaves a few leaf nets much wider than its clusters: on
# ring_clk it gave two registers 175 um apart one leaf buffer midway, and
# their clock pins saw 70.7 ps of slew at TT against 60 ps. A register more
# than 60 um from its leaf buffer gets a copy of that buffer beside it, fed
# from the leaf buffer's own input, so that its arrival stays about the same.
# A BUFx4 put beside each such register instead added 26 ps to their
# arrivals.
set far_limit 60.0
proc centre_um {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set far_loads {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} continue
    lassign [centre_um $driver] dx dy
    lassign [centre_um $iterm] lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance > $far_limit} {
        lappend far_loads [list $iterm $driver $distance]
    }
}
set far_count 0
foreach load $far_loads {
    lassign $load iterm driver distance
    set leaf [$driver getInst]
    puts [format "far clock load %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getNet] getName] $distance]
    set name clock_far_[incr far_count]
    set copy [odb::dbInst_create $block [$leaf getMaster] $name]
    lassign [[$iterm getInst] getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
}
puts "far clock loads given their own leaf buffer: $far_count"
estimate_parasitics -placement
detailed_placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
foreach line [insertion_lines] {
    puts "tree $line"
}

# A neighbor input's budget ends at the tile's mean clock arrival, so a
# capture register on an early leaf loses the difference, which sizing cannot
# win back: after routing, west_neighbor_in[22] to
# pass_two.window_former.fill[51] missed by 0.9 ps at SS with 60 ps of SLVT
# logic, and its leaf also clocked the registers that launch
# west_neighbor_out, so a later leaf failed those. The registers at the end
# of input paths with less than 30 ps of setup slack here move to a copy of
# their leaf buffer, fed through a BUFx4f from the same net, so that they are
# clocked later on their own. With the tree rooted at the pin their registers
# came 31.7 ps before the mean and missed by 7.6 ps after routing, which
# the ECO's flavor swap alone did not mend (runs/017).
set input_ends [dict create]
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max 30] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} continue
    dict lappend input_ends [[$driver getInst] getName] $clock_pin
}
set input_leaves 0
dict for {leaf_name pins} $input_ends {
    set leaf [$block findInst $leaf_name]
    set loads 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    # a leaf that clocks only such registers stays as it is
    if {$loads == [llength $pins]} continue
    set sx 0
    set sy 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    set name clock_input_[incr input_leaves]
    set copy [odb::dbInst_create $block [$leaf getMaster] $name]
    $copy setLocation [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set feed_net [odb::dbNet_create $block ${name}_feed]
    $feed_net setSigType CLOCK
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] ${name}_delay]
    $feed setLocation [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]
    $feed setPlacementStatus PLACED
    [$feed findITerm A] connect [[$leaf findITerm A] getNet]
    [$feed findITerm Y] connect $feed_net
    [$copy findITerm A] connect $feed_net
    [$copy findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    puts [format "input registers: %d of %d loads of %s on %s" [llength $pins] $loads $leaf_name $name]
}
if {$input_leaves > 0} {
    detailed_placement
    estimate_parasitics -placement
    foreach line [insertion_lines] {
        puts "input leaves $line"
    }
}

# Hold gets a margin, because flat timing inside the top reads a tile's hold
# 4 to 6 ps worse than the tile alone.
set hold_margin 12
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
set reports $::env(OUT)/6_cts
set summary [open $reports.summary w]
foreach line [insertion_lines] {
    puts $line
    puts $summary $line
}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {name side} {setup_wns_ps max hold_wns_ps min} {
        set line [format "%s %s %.1f" $corner $name [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
        puts $line
        puts $summary $line
    }
}
close $summary
report_clock_skew > $reports.skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.hold.rpt

save_stage 6_cts
