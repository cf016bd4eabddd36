# Split wide clock nets of a built tree among clones of their driver
#
# On the strip, which is 16 um tall and 1000 um long, the tree builder's sink clusters ignore their diameter: leaf
# nets of 20 registers spanned up to 237 um, and their clock pins saw up to 131 ps of slew at TT where 60 is the
# limit. A clone of the driver stands at the same depth of the tree, fed from the driver's own input net, so the
# split shortens the wire without adding a stage.

# Tell the location of an instance terminal in um
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Split every clock net driven by a buffer whose loads span more than max_span um, in x plus y
# Nets whose names match a pattern in skip are left alone. Returns the number of clones.
# The tree builder's nets above the leaves spanned up to 240 um as well (run top-7): a leaf buffer 67 um from its
# parent's driver, on a net of 30 leaf buffers and 110 fF, saw 89 ps of wire delay, and its configuration registers
# stood 104 ps after the strip's mean. Those nets are split too, after the leaves, once their loads reach
# min_buffer_loads, so that the two-way branches of the tree's upper levels stay as built. Splitting every level
# from the bottom up instead moved the reference register of the port budgets 32 ps later (top-9 tree, -27 ps on the
# PHY inputs at global route).
proc split_wide_clock_nets {max_span skip {min_buffer_loads 4}} {
    set block [ord::get_db_block]
    set clones 0
    foreach pass {leaf upper} {
        foreach net [clock_nets $skip] {
            incr clones [split_clock_net $block $net $max_span $pass $min_buffer_loads]
        }
    }
    return $clones
}

# Split the nets above the leaves that have come to min_buffer_loads loads or more since the split
proc split_heavy_clock_nets {max_span skip min_buffer_loads} {
    set block [ord::get_db_block]
    set clones 0
    foreach net [clock_nets $skip] {
        incr clones [split_clock_net $block $net $max_span upper $min_buffer_loads]
    }
    return $clones
}

# Tell the clock nets of the block, less those that match a pattern in skip
proc clock_nets {skip} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern [$net getName]]} {
                set skipped 1
            }
        }
        if {!$skipped} {
            lappend nets $net
        }
    }
    return $nets
}

# Split one net among clones of its driver, in groups of consecutive loads in x that each span at most max_span
# A leaf net's loads are clock pins of registers and gates. Nets with a buffer among their loads are split only in the
# upper pass.
proc split_clock_net {block net max_span pass min_buffer_loads} {
    set name [$net getName]
    set driver ""
    set loads {}
    set buffer_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads [concat [iterm_xy $iterm] [list $iterm]]
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                incr buffer_loads
            }
        }
    }
    if {$driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]] > 0} {
        return 0
    }
    if {$pass eq "leaf" && $buffer_loads > 0} {
        return 0
    }
    if {$pass eq "upper" && ($buffer_loads == 0 || [llength $loads] < $min_buffer_loads)} {
        return 0
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
        return 0
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # Move a leaf driver that stands far from its loads, even when they need no split
    # wire4006 stood 99 um east of its four registers and gave them 64.7 ps of slew at TT after routing, where 60 is
    # the limit (run clean-10).
    lassign [iterm_xy $driver] driver_x driver_y
    set reach [tcl::mathfunc::max {*}[lmap load $loads {
        expr {abs([lindex $load 0] - $driver_x) + abs([lindex $load 1] - $driver_y)}
    }]]
    if {$span <= $max_span && ($pass ne "leaf" || $reach <= $max_span)} {
        return 0
    }

    # Group the loads from west to east, a new group wherever the next load would take the span over max_span
    set groups {}
    set members {}
    foreach load [lsort -real -index 0 $loads] {
        set trial [concat $members [list $load]]
        set trial_xs [lmap m $trial {lindex $m 0}]
        set trial_ys [lmap m $trial {lindex $m 1}]
        set trial_span [expr {[tcl::mathfunc::max {*}$trial_xs] - [tcl::mathfunc::min {*}$trial_xs]
            + [tcl::mathfunc::max {*}$trial_ys] - [tcl::mathfunc::min {*}$trial_ys]}]
        if {[llength $members] > 0 && $trial_span > $max_span} {
            lappend groups $members
            set members [list $load]
        } else {
            set members $trial
        }
    }
    lappend groups $members

    # Keep the driver with the group nearest to it, so that its input wire grows least
    set centers {}
    set kept 0
    set nearest 1e9
    foreach members $groups {
        set cx [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / [llength $members]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
        set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set kept [llength $centers]
        }
        lappend centers [list $cx $cy]
    }

    # Place the driver at its group, and a clone fed from its input net at each other group
    set input [[$inst findITerm A] getNet]
    set clones 0
    set group_index 0
    foreach members $groups center $centers {
        lassign $center cx cy
        if {$group_index == $kept} {
            set target $inst
        } else {
            set target [odb::dbInst_create $block $master [$inst getName]_split_$group_index]
            [$target findITerm A] connect $input
            set out_net [odb::dbNet_create $block ${name}_split_$group_index]
            $out_net setSigType CLOCK
            [$target findITerm Y] connect $out_net
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $out_net
            }
            incr clones
        }
        $target setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
        $target setPlacementStatus PLACED
        incr group_index
    }
    return $clones
}

# Repeat every clock net whose driver stands more than max_reach um from a load, in x plus y
# A split hangs clones on the driver's input net, which can then run far: wire4004 and its two clones stood 106 to
# 306 um from their driver, and the wire, routed on M4, gave 381 ps of slew at SS where 320 is the limit (run
# clean-10). A repeater halfway to the far loads' centre takes them over, and its own net is checked again.
# Returns the number of repeaters.
proc repeat_long_clock_nets {max_reach skip} {
    set block [ord::get_db_block]
    set repeaters 0
    set pending [clock_nets $skip]
    for {set round 0} {$round < 6 && [llength $pending] > 0} {incr round} {
        set next {}
        foreach net $pending {
            set repeater [repeat_clock_net $block $net $max_reach $round]
            if {$repeater ne ""} {
                incr repeaters
                lappend next $net [[$repeater findITerm Y] getNet]
            }
        }
        set pending $next
    }
    return $repeaters
}

# Give the loads of one net that lie beyond max_reach a repeater, and return it, or "" where none is needed
proc repeat_clock_net {block net max_reach round} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
        return ""
    }
    lassign [iterm_xy $driver] driver_x driver_y
    set far {}
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $max_reach} {
            lappend far [list $x $y $iterm]
        }
    }
    if {[llength $far] == 0} {
        return ""
    }

    # Take the driver's own buffer where it is one, else the tree's
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
        set master [[ord::get_db] findMaster [lindex $::cts_buffers 0]]
    }
    set fx [expr {[tcl::mathop::+ {*}[lmap m $far {lindex $m 0}]] / [llength $far]}]
    set fy [expr {[tcl::mathop::+ {*}[lmap m $far {lindex $m 1}]] / [llength $far]}]
    set name [$net getName]_repeat_$round
    set repeater [odb::dbInst_create $block $master $name]
    [$repeater findITerm A] connect $net
    set out_net [odb::dbNet_create $block ${name}_net]
    $out_net setSigType CLOCK
    [$repeater findITerm Y] connect $out_net
    foreach member $far {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $out_net
    }
    $repeater setLocation [ord::microns_to_dbu [expr {($driver_x + $fx) / 2}]] \
        [ord::microns_to_dbu [expr {($driver_y + $fy) / 2}]]
    $repeater setPlacementStatus PLACED
    return $repeater
}

# Print the worst slews at the clock tree's buffer inputs and at its other clock pins, at the slow corner
proc report_clock_slews {count} {
    set buffers {}
    set sinks {}
    foreach net [clock_nets {}] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin eq ""} {
                continue
            }
            set row [list [get_property $pin slew_max] [$iterm getName]]
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend buffers $row
            } else {
                lappend sinks $row
            }
        }
    }
    foreach kind {buffers sinks} {
        foreach row [lrange [lsort -real -decreasing -index 0 [set $kind]] 0 [expr {$count - 1}]] {
            puts [format "cts: clock slew %.1f ps at %s (%s)" {*}$row $kind]
        }
    }
}
