# A net that shares its name with an instance, as the flow's own clock and
# hold cells and their nets did, reads as the instance in the SPEF's name
# map: sign-off then found no parasitics on clock_far_1 and clock_input_1 to
# 3 in the tile. Each such net takes the suffix _net.
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new ${name}_net
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            append new _
        }
        $net rename $new
        incr renamed
    }
    puts "nets renamed apart from instances: $renamed"
    return $renamed
}
