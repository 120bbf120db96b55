# placeable row area: rows less the placement blockages over them

proc blockage_boxes {block} {
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# free length of one row, in database units, after the boxes that cross it
proc row_free_length {row boxes} {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set cuts {}
    foreach cut $boxes {
        lassign $cut cx0 cy0 cx1 cy1
        if {$cy1 <= [$box yMin] || $cy0 >= [$box yMax]} continue
        if {$cx1 <= $x0 || $cx0 >= $x1} continue
        lappend cuts [list [expr {max($cx0, $x0)}] [expr {min($cx1, $x1)}]]
    }
    set covered 0
    set reach $x0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut a b
        if {$b <= $reach} continue
        set covered [expr {$covered + $b - max($a, $reach)}]
        set reach $b
    }
    return [expr {$x1 - $x0 - $covered}]
}

proc placeable_area_um2 {block} {
    set boxes [blockage_boxes $block]
    set area 0.0
    foreach row [$block getRows] {
        set height [[$row getSite] getHeight]
        set area [expr {$area + double([row_free_length $row $boxes]) * $height}]
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# standard cells and taps, fill and macros aside
proc cell_area_um2 {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}
