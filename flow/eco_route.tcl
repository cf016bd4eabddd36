# Routed ECO procedures

# Tell the worst slack of one side and corner in ps, over every path group
proc worst_slack {side corner} {
    set worst 1e6
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner] {
        set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
    return [format %.1f $worst]
}

proc footprint {master} {
    return [regsub {_(L|R|SL)$} $master {}]
}

proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# Keep every cell's master and every net's pins
proc eco_snapshot {} {
    global block eco_masters eco_connections
    set eco_masters [dict create]
    foreach inst [$block getInsts] {
        dict set eco_masters [$inst getName] [[$inst getMaster] getName]
    }
    set eco_connections [net_pins]
}

# Tell the counts of added, resized and flavor-swapped cells since the snapshot, the cells that need a new place and
# the nets whose pins changed
# A flavor swap keeps every pin shape, so only cells of another footprint and nets of other pins need new wires.
proc eco_changes {} {
    global block eco_masters eco_connections
    set counts [dict create added 0 resized 0 swapped 0]
    set insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $eco_masters $name]} {
            lappend insts $name
            dict incr counts added
        } elseif {[dict get $eco_masters $name] ne $master} {
            if {[footprint [dict get $eco_masters $name]] ne [footprint $master]} {
                lappend insts $name
                dict incr counts resized
            } else {
                dict incr counts swapped
            }
        }
    }
    set nets {}
    dict for {name pins} [net_pins] {
        if {![dict exists $eco_connections $name] || [dict get $eco_connections $name] ne $pins} {
            lappend nets $name
        }
    }
    return [list $counts $insts $nets]
}

# Print each corner's worst slacks
proc report_slacks {prefix label} {
    global repair_corners
    foreach corner [dict keys $repair_corners] {
        puts "$prefix: $label $corner setup [worst_slack max $corner] ps, hold [worst_slack min $corner] ps"
    }
}

# Print a repair's changes and each corner's worst slacks after it
proc report_repair {prefix counts} {
    puts "$prefix: repair added [dict get $counts added] cells, resized [dict get $counts resized] and swapped the\
        flavor of [dict get $counts swapped]"
    report_slacks $prefix repaired
}

# Legalise the given cells alone, destroy the wires of their nets and of the given nets, and tell those nets
# A changed cell that the floorplan fixed (the top's registers beside the partition pins) may move for legalisation,
# and is fixed again where it lands.
proc eco_reroute {insts nets} {
    global block
    set held {}
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $insts && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        } elseif {[$inst getName] in $insts && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            lappend fixed $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst $fixed {
        $inst setPlacementStatus FIRM
    }
    check_placement -verbose

    foreach name $insts {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
    }
    set routed {}
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        lappend routed $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $routed
}
