# A late input taken out of OR chains, for flow/top/fix.tcl.
#
# Record 022's worst setup paths at SS (-22.7 ps) run from meas_tvalid into
# ingress.index[9] to [11] and the sequencer's position registers. After
# the port, the late signal (the beat's acceptance, inverted) enters a
# chain of six to seven OR gates that synthesis built for the increment's
# carry, each gate adding one or more register outputs that are known
# early: the chain node after gate k is
#
#     n_k = late | s_1 | ... | s_k
#
# where the s_i are the side inputs. The index and position registers are
# port registers clocked 18 to 40 ps after their clock's mean, so a later
# clock would take them out of the port window (flow/top/fix_skew.tcl), and
# the path needs fewer levels after the late signal.
#
# Here each such chain is split in two, by the associativity of OR: the
# chain's own gates compute the early part e_k = s_1 | ... | s_k, the first
# of them from a new gate over its side inputs, and each node that feeds
# anything beyond the chain is driven by a new OR2 of the late signal and
# e_k. The late signal then passes one OR2 in place of the chain. The
# function of every net that leaves the chain stays the same; sign-off's
# equivalence checks judge the final netlist against the synthesised one
# and the RTL.
#
# Applied to the worst setup paths below the margin whose chain holds at
# least three OR gates in a row; the paths are read again after each chain.

namespace eval fix_logic {
    variable margin 10.0
    variable least 3
    variable count 0
    variable new_cells {}
    variable nets {}
    variable done [dict create]
}

proc fix_logic::is_or {inst} {
    return [regexp {^OR[234]x[0-9p]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]
}

proc fix_logic::flavor {inst} {
    regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor
    return $flavor
}

# the path's cells in order, each {inst input_iterm}
proc fix_logic::path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} continue
        lappend cells [list [$iterm getInst] $iterm]
    }
    return $cells
}

# the longest run of OR gates in a row along the cells, {{inst iterm} ...}
proc fix_logic::or_run {cells} {
    set best {}
    set run {}
    foreach cell $cells {
        lassign $cell inst iterm
        if {[is_or $inst] && ![dict exists $fix_logic::done [$inst getName]]} {
            lappend run $cell
        } else {
            if {[llength $run] > [llength $best]} {
                set best $run
            }
            set run {}
        }
    }
    if {[llength $run] > [llength $best]} {
        set best $run
    }
    return $best
}

proc fix_logic::new_net {} {
    variable count
    set block [ord::get_db_block]
    set name fix_logic_[incr count]_y
    while {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        set name fix_logic_[incr count]_y
    }
    return [odb::dbNet_create $block $name]
}

# a new gate at the given location, its output on the given net
proc fix_logic::make {master_name location out} {
    variable count
    variable new_cells
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    require {$master ne "NULL"} "no master $master_name"
    set name fix_logic_[incr count]
    while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        set name fix_logic_[incr count]
    }
    set inst [odb::dbInst_create $block $master $name]
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    [$inst findITerm Y] connect $out
    return $inst
}

proc fix_logic::location {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc fix_logic::output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Splits one run; returns the number of new cells.
proc fix_logic::split {run} {
    variable nets
    variable done
    set first [lindex $run 0]
    lassign $first first_inst first_pin
    set late [$first_pin getNet]
    set sides {}
    foreach iterm [$first_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getMTerm] ne [$first_pin getMTerm]} {
            lappend sides [$iterm getNet]
        }
    }
    set added 0
    # e_1: the first gate's side inputs
    if {[llength $sides] == 1} {
        set early [lindex $sides 0]
    } else {
        set size [llength $sides]
        set early [new_net]
        set gate [make OR${size}x[expr {$size == 2 ? 2 : 1}]_ASAP7_75t_[flavor $first_inst] [location $first_inst] $early]
        foreach net $sides pin {A B C} {
            if {$net eq ""} break
            [$gate findITerm $pin] connect $net
        }
        incr added
        lappend nets {*}$sides
    }
    lappend nets $late $early
    dict set done [$first_inst getName] 1
    foreach cell [lrange $run 1 end] {
        lassign $cell inst pin
        # the chain pin takes the early node of the gate before, and the
        # gate's own output becomes the early node e_k
        $pin disconnect
        $pin connect $early
        set out [output $inst]
        set node [$out getNet]
        set early [new_net]
        $out disconnect
        $out connect $early
        # the node that the rest of the design reads: the late signal or e_k
        set loads [llength [$node getBTerms]]
        foreach iterm [$node getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            set gate [make OR2x2_ASAP7_75t_[flavor $inst] [location $inst] $node]
            [$gate findITerm A] connect $late
            [$gate findITerm B] connect $early
            incr added
            lappend nets $node
        } else {
            odb::dbNet_destroy $node
        }
        lappend nets $early
        dict set done [$inst getName] 1
    }
    return $added
}

# Returns the cells added.
proc fix_logic::run {} {
    variable margin
    variable least
    variable new_cells
    set chains 0
    for {set round 0} {$round < 20} {incr round} {
        set run {}
        foreach path [find_timing_paths -path_delay max -corner SS -slack_max $margin -group_path_count 200 \
                -endpoint_path_count 1 -sort_by_slack] {
            set candidate [or_run [path_cells $path]]
            if {[llength $candidate] >= $least} {
                set run $candidate
                set end [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                break
            }
        }
        if {$run eq {}} break
        set names [lmap cell $run {[lindex $cell 0] getName}]
        set added [split $run]
        incr chains
        puts [format "fix logic: %s at %.1f ps: late input taken out of %d OR gates (%s), %d cells" \
            $end $slack [llength $run] [join $names {, }] $added]
    }
    puts "fix logic: $chains chains, [llength $new_cells] cells"
    return $new_cells
}
