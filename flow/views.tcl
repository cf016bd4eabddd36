# Partition views for the top

source flow/load.tcl
read_db $out/place.odb
read_timing_views

# Time with the test inputs free, so that the view keeps their arcs
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
source $rc_script
estimate_parasitics -placement

# Write the abstract and the slow corner's timing model
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
