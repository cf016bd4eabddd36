# Global route, repair and antennas of the top

source flow/load.tcl
source flow/top_corners.tcl
source flow/$level/route.tcl
read_db $out/cts.odb

# Free the supply nets for global_connect
# Placement marks every net from a port to a partition dont_touch, the supplies too, and global_connect would skip them.
foreach supply {VDD VSS} {
    [[ord::get_db_block] findNet $supply] setDoNotTouch 0
}
read_top_views $repair_corners
file mkdir $out/reports

# Route globally, leaving part of each layer's tracks to the detailed router
read_flow_constraints
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
pin_access
global_route -congestion_report_file $out/reports/congestion.rpt -verbose

# Read the constraints again against the routed clock wires, so that the port budgets count from the true mean
estimate_parasitics -global_routing
read_tree_constraints
estimate_parasitics -global_routing
source flow/report.tcl
report_stage global_route_before

# Repair with global route parasitics
repair_both_corners
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt

# Repair antennas
repair_antennas -iterations 5
check_antennas -report_file $out/reports/global_route_antennas.txt
check_placement -verbose
global_connect

# Report timing at both corners
estimate_parasitics -global_routing
report_stage global_route
report_clock_skew -setup -digits 1 >> $out/global_route_timing.txt
report_clock_skew -hold -digits 1 >> $out/global_route_timing.txt

write_db $out/global_route.odb
