# Parasitics of the routed database

source flow/load.tcl
read_db $out/$::env(EXTRACT_STAGE).odb

# Extract in a session that writes no database, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/$::env(EXTRACT_STAGE).spef
