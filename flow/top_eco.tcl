# Timing ECO on the top's routed database

source flow/load.tcl
source flow/top_corners.tcl
source flow/$level/route.tcl
source flow/$level/eco.tcl
read_db $out/route.odb
read_top_views $repair_corners

# Annotate the extracted parasitics at both corners
foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $out/route.spef
}
read_tree_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Swap flavors on the failing paths
# Partition pins stand on some paths, and a partition has no flavor, so the swaps pass over it.
source flow/eco_swaps.tcl

# Tell the worst slack in ps of paths to or from a partition's pins
proc partition_slack {inst side scene direction} {
    set pins [get_pins -of_objects [get_cells $inst] -filter "direction == $direction"]
    set key [expr {$direction eq "input" ? "-to" : "-through"}]
    set worst 1e6
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene $key $pins -group_path_count 1] {
        set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
    return $worst
}

# Delay a partition's clock where its inputs miss setup
# Paths from ports to a partition's pins have no cell of the top, so the partition's last trunk buffer goes one
# flavor slower, if the partition's inputs keep their hold margin and its outputs their setup margin.
foreach inst [find_partitions] {
    set name [$inst getName]
    if {[partition_slack $name max slow input] >= $eco_clock_margin} {
        continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm $clock_port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    set flavor [cell_flavor [get_property [get_cells $driver] ref_name]]
    if {$flavor ni {SL L}} {
        continue
    }
    set master [flavor_swap [get_cells $driver] [dict get {SL L L R} $flavor]]
    if {[partition_slack $name min fast input] < $eco_clock_margin
        || [partition_slack $name max slow output] < $eco_clock_margin} {
        replace_cell [get_cells $driver] [lindex [get_lib_cells */$master] 0]
        puts "eco: $name clock left at $master"
    } else {
        puts [format "eco: %s clock through %s, input setup %.1f ps" $name [get_property [get_cells $driver] ref_name] \
            [partition_slack $name max slow input]]
    }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
check_placement -verbose

write_db $out/eco.odb
