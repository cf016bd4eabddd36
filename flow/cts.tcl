# Clock tree and repair

source flow/load.tcl
source flow/mirror.tcl
source flow/corners.tcl
source flow/$level/route.tcl
read_db $out/place.odb
read_corner_views $repair_corners
read_flow_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

# Free the clock port's net
# Placement holds it unbuffered, because it reaches the SRAMs.
set clock_net [[$block findBTerm $clock_port] getNet]
unset_dont_touch [get_nets [$clock_net getName]]

# Take the SRAMs and the early registers off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers. The registers
# behind the early ports get a branch of their own ahead of the mean, which the hold budget of those ports needs.
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clocks $iterm
    }
}
set early_clocks {}
foreach cell [get_fanout -from [get_ports $capture_ports] -flat -endpoints_only -only_cells] {
    set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] eq $clock_net} {
        lappend early_clocks $iterm
    }
}
foreach iterm [concat $macro_clocks $early_clocks] {
    $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins and [llength $early_clocks] early registers held off the tree"

# Build the tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
    -dont_use_dummy_load

# Route the clock port's own net at single spacing
# The tree gives its root nets double spacing, and the clock pin stands one M5 track from its neighbour in the frozen
# pin table, so the router cannot leave the pin with that rule.
[[$block findBTerm $clock_port] getNet] setNonDefaultRule NULL
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Tell the clock arrival at a pin in ps, at the slow corner
proc slow_arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [expr {[dict get $found [get_name [get_clocks]] slow] * 1e12}]
}

proc pin_name {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Tell whether a net of the tree reaches the port through buffers only, with no clock gate between
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# List the ungated nets of the tree that feed no clock gate, with their driver's place and arrival
# Loads added to a gate's net would move every register behind it. The leaf stage is measured on the way.
sta::worst_slack_cmd max
set tree_nets {}
set leaf_delays {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {![ungated $net]} {
        continue
    }
    set registers {}
    set gates 0
    foreach load [$net getITerms] {
        if {[is_register_clock $load]} {
            lappend registers $load
        }
        incr gates [string match ICG* [[[$load getInst] getMaster] getName]]
    }
    if {[llength $registers]} {
        set input [slow_arrival [pin_name [$inst findITerm A]]]
        set sum 0.0
        foreach load $registers {
            set sum [expr {$sum + [slow_arrival [pin_name $load]]}]
        }
        lappend leaf_delays [expr {$sum / [llength $registers] - $input}]
    }
    if {$gates} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend tree_nets [list $net $x $y [slow_arrival [pin_name $output]] [llength $registers]]
}
set stage_delay [lindex [lsort -real $leaf_delays] [expr {[llength $leaf_delays] / 2}]]
set mean [mean_clock_arrival [get_name [get_clocks]] slow]
puts [format "cts: %d tree nets to hang on, mean arrival %.1f ps at SS, leaf stage %.1f ps" [llength $tree_nets] $mean \
    $stage_delay]

# Hang each SRAM on the leaf net whose buffer stands nearest its clock pin
foreach iterm $macro_clocks {
    set pin [$iterm getBBox]
    set best ""
    foreach tree_net $tree_nets {
        lassign $tree_net net x y arrival registers
        set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        if {$registers && ($best eq "" || $distance < $best_distance)} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts "cts: [pin_name $iterm] on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its buffer"
}

# Build the early branch: a buffer for each lane's capture flops, and a trunk buffer for each group of lanes
proc west_first {a b} {
    return [expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}]
}

proc drive_groups {sinks size prefix buffer_name} {
    global block
    set master [[ord::get_db] findMaster $buffer_name]
    set sinks [lsort -command west_first $sinks]
    set inputs {}
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
        set members [lrange $sinks $first [expr {$first + $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set number [llength $inputs]
        set buffer [odb::dbInst_create $block $master ${prefix}_$number]
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${prefix}_net_$number]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm $members {
            $iterm connect $net
        }
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}
set lane_inputs [drive_groups $early_clocks $early_group early_clkbuf_lane $early_buffer]
set trunk_inputs [drive_groups $lane_inputs $early_trunk_group early_clkbuf_trunk $early_trunk_buffer]
detailed_placement

# Hang each trunk on a tree net that arrives nearest its target, within early_reach and early_trunks_per_net
# The branch's delay from the driver of that net is taken as two leaf stages at first, then as measured, until the
# trunks stay put.
set reach [ord::microns_to_dbu $early_reach]
set branch_delay [dict create]
foreach iterm $trunk_inputs {
    dict set branch_delay $iterm [expr {2 * $stage_delay}]
}
for {set round 0} {$round < 6} {incr round} {
    set moved 0
    foreach iterm $trunk_inputs {
        lassign [[$iterm getInst] getLocation] center_x center_y
        set target [expr {$mean - $early_clock_ps - [dict get $branch_delay $iterm]}]
        set taken {}
        foreach other $trunk_inputs {
            if {$other ne $iterm} {
                lappend taken [$other getNet]
            }
        }
        set best ""
        foreach tree_net $tree_nets {
            lassign $tree_net net x y arrival registers
            if {[llength [lsearch -all $taken $net]] >= $early_trunks_per_net} {
                continue
            }
            set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
            set cost [expr {abs($arrival - $target) + ($distance > $reach ? 1000.0 : 0.0)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        set current [$iterm getNet]
        if {$current ne $best && $current ne "NULL"} {
            foreach tree_net $tree_nets {
                if {[lindex $tree_net 0] eq $current} {
                    set current_cost [expr {abs([lindex $tree_net 3] - $target)}]
                }
            }
            if {$current_cost - $best_cost < $early_step_ps} {
                continue
            }
        }
        if {$current ne $best} {
            $iterm connect $best
            incr moved
        }
    }
    if {!$moved} {
        break
    }

    # Measure each trunk's delay to its flops
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach iterm $trunk_inputs {
        set sum 0.0
        set count 0
        foreach lane [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
            if {![$lane isInputSignal]} {
                continue
            }
            foreach flop [[[[$lane getInst] findITerm Y] getNet] getITerms] {
                if {[$flop isInputSignal]} {
                    set sum [expr {$sum + [slow_arrival [pin_name $flop]]}]
                    incr count
                }
            }
        }
        set source ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set source $driver
            }
        }
        dict set branch_delay $iterm [expr {$sum / $count - [slow_arrival [pin_name $source]]}]
    }
    puts "cts: round $round moved $moved trunks"
}
foreach iterm $trunk_inputs {
    puts [format "cts: %s on %s, %.1f ps to its flops" [[$iterm getInst] getName] [[$iterm getNet] getName] \
        [dict get $branch_delay $iterm]]
}

# Read the constraints again against the built tree
estimate_parasitics -placement
read_tree_constraints
estimate_parasitics -placement

# Report the early registers' offset from the mean
foreach corner [dict keys $repair_corners] {
    set mean [mean_clock_arrival [get_name [get_clocks]] $corner]
    set offsets {}
    foreach iterm $early_clocks {
        set found [::clock_arrival::at_vertex [lindex [[get_pins [pin_name $iterm]] vertices] 0] rise 1]
        lappend offsets [expr {[dict get $found [get_name [get_clocks]] $corner] * 1e12 - $mean}]
    }
    set offsets [lsort -real $offsets]
    puts [format "cts: early registers at %s from %.1f to %.1f ps of the mean %.1f ps" $corner \
        [lindex $offsets 0] [lindex $offsets end] $mean]
}

# Repair both corners
repair_both_corners
detailed_placement
mirror_cells
check_placement -verbose
global_connect

# Report timing at both corners
estimate_parasitics -placement
source flow/report.tcl
report_stage cts

write_db $out/cts.odb
