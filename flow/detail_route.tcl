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

# Route the signal nets of the last violations again
# On the changed receive buffer the router kept one M5 spacing violation between the ret_rrp[7] and lclk pins at the
# north edge through 40 passes (run signoff-5's first route). The signal net's wiring is destroyed, so that the next
# pass reaches its pin afresh beside the clock's wire.
for {set round 0} {$round < 3 && [detailed_route_num_drvs] > 0} {incr round} {
    set block [ord::get_db_block]
    set report [open $out/reports/route_drc.rpt]
    set nets {}
    foreach {-> names} [regexp -all -inline {srcs:([^\n]*)} [read $report]] {
        foreach {-> name} [regexp -all -inline {net:(\S+)} $names] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                lappend nets $name
            }
        }
    }
    close $report
    set nets [lsort -unique $nets]
    if {![llength $nets]} {
        break
    }
    foreach name $nets {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    puts "route: [detailed_route_num_drvs] violations, [llength $nets] signal nets routed again: [join $nets {, }]"
    detailed_route {*}$route_args
}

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
