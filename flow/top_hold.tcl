# Timing repair of the top on its routed database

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

global_route -start_incremental
eco_snapshot

# Repair setup first where the level asks for it
# The kit update's ECO repaired the strip's cross-slice paths to +7.4 ps on the frozen wires and read -49.6 ps once
# its split gates and resized flops were routed (run kit-eco-6). Only the routed parasitics show those wires.
# Buffer removal is left out, since it stopped the session on this database (signal 11 in stitchTrees, run kit-eco-7).
# The resizer stops where it cannot build a net's tree from its guides (RSZ-0074 on a resized flop's two-pin output
# net, with fresh guides too, and again when the incremental route ended). The cells on that net then get their masters
# back and keep them, the net keeps its routed wire, and the repair starts again.
if {[info exists route_setup_margin]} {
    for {set attempt 0} {$attempt < 20} {incr attempt} {
        utl::redirectStringBegin
        set failed [catch {repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -skip_buffer_removal}]
        set text [utl::redirectStringEnd]
        puts [string map {{[ERROR RSZ-0074]} {[RSZ-0074, handled below]}} $text]
        if {!$failed} {
            break
        }
        if {![regexp {RSZ-0074\] Failed to build tree .* and net '([^']+)'} $text -> name]} {
            error "hold: the setup repair stopped, see the log"
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "hold: cannot find net $name"
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [dict get $eco_masters [$inst getName]]
            if {[[$inst getMaster] getName] ne $master} {
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
        }
        set_dont_touch [get_nets $name]
        set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets $name]]]
        puts "hold: $name keeps its cells and wire, since the resizer cannot build its tree"
    }
    report_slacks hold "setup repaired"
}
# Repair hold with the routed parasitics
# From the global route's estimate to the routed extraction, hold at FF fell by 5 to 37 ps on the scan paths of run
# top-9 that ended under 8 ps, because their launching branches of the strip's tree came out faster once routed. The
# flavor swaps after this stage cannot add delay where a path has no data cell.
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
