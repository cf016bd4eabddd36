# Cell mirroring

# Flip placed cells about their vertical axis where the flip makes none of their nets longer in sum.
# optimize_mirroring visits nets of equal length in the order of a table keyed by object address, so one database
# gave a different layout in each process (run repeat-1). This pass visits nets longest first and, among nets of
# equal length, in the database's own order, so the same database always gives the same flips.
proc mirror_cells {{max_pins 100}} {
    set block [ord::get_db_block]

    # List the signal nets by length
    set nets {}
    set signal_nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] > $max_pins} {
            continue
        }
        lappend nets [list [net_length $net] $net]
        dict set signal_nets [$net getId] 1
    }
    set nets [lsort -integer -decreasing -index 0 $nets]

    # Take the movable cells with a pin on the edge of a net's box, in that order
    set candidates {}
    set seen [dict create]
    foreach entry $nets {
        set net [lindex $entry 1]
        set box [$net getTermBBox]
        set edges_x [list [$box xMin] [$box xMax]]
        set edges_y [list [$box yMin] [$box yMax]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getId]]} {
                continue
            }
            if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                continue
            }
            if {$x in $edges_x || $y in $edges_y} {
                dict set seen [$inst getId] 1
                lappend candidates $inst
            }
        }
    }

    # Keep a flip unless it lengthens the cell's nets
    set flips {R0 MY MY R0 MX R180 R180 MX}
    set mirrored 0
    foreach inst $candidates {
        set inst_nets [cell_nets $inst $signal_nets]
        set before 0
        foreach net $inst_nets {
            incr before [net_length $net]
        }
        set orient [$inst getOrient]
        $inst setLocationOrient [dict get $flips $orient]
        set after 0
        foreach net $inst_nets {
            incr after [net_length $net]
        }
        if {$after > $before} {
            $inst setLocationOrient $orient
        } else {
            incr mirrored
        }
    }
    puts "mirror: $mirrored of [llength $candidates] candidate cells flipped"
}

proc net_length {net} {
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
}

proc cell_nets {inst signal_nets} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net in $nets || ![dict exists $signal_nets [$net getId]]} {
            continue
        }
        lappend nets $net
    }
    return $nets
}
