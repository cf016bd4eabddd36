# Fill and the final database of the top

source flow/load.tcl
source flow/$level/route.tcl
read_db $out/eco.odb

# Free the supply nets for global_connect
# Placement marks every net from a port to a partition dont_touch, the supplies too, and global_connect would skip them.
foreach supply {VDD VSS} {
    [[ord::get_db_block] findNet $supply] setDoNotTouch 0
}

# Fill every gap in the strip's rows, so that each well reaches a tap
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the database and DEF ahead of any extraction, which would drop the router's patches
write_db $out/final.odb
write_def $out/final.def
