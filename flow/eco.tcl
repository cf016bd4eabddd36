# Timing ECO on the routed database

source flow/load.tcl
source flow/corners.tcl
source flow/$level/route.tcl
source flow/$level/eco.tcl
read_db $out/route.odb
read_corner_views $repair_corners

# Annotate the extracted parasitics at both corners
foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $out/route.spef
}
read_tree_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Swap flavors on the failing paths
source flow/eco_swaps.tcl

# Clock a partition's capture lanes later where they miss setup or skew, then swap again for hold
if {[llength [get_cells -quiet early_clkbuf_lane_*]]} {
    source flow/lane_step.tcl
    if {$lanes_changed} {
        source flow/eco_swaps.tcl
    }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_placement -verbose

write_db $out/eco.odb
