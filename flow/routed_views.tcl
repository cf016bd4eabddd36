# Routed views of a level, one corner a session

source flow/load.tcl
source flow/corners.tcl
source flow/$level/route.tcl
set process $::env(VIEW_CORNER)
read_db $out/final.odb

# Read this corner's views alone
# With several corners loaded, every view would get the slow corner's clock to output. The top takes the
# partition's view of the same corner.
if {[info exists partition_views]} {
    set macro_libs [list [dict get $partition_views $process]]
}
source $kit_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs $process] $macro_libs] {
    read_liberty $lib
}
read_spef $out/final.spef

# Write the constraints without port drivers or port loads
# write_timing_model would count a driver's delay into every arc, and the top adds its own. It sets port loads aside,
# but each output's arc still carried the SDC's 5 fF, to which the top adds its own wire: the fast view of run
# signoff-10 gave ret_rrp[5] 6.2 ps more delay than flat timing found, and hid a hold miss at the top (run top-11).
file mkdir $out/views
set source [open $sdc_func]
set views_sdc $out/views/${design}_views.sdc
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
        puts $target $line
    }
}
close $source
close $target

# Time with the test inputs free, so that the view keeps their arcs
set ::clock_tree_built 1
read_sdc $views_sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# Write the timing model, and the abstract once
write_timing_model -library_name ${design}_$process -cell_name $design $out/views/${design}_$process.lib
if {$process eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}

# Derate the partition view's setup and hold arcs, and bind the top to the input slews that they assume
# The top's own views keep the model's arcs: its inputs belong to two clocks, which view_margins does not separate.
if {[file exists flow/$level/views.tcl]} {
    source flow/$level/views.tcl
    source flow/view_margins.tcl
    set margins $out/views/${design}_${process}_margins.tsv
    view_margins lclk $view_input_slews $margins
    set shifts {}
    if {$process in $view_earliest_outputs} {
        set shifts $out/views/${design}_${process}_shifts.tsv
        view_output_shifts $shifts
    }
    puts [exec python3 flow/view_margins.py $out/views/${design}_$process.lib $margins lclk {*}$shifts]
}
