# Clock tree and repair of the top

source flow/load.tcl
source flow/mirror.tcl
source flow/top_corners.tcl
source flow/$level/route.tcl
read_db $out/place.odb

# Free the supply nets for global_connect
# Placement marks every net from a port to a partition dont_touch, the supplies too, and global_connect would skip them.
foreach supply {VDD VSS} {
    [[ord::get_db_block] findNet $supply] setDoNotTouch 0
}
read_top_views $repair_corners
read_flow_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

# Buffer the partitions' scan ports in the strip
puts "cts: [buffer_partition_ports $buffered_partition_ports [lindex $port_buffer 0]] partition ports buffered"

# Free the clock port's net
set clock_net [[$block findBTerm $clock_port] getNet]
unset_dont_touch [get_nets [$clock_net getName]]

# Take the partitions' clock pins off the net
# The strip's tree is built first, and the partitions hang on a trunk of their own.
set partitions [find_partitions]
foreach inst $partitions {
    [$inst findITerm $clock_port] disconnect
}
puts "cts: [llength $partitions] partition clock pins held off the tree"

# Build the strip's tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
    -dont_use_dummy_load
detailed_placement

# Split the wide nets of the strip's tree
source flow/clock_split.tcl
estimate_parasitics -placement
puts "cts: [split_wide_clock_nets $cts_leaf_span {clk_trunk* clk_strip*}] clock buffer clones"
detailed_placement
set_propagated_clock [all_clocks]

# Bring the port registers that stand late on the tree forward
# The east end, with the token return and the reset synchronizer, sat on the latest branches: 35 of the 41 port
# registers stood more than 47 ps after the mean (run top-2). Their leaf buffers move up to the net above their
# parent buffer, which takes one stage out of their path.
estimate_parasitics -placement
sta::worst_slack_cmd max
set mean [mean_clock_arrival lclk slow]
set data_inputs [get_ports -quiet * -filter "direction == input"]
set data_inputs [lmap port $data_inputs {
    expr {[get_full_name $port] in {lclk rclk scan_en test_mode} ? [continue] : $port}
}]
set port_pins {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [get_full_name [$path_end pin]]
}
foreach path_end [find_timing_paths -to [get_ports -quiet * -filter "direction == output"] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [get_full_name [get_property $path_end startpoint]]
}
set port_registers {}
foreach name $port_pins {
    if {[catch {get_cells -of_objects [get_pins $name]} cell] || $cell eq ""} {
        continue
    }
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
        lappend port_registers [get_full_name $cell]
    }
}
set moved {}
foreach register [lsort -unique $port_registers] {
    set clock_pin [get_pins $register/CLK]
    set found [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
    if {![dict exists $found lclk slow]} {
        continue
    }
    set late [expr {[dict get $found lclk slow] * 1e12 - $mean}]
    if {$late < $port_register_advance_ps} {
        continue
    }
    set leaf [[[sta::sta_to_db_inst [get_cells $register]] findITerm CLK] getNet]
    set leaf_driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
        }
    }
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]
        || [$leaf_driver getName] in $moved} {
        continue
    }
    set parent_net [[$leaf_driver findITerm A] getNet]
    set parent ""
    foreach iterm [$parent_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [$iterm getInst]
        }
    }
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
        continue
    }
    [$leaf_driver findITerm A] disconnect
    [$leaf_driver findITerm A] connect [[$parent findITerm A] getNet]
    lappend moved [$leaf_driver getName]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "cts: %d port registers, %d leaf buffers moved up a stage" [llength [lsort -unique $port_registers]] \
    [llength $moved]]

# Split the nets that the moved leaf buffers made heavy
# Seven leaf buffers of the token return moved up onto one net, which came to 12 loads over 206 um and drew 365 ps of
# slew at SS after routing (top-8).
puts "cts: [split_heavy_clock_nets $cts_leaf_span {clk_trunk* clk_strip*} 8] clock buffer clones on heavy nets"
detailed_placement

# Repeat the nets that the splits left long
puts "cts: [repeat_long_clock_nets $cts_wire_reach {clk_trunk* clk_strip*}] clock repeaters"
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
report_clock_slews 3

# Build the partition trunk: a binary tree over the partitions' clock pins with repeaters at most trunk_step apart
# Every branch of one level has the same length and the same repeaters, so the pins stay in step.
set trunk_y 1e9
foreach row [$block getRows] {
    set trunk_y [expr {min($trunk_y, [ord::dbu_to_microns [lindex [$row getOrigin] 1]])}]
}
set pins {}
foreach inst $partitions {
    set box [[$inst findITerm $clock_port] getBBox]
    lappend pins [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $inst]
}
set trunk_count 0

proc trunk_edge {net from to name} {
    global trunk_step trunk_buffer trunk_y trunk_count
    set stages [expr {max(1, int(ceil(abs($to - $from) / $trunk_step - 0.05)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$from + ($to - $from) * $stage / $stages}]
        set net [add_buffer ${name}_$stage $trunk_buffer $x $trunk_y $net]
        incr trunk_count
    }
    return $net
}

proc trunk_node {net x leaves name} {
    global clock_port
    if {[llength $leaves] == 1} {
        [[lindex $leaves 0 1] findITerm $clock_port] connect $net
        return
    }
    set half [expr {[llength $leaves] / 2}]
    foreach side {0 1} part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
        set center [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
        trunk_node [trunk_edge $net $x $center ${name}_$side] $center $part ${name}_$side
    }
}

set port_box [[$block findBTerm $clock_port] getBBox]
set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_net [add_buffer clk_trunk $trunk_buffer $root_x $trunk_y $clock_net]
set trunk_root [[$block findInst clk_trunk] findITerm A]
trunk_node $root_net $root_x $pins clk_trunk
puts "cts: partition trunk of [expr {$trunk_count + 1}] buffers"
estimate_parasitics -placement

# Delay the earlier of the strip's tree and the trunk at its root
# The strip's loads are those of the port's net other than the trunk.
proc delay_earlier {offset count name} {
    global block clock_port trunk_root
    set clock_net [[$block findBTerm $clock_port] getNet]
    if {$offset > 0} {
        set loads {}
        foreach iterm [$clock_net getITerms] {
            if {$iterm ne $trunk_root} {
                lappend loads $iterm
            }
        }
        delay_loads $loads $count clk_strip_delay_$name
        set ::last_delay clk_strip_delay_${name}_[expr {$count - 1}]
    } else {
        delay_loads [list $trunk_root] $count clk_trunk_delay_$name
        # The trunk now hangs on the first new buffer, which the strip's next delay must pass over
        set trunk_root [[$block findInst clk_trunk_delay_${name}_0] findITerm A]
        set ::last_delay clk_trunk_delay_${name}_[expr {$count - 1}]
    }
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set side [expr {$offset > 0 ? "strip" : "trunk"}]
    set offset [balance_offset]
    puts [format "cts: %d delay buffers at the root of the %s, %.1f ps left" $count $side $offset]
    return $offset
}

# Bring the partitions' pins into step
# A delay buffer goes ahead of the last repeater of each pin that arrives more than the tolerance before the latest.
sta::worst_slack_cmd max
for {set round 0} {$round < 4} {incr round} {
    set times [partition_arrivals slow]
    set latest [tcl::mathfunc::max {*}$times]
    set trimmed 0
    foreach inst $partitions time $times {
        if {$latest - $time > $balance_tolerance_ps} {
            set leaf [[$inst findITerm $clock_port] getNet]
            foreach iterm [$leaf getITerms] {
                if {[$iterm isOutputSignal]} {
                    delay_loads [list [[$iterm getInst] findITerm A]] 1 clk_trim_${round}_[$inst getName]
                }
            }
            incr trimmed
        }
    }
    puts [format "cts: partition pins from %.1f to %.1f ps at SS, %d trimmed" [tcl::mathfunc::min {*}$times] $latest \
        $trimmed]
    if {!$trimmed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Balance the trunk against the strip's tree
# Single buffers measure the stage delay, a chain then takes up most of the offset, and single buffers the rest.
sta::worst_slack_cmd max
set offset [balance_offset]
puts [format "cts: partitions' capture %.1f ps from the strip's mean before balancing" $offset]
set delays 0
if {abs($offset) > $balance_tolerance_ps} {
    # The first buffer also takes the root's load off the port's driver, so the stage is measured on the second.
    set offset [delay_earlier $offset 1 0]
    set before $offset
    set offset [delay_earlier $offset 1 1]
    set stage_ps [expr {abs($before) - abs($offset)}]
    if {$stage_ps < 5.0} {
        set stage_ps 20.0
    }
    set delays 2
    set count [expr {int(abs($offset) / $stage_ps)}]
    if {$count > 0 && abs($offset) > $balance_tolerance_ps} {
        set offset [delay_earlier $offset $count 2]
        incr delays $count
    }
    puts [format "cts: %.1f ps a delay stage, %d stages, %.1f ps left" $stage_ps $delays $offset]
    # Single buffers until the offset is within the tolerance or changes sign: a stage can exceed twice the
    # tolerance, and a buffer back on the other side would undo the last one (run top-4's first tree stacked 19).
    set round 3
    while {abs($offset) > $balance_tolerance_ps && $round < 20} {
        set before $offset
        set offset [delay_earlier $offset 1 $round]
        incr delays
        incr round
        if {$before * $offset < 0} {
            break
        }
    }
}

# Size the last delay buffer for what is left
# A delay stage of 24.5 ps overshot the 10 ps tolerance to -13.9 ps, which took 13 ps of setup from the PHY inputs
# (top-8 tree). Each size and flavor of the last buffer is timed, and the one nearest the target stays.
if {$delays > 0 && abs($offset) > $balance_tolerance_ps} {
    set cell [get_cells $last_delay]
    set best [list [expr {abs($offset)}] [get_property $cell ref_name]]
    foreach size $delay_sizes {
        foreach flavor {L R SL} {
            replace_cell $cell [lindex [get_lib_cells */${size}_ASAP7_75t_$flavor] 0]
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set trial [balance_offset]
            if {abs($trial) < [lindex $best 0]} {
                set best [list [expr {abs($trial)}] ${size}_ASAP7_75t_$flavor]
            }
        }
    }
    replace_cell $cell [lindex [get_lib_cells */[lindex $best 1]] 0]
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set offset [balance_offset]
    puts [format "cts: %s sized to %s, %.1f ps left" $last_delay [lindex $best 1] $offset]
}
puts [format "cts: %d delay buffers, partitions' capture %.1f ps from the strip's mean" $delays $offset]

# Read the constraints again against the built tree
read_tree_constraints
estimate_parasitics -placement

report_balance $out/cts_balance.txt

# Repair both corners
repair_both_corners
detailed_placement
mirror_cells
check_placement -verbose
global_connect

# Report timing at both corners
estimate_parasitics -placement
report_balance $out/cts_balance.txt
source flow/report.tcl
report_stage cts
report_clock_skew -setup -digits 1 >> $out/cts_timing.txt
report_clock_skew -hold -digits 1 >> $out/cts_timing.txt
report_clock_slews 5

write_db $out/cts.odb
