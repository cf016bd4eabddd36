# Placement checks for CI

source flow/load.tcl
set mode $::env(CHECK_MODE)
set database $::env(CHECK_ODB)
set sdc $::env(CHECK_SDC)
read_db $database
read_timing_views
set failures 0

proc check_fail {message} {
    global failures
    if {$failures < 20} {
        puts "check: FAIL $message"
    }
    incr failures
}

# Refuse an object query that matches nothing while the constraints are read
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::check_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::check_QUERY {*}$args]
        if {![llength $found]} {
            check_fail "QUERY $args matches nothing"
        }
        return $found
    }]
}
puts "check: reading $sdc ($mode)"
read_sdc $sdc
foreach query $queries {
    rename ::$query {}
    rename ::check_$query ::$query
}

# Tell whether a data pin is fed only from registers behind clock gates
# In shift, scan_en holds the gates' SE at 1, and OpenSTA then passes no clock edge through them, so the registers
# behind them launch nothing and what they feed looks unconstrained. Sign-off times these paths.
proc behind_clock_gates {pin_name} {
    set pending [get_pins -quiet $pin_name]
    set net [expr {[llength $pending] ? {} : [get_nets -quiet $pin_name]}]
    set visited 0
    while {[llength $pending] || [llength $net]} {
        if {![llength $net]} {
            set pin [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            set net [get_nets -quiet -of_objects $pin]
        }
        if {[incr visited] > 256} {
            return 0
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set net {}
        if {![llength $driver]} {
            return 0
        }
        set cell [get_cells -of_objects $driver]
        set type [get_property $cell ref_name]
        if {[string match SDF* $type]} {
            set clock [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
            set source [get_pins -quiet -of_objects $clock -filter "direction == output"]
            if {![llength $source] || ![string match ICG* [get_property [get_cells -of_objects $source] ref_name]]} {
                return 0
            }
        } elseif {[string match TIE* $type]} {
            continue
        } else {
            lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    return 1
}

# Check that every endpoint and input is constrained
utl::redirectStringBegin
check_setup -verbose
set report [utl::redirectStringEnd]
set section ""
set excused 0
set problems [dict create]
foreach line [split $report \n] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
        continue
    }
    set item [string trim $line]
    if {$item eq ""} {
        continue
    }
    if {$mode eq "shift" && [string match "*unconstrained endpoints*" $section] && [behind_clock_gates $item]} {
        incr excused
        continue
    }
    dict lappend problems $section $item
}
dict for {section items} $problems {
    check_fail "$section ([llength $items] listed, such as [join [lrange $items 0 2] {, }])"
}
if {[string trim $report] ne "" && [string first "Warning" $report] < 0} {
    check_fail "check_setup: $report"
}
puts "check: constraints of mode $mode cover every endpoint ($excused endpoints behind clock gates excused)"

# Check the macros: fixed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        check_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        check_fail "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        check_fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            check_fail "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros checked"

# Check that the standard cells are legal
utl::redirectStringBegin
set legal [expr {![catch {check_placement -verbose} message]}]
set report [utl::redirectStringEnd]
if {!$legal} {
    check_fail "check_placement: $message"
} else {
    puts "check: placement is legal"
}

# Check that every supply pin is on its net and the grid reaches every cell
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 5} {
                check_fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open > 5} {
    check_fail "$open supply pins in all are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        check_fail "check_power_grid -net $net: $message"
    } else {
        puts "check: grid of $net reaches every cell"
    }
}

if {$failures} {
    puts "check: $failures failures in mode $mode"
    exit 1
}
puts "check: mode $mode passed"
