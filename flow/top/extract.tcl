source flow/common/openroad.tcl
read_db $::env(OUT)/7_route.odb

# Extraction drops the router's patch wires from the database, so it runs in
# a session of its own that saves only the parasitics, for the ECO after it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT)/7_route.spef
