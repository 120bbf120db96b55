source flow/common/openroad.tcl
# the routed database named by STAGE: 7_route, or an ECO round's
read_db $::env(OUT)/$::env(STAGE).odb
# A net named as a cell (the route stage's delay cells name their nets so)
# makes the SPEF's node names read as that cell's pins; flow/top/eco.tcl
# renames alike.
source flow/common/names.tcl
rename_clashing_nets

# Extraction drops the router's patch wires from the database, so it runs in
# a session of its own that saves only the parasitics, for the ECO after it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT)/$::env(STAGE).spef
