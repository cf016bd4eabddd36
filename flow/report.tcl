# Stage reports

# Group paths by interface, with the macros' own paths apart
proc define_path_groups {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    group_path -name input -from [all_inputs -no_clocks]
    group_path -name output -to [all_outputs]
    if {[llength $macros]} {
        group_path -name macro_out -from [get_cells $macros]
        group_path -name macro_in -to [get_cells $macros]
    }
}

# Count the cells between start and end of a path, the launching register aside
proc path_levels {path_end} {
    set levels 0
    set pins [[$path_end path] pins]
    foreach pin $pins {
        if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
            incr levels
        }
    }
    if {[string first / [get_full_name [lindex $pins end]]] >= 0} {
        incr levels -1
    }
    return $levels
}

proc report_stage {stage} {
    global out
    define_path_groups
    set file $out/${stage}_timing.txt

    # Summarize the worst setup slack of each group
    set rows {}
    foreach group [sta::path_group_names] {
        foreach path_end [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1] {
            lappend rows [list $group [sta::format_time [$path_end slack] 1] [path_levels $path_end] \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
    }
    set summary [open $file w]
    puts $summary [format "%-10s %8s %6s  %s" group slack levels "start / end"]
    foreach row $rows {
        lassign $row group slack levels start end
        puts $summary [format "%-10s %8s %6s  %s / %s" $group $slack $levels $start $end]
    }
    close $summary
    puts "report: worst setup slack by group ($stage)"
    puts [exec cat $file]

    # Report the worst paths of each group in full
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 1 -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

    # Count the cells and the share of each flavor
    set counts [dict create cells 0 LVT 0 RVT 0 SLVT 0 taps 0]
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$master getName]
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            continue
        }
        dict incr counts cells
        switch -glob $name {
            *_SL {dict incr counts SLVT}
            *_L {dict incr counts LVT}
            *_R {dict incr counts RVT}
        }
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set metrics [open $out/${stage}_metrics.txt w]
    dict for {key value} $counts {
        puts $metrics "$key $value"
    }
    puts $metrics "cell_area_um2 [format %.1f $cell_area]"
    puts $metrics "slvt_share [format %.3f [expr {double([dict get $counts SLVT]) / [dict get $counts cells]}]]"
    puts $metrics "worst_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
    puts $metrics "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
    puts $metrics "hold_slack_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
    foreach row $rows {
        puts $metrics "slack_[string map {{ } _} [lindex $row 0]]_ps [lindex $row 1]"
    }
    close $metrics
    puts [exec cat $out/${stage}_metrics.txt]
}
