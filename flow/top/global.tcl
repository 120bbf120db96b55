source flow/common/openroad.tcl
source flow/top/views.tcl

read_db $::env(OUT)/3_pdn.odb
read_top_liberties SS
read_constraints $::env(SDC)
set_wire_parasitics
set_dont_use $dont_use

# a buffer at every port that switches; buffer_ports leaves out the inputs
# under case analysis, which reach every tile and clock gate
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell [lindex $buffer_cell 0] -net $port -buffer_name input_$port
}

# Global placement diverges on this floorplan somewhere below 30% overflow,
# its wire length growing thirtyfold, so it stops there and detailed placement
# legalizes the rest. The timing-driven repair stays virtual, because the
# buffers it kept on the nets along the tile row sat over the tiles.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) -overflow 0.3

source flow/top/scan_stitch.tcl

# every macro fixed, inside the core and apart from the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    require {[$inst isFixed]} "macro [$inst getName] is not fixed"
    require {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
        "macro [$inst getName] lies outside the core"
    foreach other $macros {
        set other_box [$other getBBox]
        require {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]} \
            "macros [$inst getName] and [$other getName] overlap"
    }
    lappend macros $inst
}
puts "macros: [llength $macros]"
check_constrained
global_connect
check_supplies

save_stage 4_global
