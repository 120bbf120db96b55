source flow/common/openroad.tcl
# The netlist of the routed database named by STAGE, for flat timing
# (flow/top/flat_hold.tcl), with the net names that its extraction
# (flow/top/extract.tcl) gives.
read_db $::env(OUT)/$::env(STAGE).odb
source flow/common/names.tcl
rename_clashing_nets
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUT)/$::env(STAGE).v
