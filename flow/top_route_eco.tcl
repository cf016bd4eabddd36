# Routed ECO of the top: the last slew and hold misses, mended by sized and added cells and an incremental route
#
# The flavor-swap ECO before it changes no footprint, so it cannot mend a pin whose driver is already SLVT or a hold
# path with no cell left to slow: run top-3 kept 2 pins over the slew limit and one scan path 0.2 ps short of hold
# at SS. Here a driver goes one size up (or a buffer goes in beside the load where the driver cannot grow), and a
# hold cell goes in ahead of each endpoint still short, on the flow's parasitics of the routed database. Only new
# and resized cells move in legalisation; the nets whose pins changed lose their wires and are routed again.
#
# Not yet a stage of the flow. Run by hand, it reads build/agung_rxl/eco.odb and route.spef and writes
# route_eco.odb. On top-3's routed database with the derated views it sized 69 drivers and added 2 hold cells, and
# its detailed routing still had 352 violations after the third optimization pass when the hour that it was given
# ran out; it needs fewer, better placed edits, or routing limited to the touched region, before the flow takes it.

source flow/load.tcl
source flow/top_corners.tcl
source flow/$level/route.tcl
source flow/$level/eco.tcl
source flow/$level/route_eco.tcl
read_db $out/eco.odb
set block [ord::get_db_block]
foreach supply {VDD VSS} {
    [$block findNet $supply] setDoNotTouch 0
}
read_top_views $repair_corners
foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $out/route.spef
}
read_tree_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
file mkdir $out/reports

# The router follows each edit from here on
global_route -start_incremental

# Pins over their slew limit, from the checker's report
# Each violator's line ends in (VIOLATED); the caller compares the count with the timer's own.
proc slew_violators {} {
    set path [file join [pwd] $::out reports route_eco_slew.txt]
    report_check_types -max_slew -violators > $path
    set source [open $path]
    set pins {}
    foreach line [split [read $source] \n] {
        if {[string match *(VIOLATED)* $line]} {
            set pin [lindex $line 0]
            if {$pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    close $source
    return $pins
}

# The next larger master of the same function and flavor that the flow may use, or ""
# XOR, XNOR and half adder cells keep their size: the kit's fast views lack some of their slow views' arcs, and
# replacing one stops the timer (see flow/eco_swaps.tcl).
proc sized_flavor {master} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor] || [regexp {^(XOR|XNOR|HA)} $master]} {
        return ""
    }
    return $flavor
}

proc next_size {master} {
    global dont_use
    set flavor [sized_flavor $master]
    if {$flavor eq "" || ![regexp {^(.+?)x[0-9p]+f?_ASAP7} $master -> family]} {
        return ""
    }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set best ""
    set best_area 1e9
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$flavor] {
        set name [get_name $cell]
        if {![regexp {^(.+?)x[0-9p]+f?_ASAP7} $name -> other] || $other ne $family} continue
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {$barred} continue
        set cell_area [get_property $cell area]
        if {$cell_area > $area && $cell_area < $best_area} {
            set best $name
            set best_area $cell_area
        }
    }
    return $best
}

# Location of a load pin in um, the centre of its instance where that is a cell
proc load_location {name} {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "route_eco: no database pin for $name"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Put a buffer ahead of one load pin, beside it, and tell the new instance's name
# insert_buffer appends a number to the names that it is given, so the new cell is found as the load's driver.
proc buffer_load {master pin prefix} {
    global changed_insts changed_nets
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    insert_buffer -buffer_cell $master -net $net -load_pins [list $pin] -location [load_location $pin] \
        -buffer_name $prefix -net_name ${prefix}_net
    set new_net [get_nets -of_objects [get_pins $pin]]
    set driver ""
    foreach candidate [get_pins -of_objects $new_net -filter "direction == output"] {
        set driver [get_full_name [get_cells -of_objects $candidate]]
    }
    if {![string match ${prefix}* $driver]} {
        error "route_eco: no new buffer drives $pin"
    }
    lappend changed_insts $driver
    lappend changed_nets $net [get_full_name $new_net]
    return $driver
}

set changed_insts {}
set changed_nets {}

# Slew: a size up on the driver, or a buffer beside the load
set violators [slew_violators]
set counted [sta::max_slew_violation_count]
puts "route_eco: [llength $violators] pins over their slew limit, the timer counts $counted"
if {$counted > 0 && [llength $violators] == 0} {
    error "route_eco: the slew report named no pin, while the timer counts $counted"
}
foreach name $violators {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
        set driver $candidate
    }
    set grown 0
    if {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set bigger [next_size $master]
        if {[get_full_name $cell] in $changed_insts} {
            continue
        }
        if {$bigger ne "" && ![string match *$clock_port* [get_full_name $net]]} {
            replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
            lappend changed_insts [get_full_name $cell]
            lappend changed_nets [get_full_name $net]
            puts "route_eco: slew at $name, [get_full_name $cell] from $master to $bigger"
            set grown 1
        }
    }
    if {!$grown} {
        set buffer [buffer_load $slew_buffer $name eco_slew_[llength $changed_insts]]
        puts "route_eco: slew at $name, $buffer beside the load"
    }
}

# Hold: a hold cell ahead of each endpoint still short at either corner, where its setup can spare the delay
# A partition's pin takes the cell on the top's side, in the strip's rows beside it.
# The endpoints are named first: an edit frees the timer's path ends.
set short {}
foreach scene {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100 -endpoint_path_count 1 \
            -slack_max [expr {$route_eco_hold_margin * 1e-12}]] {
        lappend short [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] $scene
    }
}
set mended {}
foreach {endpoint slack scene} $short {
    if {$endpoint in $mended} {
        continue
    }
    set setup [expr {[get_property [get_pins $endpoint] slack_max] * 1e12}]
    if {$setup < $route_eco_hold_setup_ps} {
        puts [format "route_eco: hold at %s %.1f ps at %s, left: setup has %.1f ps" $endpoint $slack $scene $setup]
        continue
    }
    set buffer [buffer_load $route_eco_hold_cell $endpoint eco_hold_[llength $changed_insts]]
    lappend mended $endpoint
    puts [format "route_eco: hold at %s %.1f ps at %s, %s ahead of it" $endpoint $slack $scene $buffer]
}

if {[llength $changed_insts] == 0} {
    puts "route_eco: nothing to mend"
    global_route -end_incremental
    write_db $out/route_eco.odb
    exit
}

# Legalise the new and resized cells alone
set held {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $changed_insts && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the nets whose pins changed or moved again
foreach name $changed_insts {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend changed_nets [$net getName]
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "route_eco: [llength $changed_insts] cells changed, [llength $changed_nets] nets to route again"
global_route -end_incremental
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_args [list -output_drc $out/reports/route_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $out/reports/route_eco_antennas.txt

# Refuse an unrouted or dirty result
set violations [detailed_route_num_drvs]
puts "route_eco: $violations violations after detailed routing"
if {$violations > 0} {
    error "the ECO's detailed routing left $violations violations, see $out/reports/route_eco_drc.rpt"
}
if {![design_is_routed]} {
    error "some nets are not routed after the ECO"
}
global_connect
write_db $out/route_eco.odb
