# Timing ECO on the top's routed database

source flow/load.tcl
source flow/top_corners.tcl
source flow/$level/route.tcl
source flow/$level/eco.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
read_db $out/$eco_input.odb
read_top_views $repair_corners

# Annotate the extracted parasitics at both corners
foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $out/$eco_input.spef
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

# Add a tap beside each cell that stands too far from one in its row
# The strip's bottom row has taps only at its ends and over the channels, and the registers fixed there beside the
# partition pins stood up to 70 um from one, against sign-off's 30 um (run top-6). A tap needs no signal wire.
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        lassign [$inst getLocation] x y
        lappend taps [list $x $y]
    }
}
set reach [ord::microns_to_dbu $eco_tap_reach]
set added {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [[$inst getMaster] getName] eq $tap_cell} {
        continue
    }
    lassign [$inst getLocation] x y
    set near 0
    foreach tap $taps {
        if {[lindex $tap 1] == $y && abs([lindex $tap 0] - $x) <= $reach} {
            set near 1
            break
        }
    }
    if {$near} {
        continue
    }
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] eco_tap_[llength $added]]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    lappend taps [list $x $y]
    lappend added $tap
}
puts "eco: [llength $added] taps added"

# Legalize the new taps with every other cell held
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
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
check_placement -verbose

write_db $out/eco.odb
