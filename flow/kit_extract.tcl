# Parasitics under the kit update's extraction rules

source flow/load.tcl
set database $out/$::env(EXTRACT_STAGE).odb
if {[info exists ::env(EXTRACT_DB)]} {
    set database $::env(EXTRACT_DB)
}
read_db $database

# Extract in a session that writes no database, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rules
write_spef $out/$::env(EXTRACT_STAGE).spef
