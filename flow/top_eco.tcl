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

# Take the driver of each pin over its slew limit one flavor faster
# The limits are held 5% tighter than the views' and the kit's, because sign-off read up to 347 ps on pins that the
# routed repair had left under 320 ps (run top-6). A faster flavor has the same footprint and a stronger output.
set_max_transition [expr {0.95 * 320}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set text [sta::redirect_string_end]
set swapped_drivers {}
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack]} {
        continue
    }
    if {[llength [get_pins -quiet $pin]] != 1} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    set flavor [cell_flavor [get_property $cell ref_name]]
    if {$flavor ni {R L} || [get_full_name $cell] in $swapped_drivers} {
        continue
    }
    set master [flavor_swap $cell [dict get $faster $flavor]]
    lappend swapped_drivers [get_full_name $cell]
    puts "eco: slew at $pin $slew ps against $limit ps, [get_full_name $cell] from $master"
}
puts "eco: [llength $swapped_drivers] drivers of pins over their slew limit one flavor faster"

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
# Where the last trunk buffer is already the slowest flavor, the buffer above it is taken, which also clocks its
# neighbour later, so both must keep their margins.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

foreach inst [find_partitions] {
    set name [$inst getName]
    if {[partition_slack $name max slow input] >= $eco_clock_setup_margin} {
        continue
    }
    set driver [net_driver [[$inst findITerm $clock_port] getNet]]
    set flavor [cell_flavor [[$driver getMaster] getName]]
    if {$flavor ni {SL L}} {
        set driver [net_driver [[$driver findITerm A] getNet]]
        if {$driver eq "" || ![string match clk_trunk* [$driver getName]]} {
            continue
        }
        set flavor [cell_flavor [[$driver getMaster] getName]]
        if {$flavor ni {SL L}} {
            continue
        }
    }
    set driver [$driver getName]
    set master [flavor_swap [get_cells $driver] [dict get {SL L L R} $flavor]]
    set guard 1e6
    foreach other [find_partitions] {
        set other_name [$other getName]
        set last [net_driver [[$other findITerm $clock_port] getNet]]
        if {[$last getName] ne $driver && [[net_driver [[$last findITerm A] getNet]] getName] ne $driver} {
            continue
        }
        set guard [expr {min($guard, [partition_slack $other_name min fast input],
                             [partition_slack $other_name max slow output])}]
    }
    if {$guard < $eco_clock_margin} {
        replace_cell [get_cells $driver] [lindex [get_lib_cells */$master] 0]
        puts "eco: $name clock left at $master"
    } else {
        puts [format "eco: %s clock through %s, input setup %.1f ps" $name [get_property [get_cells $driver] ref_name] \
            [partition_slack $name max slow input]]
    }
}

# Cut each long wire that still leaves a pin over its slew limit with a buffer halfway, and route it again
# A repeater chain of the strip left a 143 um wire between two buffers, whose far pin read 340 ps against 320 at
# sign-off with its driver already one flavor faster (run top-6). Only the new buffers move, and only the changed
# nets are routed again.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set text [sta::redirect_string_end]
set block [ord::get_db_block]
set cut_nets {}
set added {}
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack]} {
        continue
    }
    if {[llength [get_pins -quiet $pin]] != 1} {
        continue
    }
    set load [sta::sta_to_db_pin [get_pins $pin]]
    set net [$load getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [$net getName] in $cut_nets} {
        continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    lassign [$load getAvgXY] ok load_x load_y
    if {abs($driver_x - $load_x) + abs($driver_y - $load_y) < [ord::microns_to_dbu $eco_cut_length]} {
        continue
    }
    if {![llength $added]} {
        global_route -start_incremental
    }
    set name eco_slew_buffer_[llength $added]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $eco_cut_buffer] $name]
    $inst setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $inst setPlacementStatus PLACED
    set cut [odb::dbNet_create $block ${name}_net]
    $load disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $cut
    $load connect $cut
    lappend cut_nets [$net getName]
    lappend added $inst
    puts "eco: $name halfway on [$net getName], [format %.0f [ord::dbu_to_microns [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]]] um, for $pin at $slew ps"
}
if {[llength $added]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    foreach name $cut_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    file mkdir $out/reports
    detailed_route -output_drc $out/reports/eco_route_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: [llength $added] buffers on long wires, $violations violations after routing them"
    if {$violations > 0 || ![design_is_routed]} {
        error "the ECO's routing left $violations violations or unrouted nets"
    }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
check_placement -verbose

write_db $out/eco.odb
