# Capture path trim, fill and the final database

source flow/load.tcl
source flow/corners.tcl
source flow/$level/route.tcl
source flow/$level/eco.tcl
read_db $out/eco.odb
read_corner_views $repair_corners

# Annotate the extracted parasitics at both corners
proc read_parasitics {} {
    global out repair_corners
    foreach corner [dict keys $repair_corners] {
        read_spef -corner $corner $out/eco.spef
    }
}
read_parasitics
read_tree_constraints

# Balance the capture paths by flavor swaps, which keep every wire
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
balance_port_paths $capture_ports $balance_ratio $balance_target $balance_rounds read_parasitics
source flow/capture_registers.tcl
balance_capture_registers $capture_ports $balance_ratio $balance_target $eco_setup_margin $eco_hold_margin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Fill every gap in the rows, so that each well reaches a tap
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the database and DEF
write_db $out/final.odb
write_def $out/final.def
