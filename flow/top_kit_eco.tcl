# Timing ECO of the top under the kit update

source flow/top_eco.tcl

# Launch earlier one tree level up where a partition input still lacks setup
# In run clean-16 the kit update left u_link0/cfg_train_timeout[0] 1.1 ps short with its launch register's leaf
# clock buffer already SLVT, every data cell on the path SLVT and the partition's trunk buffers already RVT. The
# buffer that drives the leaf buffer goes one flavor faster, which moves every register below it earlier. It stays
# only if the endpoint gains and each of those registers keeps eco_setup_margin of setup into it and eco_hold_margin
# of hold out of it, at every corner loaded.
proc clock_subtree_registers {buffer} {
    set registers {}
    set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $load is_clock]} {
            lappend registers $cell
        } elseif {[string match BUF* [get_property $cell ref_name]]} {
            lappend registers {*}[clock_subtree_registers [get_full_name $cell]]
        }
    }
    return $registers
}

proc subtree_launch_worst {buffer} {
    global eco_setup_margin eco_hold_margin
    set worst 1e6
    foreach register [clock_subtree_registers $buffer] {
        foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin is_clock]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set slack [get_property $pin slack_max]
                set margin $eco_setup_margin
            } else {
                set slack [get_property $pin slack_min]
                set margin $eco_hold_margin
            }
            if {$slack ne ""} {
                set worst [expr {min($worst, $slack - $margin)}]
            }
        }
    }
    return $worst
}

set launches {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -to $partition_inputs -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    set register [launch_register $path_end]
    if {$register ne ""} {
        lappend launches [get_full_name [$path_end pin]] [get_full_name $register]
    }
}
set upper_swapped {}
foreach {endpoint register} $launches {
    set leaf [leaf_clock_buffer [get_cells $register]]
    if {$leaf eq "" || [get_property [get_pins $endpoint] slack_max] >= $eco_setup_margin} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects \
        [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set buffer [get_full_name [get_cells -of_objects $driver]]
    set flavor [cell_flavor [get_property [get_cells $buffer] ref_name]]
    if {$buffer in $upper_swapped || ![string match BUF* [get_property [get_cells $buffer] ref_name]]
            || $flavor ni {R L}} {
        continue
    }
    set before [get_property [get_pins $endpoint] slack_max]
    set master [flavor_swap [get_cells $buffer] [dict get $faster $flavor]]
    set after [get_property [get_pins $endpoint] slack_max]
    set registers [llength [clock_subtree_registers $buffer]]
    if {$after <= $before || [subtree_launch_worst $buffer] < 0} {
        replace_cell [get_cells $buffer] [lindex [get_lib_cells */$master] 0]
        puts [format "eco: %s upper launch clock %s left at %s (%d registers)" $endpoint $buffer $master $registers]
        continue
    }
    lappend upper_swapped $buffer
    puts [format "eco: %s upper launch clock %s now %s (%d registers), setup %.1f ps from %.1f ps" $endpoint \
        $buffer [get_property [get_cells $buffer] ref_name] $registers $after $before]
}
puts "eco: [llength $upper_swapped] upper launch clock buffers one flavor faster"

# Launch earlier or capture later where setup still misses at a strip register
# In run top-12 the kit update left u_token_return.spare[7] 4.7 ps short after every data cell on its path had the
# fastest flavor and the driver on its long wire the largest size. The launch register's leaf clock buffer goes one
# flavor faster, then the capture register's one flavor slower. Each swap stays only if the endpoint gains, and the
# registers on that buffer keep eco_setup_margin of setup and eco_hold_margin of hold where the swap takes from them,
# at every corner loaded: an earlier clock takes setup from the paths that they capture and hold from those that they
# launch, a later clock the reverse.
proc clock_sinks_worst {buffer earlier} {
    global eco_setup_margin eco_hold_margin
    set worst 1e6
    set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
    foreach clock_pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
            if {[get_property $pin is_clock]} {
                continue
            }
            set input [expr {[get_property $pin direction] eq "input"}]
            if {$input == $earlier} {
                set slack [get_property $pin slack_max]
                set margin $eco_setup_margin
            } else {
                set slack [get_property $pin slack_min]
                set margin $eco_hold_margin
            }
            if {$slack ne ""} {
                set worst [expr {min($worst, $slack - $margin)}]
            }
        }
    }
    return $worst
}

proc try_clock_swap {endpoint buffer flavors earlier} {
    set flavor [cell_flavor [get_property [get_cells $buffer] ref_name]]
    if {![dict exists $flavors $flavor]} {
        return 0
    }
    set before [get_property [get_pins $endpoint] slack_max]
    set master [flavor_swap [get_cells $buffer] [dict get $flavors $flavor]]
    set after [get_property [get_pins $endpoint] slack_max]
    if {$after <= $before || [clock_sinks_worst $buffer $earlier] < 0} {
        replace_cell [get_cells $buffer] [lindex [get_lib_cells */$master] 0]
        puts [format "eco: %s clock %s left at %s" $endpoint $buffer $master]
        return 0
    }
    puts [format "eco: %s clock %s now %s, setup %.1f ps from %.1f ps" $endpoint $buffer \
        [get_property [get_cells $buffer] ref_name] $after $before]
    return 1
}

set ends {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $eco_setup_margin] {
    set endpoint [get_full_name [$path_end pin]]
    set capture [get_cells -quiet -of_objects [get_pins $endpoint]]
    if {$capture eq "" || ![regexp {^(DFF|SDF)} [get_property $capture ref_name]]} {
        continue
    }
    set launch [launch_register $path_end]
    lappend ends $endpoint [expr {$launch eq "" ? "" : [get_full_name $launch]}] [get_full_name $capture]
}
set swapped {}
foreach {endpoint launch capture} $ends {
    foreach register [list $launch $capture] flavors [list {R L L SL} {SL L L R}] earlier {1 0} {
        if {$register eq "" || [get_property [get_pins $endpoint] slack_max] >= $eco_setup_margin} {
            continue
        }
        set buffer [leaf_clock_buffer [get_cells $register]]
        if {$buffer ne "" && $buffer ni $swapped && [try_clock_swap $endpoint $buffer $flavors $earlier]} {
            lappend swapped $buffer
        }
    }
}
puts "eco: [llength $swapped] leaf clock buffers moved for strip registers"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
write_db $out/eco.odb
