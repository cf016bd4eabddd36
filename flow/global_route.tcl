# Global route, repair and antennas

source flow/load.tcl
source flow/corners.tcl
source flow/$level/route.tcl
read_db $out/cts.odb
read_corner_views $repair_corners
file mkdir $out/reports

# Route globally, with the clock nets known from the constraints
# The adjustment leaves part of each layer's tracks to the detailed router.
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

# Repair with global route parasitics, the capture paths from the ports held as they are
# The resizer takes a hold cell for a slow buffer and sizes it up: in run clean-4 the setup repair here made the hold
# cells right behind phy_rxd[76] and phy_rxd[147] BUFx12f, whose input capacitance the top's port buffer cannot drive
# within the views' 20 ps. The trim and the flavor swaps below balance those paths instead.
# Their nets are held too: with only the cells held, the hold repair of run power-1 tried to buffer phy_rxd[248] at
# the port itself and stopped on RSZ-3009.
set held {}
foreach {endpoint cells} [port_chains $capture_ports] {
    lappend held {*}[get_cells $cells]
}
set held_nets [get_nets -of_objects $held]
set_dont_touch $held
set_dont_touch $held_nets
repair_both_corners
unset_dont_touch $held_nets
unset_dont_touch $held
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt

# Balance the capture paths, first by removing hold cells, then by swapping flavors
global_route -start_incremental
trim_port_paths $capture_ports $balance_ratio $balance_target hold* $balance_setup_bias
global_route -end_incremental
estimate_parasitics -global_routing
balance_port_paths $capture_ports $balance_ratio $balance_target $balance_rounds {estimate_parasitics -global_routing} \
    $balance_setup_bias

# Repair antennas
repair_antennas -iterations 5
check_antennas -report_file $out/reports/global_route_antennas.txt
check_placement -verbose
global_connect

# Report timing at both corners
estimate_parasitics -global_routing
report_stage global_route

write_db $out/global_route.odb
