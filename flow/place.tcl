# Placement repair and legalization

source flow/load.tcl
source flow/mirror.tcl
read_db $out/stitched.odb
read_timing_views
read_flow_constraints
estimate_parasitics -placement

# Keep the wires from ports straight to partition pins, because a buffer for them could only stand in the strip
# Supply nets stay free, or global_connect would skip them.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set_dont_touch [get_nets [$net getName]]
            break
        }
    }
}

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design

# Repair setup before legalization where the level asks for it
if {$repair_setup} {
    repair_timing -setup -skip_last_gasp
}

# Legalize
detailed_placement
mirror_cells
check_placement -verbose
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
source flow/report.tcl
report_stage place

write_db $out/place.odb
write_def $out/place.def

# List the LEFs for the picture
set views [open $out/lefs.txt w]
puts $views [join [concat [list $tech_lef] $std_lefs $macro_lefs] \n]
close $views
