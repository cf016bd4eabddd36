# Partition views for the top

source flow/load.tcl
source flow/$level/views.tcl
read_db $out/place.odb
read_timing_views

# Read the constraints without port drivers or port loads
# write_timing_model would count a driver's delay into every arc, and the top adds its own. It sets port loads aside,
# but each output's arc still carried the SDC's 5 fF, to which the top adds its own wire: the fast view of run
# signoff-10 gave ret_rrp[5] 6.2 ps more delay than flat timing found, and hid a hold miss at the top (run top-11).
set source [open $sdc_func]
set views_sdc $out/${design}_views.sdc
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
        puts $target $line
    }
}
close $source
close $target

# Time with the test inputs free, so that the view keeps their arcs
read_sdc $views_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
source $rc_script
estimate_parasitics -placement

# Write the abstract and the slow corner's timing model
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# Derate the view's setup and hold arcs, and bind the top to the input slews that they assume
source flow/view_margins.tcl
set margins $out/${design}_${corner}_margins.tsv
view_margins lclk $view_input_slews $margins
puts [exec python3 flow/view_margins.py $out/${design}_$corner.lib $margins lclk]
