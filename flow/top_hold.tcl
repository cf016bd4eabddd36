# Hold repair of the top on its routed database

source flow/load.tcl
source flow/top_corners.tcl
source flow/$level/route.tcl
source flow/$level/eco.tcl
source flow/eco_route.tcl
read_db $out/route.odb
set block [ord::get_db_block]
file mkdir $out/reports

# Free the supply nets for global_connect
foreach supply {VDD VSS} {
    [$block findNet $supply] setDoNotTouch 0
}

# Annotate the extracted parasitics at both corners
read_top_views $repair_corners
foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $out/route.spef
}
read_tree_constraints
report_slacks hold before

# Repair hold with the routed parasitics
# From the global route's estimate to the routed extraction, hold at FF fell by 5 to 37 ps on the scan paths of run
# top-9 that ended under 8 ps, because their launching branches of the strip's tree came out faster once routed. The
# flavor swaps after this stage cannot add delay where a path has no data cell.
global_route -start_incremental
eco_snapshot
set hold_margin $route_hold_margin
repair_hold
lassign [eco_changes] counts insts nets
report_repair hold $counts

# Legalise the new cells alone, and route their nets again
set nets [eco_reroute $insts $nets]
puts "hold: [llength $insts] cells changed, [llength $nets] nets to route again"

# Leave the last overflow to the detailed router
# In run top-11 the incremental route of 462 nets around 115 new hold cells stopped on congestion (GRT-0116); the
# detailed route that follows reports any violation that it cannot clear, and the sign-off's DRC judges the rest.
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/congestion_hold.rpt
global_connect
write_db $out/hold_guided.odb
