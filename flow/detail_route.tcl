# Detailed route

source flow/load.tcl
source flow/$level/route.tcl
read_db $out/global_route.odb
file mkdir $out/reports

# Route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_args [list -output_drc $out/reports/route_drc.rpt -output_maze $out/reports/maze.log -verbose 1]
detailed_route {*}$route_args

# Repair antennas and route again where diodes went in
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $out/reports/route_antennas.txt

# Refuse an unrouted or dirty result
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
    error "detailed routing left $violations violations, see $out/reports/route_drc.rpt"
}
if {![design_is_routed]} {
    error "some nets are not routed"
}

write_db $out/route.odb
