# Design views and constraints

source flow/kit.tcl
set level $::env(LEVEL)
foreach part {design synth floorplan scan place} {
    source flow/$level/$part.tcl
}
set out build/$level
set_thread_count $threads

proc read_physical_views {} {
    global tech_lef std_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $std_lefs $macro_lefs] {
        read_lef $lef
    }
}

# Read the standard cells first, so that the session's units are theirs (ps and fF)
proc read_timing_views {} {
    global std_libs macro_libs kit_dir
    source $kit_dir/liberty_suppressions.tcl
    foreach lib [concat $std_libs $macro_libs] {
        read_liberty $lib
    }
}

# Read the functional constraints, then free the test inputs
# scan_en and test_mode stay free in the flow, so that shift paths are timed and get hold repair.
proc read_flow_constraints {} {
    global sdc_func rc_script signal_layers clock_layers dont_use
    read_sdc $sdc_func
    unset_case_analysis [get_ports {scan_en test_mode}]

    # Their setup at the link clock's period means nothing, since they are static in functional use and shift at 10 ns.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    source $rc_script
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_dont_use $dont_use
}
