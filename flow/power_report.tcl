# Power from the workload's activity

source flow/load.tcl
source flow/$level/route.tcl
set stage $::env(POWER_STAGE)
file mkdir $out/power
read_db $out/$stage.odb

# Read the slow corner's views
# The top reads the partition's routed view, which carries no power, as a macro.
if {[info exists partition_views]} {
    source flow/top_corners.tcl
    read_top_views {slow SS}
} else {
    source flow/corners.tcl
    read_corner_views {slow SS}
}

# Annotate the stage's parasitics and read the functional constraints
# After the tree the constraints are read again against it, as the clock tree stage does, and the clocks propagate.
if {$stage eq "final"} {
    read_spef $out/final.spef
    read_tree_constraints
} else {
    read_flow_constraints
    estimate_parasitics -placement
    if {$stage eq "cts"} {
        read_tree_constraints
        estimate_parasitics -placement
    }
}
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

# Read the activity of each signal bit, density in transitions per ns
set activity [dict create]
set window {}
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name density duty
    if {[string is double -strict $density]} {
        dict set activity $name [list $density $duty]
    } elseif {[string match "# window_ns *" $line]} {
        set window [lrange $line 2 3]
    }
}
close $file
set unit_per_ns [sta::time_sta_ui 1e-9]
puts "power: [dict size $activity] signal bits in $::env(POWER_ACTIVITY)"

# Set one pin's activity from a signal, inverted for an inverting output
set annotated {}
proc annotate {pin signal {invert 0}} {
    global activity unit_per_ns annotated
    if {![dict exists $activity $signal]} {
        return 0
    }
    lassign [dict get $activity $signal] density duty
    if {$invert} {
        set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -density [expr {$density / $unit_per_ns}] -duty $duty
    lappend annotated $pin $density
    return 1
}

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Annotate the input ports
set unmatched {}
set ports 0
set ports_found 0
foreach port [all_inputs -no_clocks] {
    set name [plain_name $port]
    incr ports
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density / $unit_per_ns}] -duty $duty
        incr ports_found
    } else {
        lappend unmatched "port $name"
    }
}

# Find the registers that synthesis encoded anew
# FSM extraction gives a state register bits of its own (one-hot), which a bit missing from the RTL's shows. None of
# such a register's bits are annotated, because their names no longer match the RTL's values.
set register_bits [dict create]
foreach inst [get_cells *] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain_name $inst] -> signal]} {
        dict lappend register_bits [regsub {\[[0-9]+\]$} $signal {}] $signal
    }
}
set encoded {}
dict for {base bits} $register_bits {
    foreach bit $bits {
        if {![dict exists $activity $bit]} {
            lappend encoded $base
            break
        }
    }
}

# Annotate the register outputs, the clock gates' nets and the macro pins
# A register keeps its RTL name with the cell type behind it (u_rx_buffer.credits[4]$_SDFFE_PN0P_). Its flop has only
# QN, which holds the register's inverse. A clock gate's output sets its whole net, so that the registers and
# buffers behind it see only the gated edges. A macro's pins take the RTL's, since its view has no function; at the
# top, a partition's outputs take their net's name.
set registers 0
set registers_found 0
set gates 0
set gate_loads 0
set macro_pins 0
set macro_pins_found 0
foreach inst [get_cells *] {
    set name [plain_name $inst]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> signal]} {
        incr registers
        if {[regsub {\[[0-9]+\]$} $signal {}] in $encoded} {
            lappend unmatched "register $signal (bits differ from the RTL's)"
            continue
        }
        set found 0
        foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
            set found [annotate $pin $signal [expr {[get_property $pin lib_pin_name] eq "QN"}]]
        }
        if {$found} {
            incr registers_found
        } else {
            lappend unmatched "register $signal"
        }
    } elseif {[string match ICG* [$master getName]]} {
        set output [get_pins -of_objects $inst -filter "direction==output"]
        set signal $name.[get_property $output lib_pin_name]
        if {![annotate $output $signal]} {
            lappend unmatched "clock gate $signal"
            continue
        }
        incr gates
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
            incr gate_loads [annotate $pin $signal]
        }
    } elseif {[$master isBlock]} {
        foreach pin [get_pins -of_objects $inst] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set signal $name.[get_property $pin lib_pin_name]
            if {![dict exists $activity $signal] && [get_property $pin direction] eq "output"} {
                set signal [plain_name $net]
            }
            if {[dict exists $activity $signal] || [get_property $pin direction] eq "output"} {
                incr macro_pins
                if {[annotate $pin $signal]} {
                    incr macro_pins_found
                } else {
                    lappend unmatched "macro pin [plain_name $pin]"
                }
            }
        }
    }
}

# Find the power of the design
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]

# Check which annotated pins the timer took
# A pin on an ungated clock net keeps the clock's own activity, which is checked against the file. An output that a
# macro drives from its clock alone is never reached by the timer's propagation, so its net and the logic behind it
# see no activity.
set clock_pins 0
set clock_pins_differ 0
set dropped 0
foreach {pin density} $annotated {
    lassign [get_property $pin activity] used duty origin
    if {$origin eq "clock"} {
        incr clock_pins
        if {abs($used * 1e-9 - $density) > 0.01 * $density} {
            incr clock_pins_differ
            lappend unmatched "clock pin [plain_name $pin] at the clock's [format %.4g [expr {$used * 1e-9}]]/ns"
        }
    } elseif {$origin ne "user"} {
        incr dropped
        lappend unmatched "not taken [plain_name $pin]"
    }
}

# Report the share annotated
proc share {found all} {
    return [format "%d of %d (%.1f%%)" $found $all [expr {$all ? 100.0 * $found / $all : 0.0}]]
}
set annotation [list \
    "registers          [share $registers_found $registers]" \
    "input ports        [share $ports_found $ports]" \
    "macro pins         [share $macro_pins_found $macro_pins]" \
    "clock gates        $gates, with $gate_loads loads of their nets" \
    "not taken          $dropped of [expr {[llength $annotated] / 2}] pins set" \
    "ungated clock pins $clock_pins at the clock's activity, $clock_pins_differ more than 1% from the file"]
foreach line $annotation {
    puts "power: $line"
}
set file [open $out/power/${stage}_unmatched.txt w]
puts $file [join $unmatched \n]
close $file
puts "power: [llength $unmatched] names listed in $out/power/${stage}_unmatched.txt"

# Find the power of each instance, in mW, with the fill left out
set skipped [concat $fill_cells [list $tap_cell]]
set units [dict create]
set classes [dict create]
set partitions {}
set instance_table [open $out/power/${stage}_instances.tsv w]
puts $instance_table "instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach inst [get_cells *] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set cell [$master getName]
    if {$cell in $skipped} {
        continue
    }
    set name [plain_name $inst]
    set power [lmap value [lrange [sta::instance_power $inst $scene] 0 3] {expr {$value * 1e3}}]
    puts $instance_table [join [concat $name $cell $power] \t]
    if {[$master isBlock] && [info exists partition_master] && $cell eq $partition_master} {
        lappend partitions $name
        continue
    }

    # Group by unit: the RTL instance at the top of the name, or the flow's name prefix
    if {[regexp {^([ug]_[A-Za-z0-9_]+)(\[[0-9]+\])?\.} $name -> base index]} {
        set unit [expr {$index eq "" ? $base : "$base\[*\]"}]
    } elseif {[regexp {\$_[A-Z0-9_]+_$} $name]} {
        set unit "top-module registers"
    } elseif {[regexp {^_[0-9]+_$} $name]} {
        set unit "unnamed logic"
    } elseif {[regexp {^(early_clkbuf|clkbuf)} $name -> prefix]} {
        set unit "$prefix*"
    } else {
        regexp {^[A-Za-z]+(?:_[A-Za-z]+)*} $name prefix
        set unit "$prefix*"
    }

    # Group by cell class, with the buffers and inverters of a clock net apart
    switch -glob $cell {
        SDF* {set class "scan flops"}
        DFF* {set class "other flops"}
        ICG* {set class "clock gates"}
        HB* {set class "hold cells"}
        BUF* - INV* {
            set output [get_pins -of_objects $inst -filter "direction==output"]
            if {[llength [get_property $output clocks]]} {
                set class "clock buffers and inverters"
            } elseif {[string match BUF* $cell]} {
                set class "other buffers"
            } else {
                set class "logic gates"
            }
        }
        default {set class [expr {[$master isBlock] ? "SRAMs" : "logic gates"}]}
    }
    foreach {table key} [list units $unit classes $class] {
        set row [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : {0 0 0 0 0}}]
        dict set $table $key [lmap sum $row value [concat 1 $power] {expr {$sum + $value}}]
    }
}
close $instance_table

# Add the fixed power of each macro, as sign-off does on top of its Liberty figure
set fixed 0.0
set fixed_lines {}
set limits signoff/$design.limits.toml
if {[file exists $limits]} {
    set file [open $limits]
    set text [read $file]
    close $file
    if {[regexp {\[power\.macro_mw\]\n([^\[]*)} $text -> section]} {
        foreach {line master milliwatts} [regexp -all -inline -line {^(\w+)\s*=\s*([0-9.]+)} $section] {
            set count [llength [get_cells -quiet -filter "ref_name == $master" *]]
            set fixed [expr {$fixed + $count * $milliwatts}]
            lappend fixed_lines [format "  fixed %-21s %2d x %.1f mW %22.3f" $master $count $milliwatts \
                [expr {$count * $milliwatts}]]
        }
    }
}

# Write the report
proc row {label values {cells ""}} {
    lassign $values internal switching leakage total
    return [format "  %-28s %6s %9.3f %9.3f %9.3f %9.3f" $label $cells $internal $switching $leakage $total]
}
proc share_row {label values total} {
    return "[row $label [lrange $values 1 end] [lindex $values 0]] [format %5.1f%% [expr {100.0 * [lindex $values 4] / $total}]]"
}
set parasitics [dict get {place "placement estimate, ideal clocks" cts "placement estimate, propagated clocks" \
    final "extracted parasitics, propagated clocks"} $stage]
set report [open $out/power/$stage.txt w]
puts $report "Power of $design at $stage: corner SS, mode func, $parasitics"
puts $report "Activity from $::env(POWER_ACTIVITY), [lindex $window 0] to [lindex $window 1] ns"
puts $report "\nAnnotation"
foreach line $annotation {
    puts $report "  $line"
}

puts $report [format "\n%-37s %9s %9s %9s %9s" "Groups (mW)" internal switching leakage total]
foreach {group index} {clock 3 sequential 1 combinational 2 macro 4 pad 5 total 0} {
    puts $report [row $group [lmap value [lrange $groups [expr {4 * $index}] [expr {4 * $index + 3}]] {expr {$value * 1e3}}]]
}
set total [expr {[lindex $groups 3] * 1e3}]
foreach line $fixed_lines {
    puts $report $line
}
puts $report [format "  %-65s %9.3f" "total with fixed macro power" [expr {$total + $fixed}]]

puts $report [format "\n%-30s %6s %9s %9s %9s %9s %6s" "Units (mW)" cells internal switching leakage total share]
foreach {unit values} [lsort -stride 2 -index {1 4} -real -decreasing $units] {
    puts $report [share_row $unit $values $total]
}
puts $report [format "\n%-30s %6s %9s %9s %9s %9s %6s" "Classes (mW)" cells internal switching leakage total share]
foreach class {"scan flops" "other flops" "clock gates" "clock buffers and inverters" "hold cells" "other buffers" \
        "logic gates" "SRAMs"} {
    if {[dict exists $classes $class]} {
        puts $report [share_row $class [dict get $classes $class] $total]
    }
}

# List the partitions, whose power comes from the partition's own report
if {[llength $partitions]} {
    set partition_report build/$partition_master/power/$stage.txt
    set each ""
    if {[file exists $partition_report]} {
        regexp -line {total with fixed macro power\s+([0-9.]+)} [exec cat $partition_report] -> each
    }
    puts $report "\nPartitions ($partition_master, not in the figures above)"
    foreach name [lsort $partitions] {
        puts $report [format "  %-28s %s" $name [expr {$each eq "" ? "no report at $stage" : "$each mW"}]]
    }
    if {$each ne ""} {
        puts $report [format "  %-65s %9.3f" "block: this level and [llength $partitions] partitions of $partition_report" \
            [expr {$total + $fixed + [llength $partitions] * $each}]]
    }
}
close $report
puts [exec cat $out/power/$stage.txt]
