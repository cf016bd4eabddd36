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

# Repair slew and capacitance, setup at SS, then hold at both corners
# Hold takes the SLVT delay cells, a large one first, then a small one for what is left. Buffer pruning would drop
# them, and the platform bars them elsewhere for their small pins.
proc repair_both_corners {} {
    global setup_margin hold_margin hold_cells dont_use
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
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
