# Global placement

source flow/load.tcl
read_db $out/floorplan.odb
read_timing_views
read_flow_constraints

# Spread the cells with the critical nets weighted
set place_args [list -timing_driven -density $place_density]
if {$place_routability} {
    lappend place_args -routability_driven
}
global_placement {*}$place_args

write_db $out/global.odb
