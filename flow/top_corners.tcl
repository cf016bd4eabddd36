# Timing corners of the top

# Cell views of one process corner, in the order of kit.tcl
proc corner_libs {process} {
    global lib_dir vt_list
    set libs {}
    foreach vt $vt_list {
        lappend libs \
            $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    return $libs
}

set repair_corners {slow SS fast FF}

# Read the cell views of each named corner, with the partition's view of that corner
proc read_top_views {corners} {
    global kit_dir partition_views
    source $kit_dir/liberty_suppressions.tcl
    define_corners {*}[dict keys $corners]
    dict for {name process} $corners {
        foreach lib [concat [corner_libs $process] [list [dict get $partition_views $process]]] {
            read_liberty -corner $name $lib
        }
    }
}

# Tell the partition's clock insertion delay in ps, as its view of a process corner reports it
# This is the rising max_clock_tree_path arc of the clock pin.
proc partition_insertion {process} {
    global partition_views clock_port
    set file [open [dict get $partition_views $process]]
    set text [read $file]
    close $file
    set start [string first "pin(\"$clock_port\")" $text]
    set arc [string first "max_clock_tree_path" $text $start]
    if {$start < 0 || $arc < 0
        || ![regexp {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} [string range $text $arc end] -> value]} {
        error "no max_clock_tree_path on $clock_port in [dict get $partition_views $process]"
    }
    return $value
}

# Find the partitions, in name order
proc find_partitions {} {
    global partition_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place a buffer on a net and give it a clock net of its own
proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Put a port buffer between each named port and the partition pins on its net
# Placement keeps every port's wire to a partition straight and dont_touch. The ports named here cross the strip,
# so their buffer stands in the strip's row nearest the port, and the partition's side of it is free for hold repair.
proc buffer_partition_ports {patterns master} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        set net [$bterm getNet]
        if {!$matched || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set to_partition 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set to_partition 1
            }
        }
        if {!$to_partition} {
            continue
        }
        $net setDoNotTouch 0
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_buffer_$count]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set inner [odb::dbNet_create $block port_buffer_${count}_net]
        set others [$net getITerms]
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $inner
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $inner
        } else {
            [$inst findITerm Y] connect $net
            [$inst findITerm A] connect $inner
        }
        incr count
    }
    return $count
}

# Tell the clock arrival at a pin in ps, at a corner
proc arrival {pin corner} {
    set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [expr {[dict get $found lclk $corner] * 1e12}]
}

proc partition_arrivals {corner} {
    global partitions clock_port
    set times {}
    foreach inst $partitions {
        lappend times [arrival [$inst getName]/$clock_port $corner]
    }
    return $times
}

# Tell how far the partitions' capture flops stand after the strip's mean at SS, less the balance target
proc balance_offset {} {
    global balance_target_ps
    set times [partition_arrivals slow]
    set mean [mean_clock_arrival lclk slow]
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] + [partition_insertion SS] - $mean - $balance_target_ps}]
    return $offset
}

# Put a chain of delay buffers ahead of the given loads of a net
proc delay_loads {loads count name} {
    global delay_buffer
    set first [lindex $loads 0]
    set net [$first getNet]
    lassign [[$first getInst] getLocation] x y
    foreach iterm $loads {
        $iterm disconnect
    }
    for {set stage 0} {$stage < $count} {incr stage} {
        set net [add_buffer ${name}_$stage $delay_buffer [expr {[ord::dbu_to_microns $x] + $stage}] \
            [ord::dbu_to_microns $y] $net]
    }
    foreach iterm $loads {
        $iterm connect $net
    }
}

# Report each partition's capture against the strip's mean at both corners
proc report_balance {file} {
    global partitions clock_port repair_corners
    set report [open $file w]
    puts $report [format "%-8s %-10s %10s %10s %10s %10s" corner partition pin_ps insertion capture_ps offset_ps]
    dict for {corner process} $repair_corners {
        set mean [mean_clock_arrival lclk $corner]
        set insertion [partition_insertion $process]
        foreach inst $partitions time [partition_arrivals $corner] {
            puts $report [format "%-8s %-10s %10.1f %10.1f %10.1f %10.1f" $corner [$inst getName] $time $insertion \
                [expr {$time + $insertion}] [expr {$time + $insertion - $mean}]]
        }
        puts $report [format "%-8s %-10s %10.1f" $corner mean $mean]
    }

    # Spread of the strip's registers, clock gates left out
    puts $report [format "\n%-8s %-6s %10s %10s %10s %10s" corner clock registers min_ps mean_ps max_ps]
    foreach clock {lclk rclk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {corner process} $repair_corners {
            set times {}
            dict for {pin corners} $pins {
                lappend times [expr {[dict get $corners $corner] * 1e12}]
            }
            puts $report [format "%-8s %-6s %10d %10.1f %10.1f %10.1f" $corner $clock [llength $times] \
                [tcl::mathfunc::min {*}$times] [expr {[dict get $means $corner] * 1e12}] [tcl::mathfunc::max {*}$times]]
        }
    }
    close $report
    puts [exec cat $file]
}

# Read the functional constraints once the tree is built
# Port budgets then count from the registers' mean arrival, so the SDC is read after the tree and parasitics.
proc read_tree_constraints {} {
    global sdc_func rc_script signal_layers clock_layers dont_use
    source $rc_script
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set ::clock_tree_built 1
    read_sdc $sdc_func
    unset_case_analysis [get_ports {scan_en test_mode}]

    # Their setup at the link clock's period means nothing, since they are static in functional use and shift at 10 ns.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    set_dont_use $dont_use
}

# Repair hold at both corners
# Hold takes the SLVT delay cells, a large one first, then a small one for what is left. Buffer pruning would drop
# them, and the platform bars them elsewhere for their small pins.
proc repair_hold {} {
    global hold_margin hold_cells dont_use
    set_opt_config -disable_buffer_pruning true
    foreach cell $hold_cells {
        set_dont_use [get_lib_cells {*/BUF* */HB*}]
        unset_dont_use [get_lib_cells */$cell]
        repair_timing -hold -hold_margin $hold_margin
        unset_dont_use [get_lib_cells {*/BUF* */HB*}]
        set_dont_use $dont_use
    }
    set_opt_config -disable_buffer_pruning false
}

# Repair slew and capacitance, setup at SS, then hold at both corners
# Ten pins repaired on global-route parasitics came out up to 59 ps over the 320 ps slew limit after detailed routing
# (full-top1), so the repair keeps a fifth of the limit spare. Slew is repaired again after hold, because a hold cell
# in front of a partition pin drove it at 84 ps against the view's 60 ps (run top-4, global route).
# Wires longer than max_wire_length get a buffer, because a 143 um strip wire between two repair buffers, routed on M2
# and M3, came out at 340 ps of slew against 320 ps after detailed routing (run top-6).
proc repair_both_corners {} {
    global setup_margin max_wire_length
    repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $max_wire_length
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    repair_hold
    repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $max_wire_length
}
