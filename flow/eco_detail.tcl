# Detailed route of a routed ECO's changed nets

source flow/load.tcl
source flow/$level/route.tcl
source flow/$level/eco.tcl
set stage $::env(ECO_STAGE)
read_db $out/${stage}_guided.odb
set block [ord::get_db_block]
file mkdir $out/reports

# Destroy the wiring of the nets whose pins lost their access point in an earlier run
set access_list $out/${stage}_access_nets.txt
if {[file exists $access_list]} {
    set list [open $access_list]
    foreach name [lsort -unique [split [string trim [read $list]] \n]] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco_route: $name routed afresh"
    }
    close $list
}

# Index the gcell lines, where the detailed router's workers end
set gcells [$block getGCellGrid]
foreach x [$gcells getGridX] {
    set gcell_x($x) 1
}
foreach y [$gcells getGridY] {
    set gcell_y($y) 1
}
set cut_paths [odb::dbWirePathItr]
set cut_path [odb::dbWirePath]
set cut_item [odb::dbWirePathShape]

# Tell a pin of the net on which its wiring is cut at a gcell line, or nothing
proc cut_pin {net} {
    global gcell_x gcell_y cut_paths cut_path cut_item
    set cuts {}
    $cut_paths begin [$net getWire]
    while {[$cut_paths getNextPath $cut_path]} {
        while {[$cut_paths getNextShape $cut_item]} {
            set shape [odb::dbWirePathShape_shape_get $cut_item]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            foreach x [list [$shape xMin] [$shape xMax]] {
                if {[info exists gcell_x($x)]} {
                    lappend cuts $layer $x [expr {([$shape yMin] + [$shape yMax]) / 2}]
                }
            }
            foreach y [list [$shape yMin] [$shape yMax]] {
                if {[info exists gcell_y($y)]} {
                    lappend cuts $layer [expr {([$shape xMin] + [$shape xMax]) / 2}] $y
                }
            }
        }
    }
    if {![llength $cuts]} {
        return ""
    }
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry pin_layer box
            foreach {layer x y} $cuts {
                if {$layer eq [$pin_layer getName] && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y
                    && $y <= [$box yMax]} {
                    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    return ""
}

# Destroy the wiring of each net that an earlier route cut on one of its own pins
# The detailed router cuts a wire at the edges of its workers. Read back, a cut on a pin gives that pin to the worker on
# the near side of the line, and the route stops with DRT-1231 when every access point of the pin lies beyond it
# (net1161 in run clean-9, cut at x = 714.210 um on the SE pin of u_token_return.head[17], whose first access point is
# at 714.213 um).
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set pin [cut_pin $net]
    if {$pin ne ""} {
        odb::dbWire_destroy [$net getWire]
        puts "eco_route: [$net getName] routed afresh, its wire was cut on $pin"
    }
}

# Take the tree's double spacing off every net
# Read back from a routed database, the tree's rule applies to the vias at the clock gates' pins as well, which the
# first route exempted: the ECO's route on signoff-4's partition started with 148 M1 spacing violations to the rails
# there, on nets that it had not changed, and never removed them (kit-eco-1).
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "eco_route: double spacing taken off $cleared nets"

# Tell whether a net's wiring reaches each of its ports
proc reaches_ports {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            set layers [list [$shape getTechLayer]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [$via getTopLayer] [$via getBottomLayer]]
            }
            foreach layer $layers {
                lappend shapes [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set name [[$box getTechLayer] getName]
                set reached 0
                foreach {layer x0 y0 x1 y1} $shapes {
                    if {$layer eq $name && $x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax]
                        && $y1 >= [$box yMin]} {
                        set reached 1
                        break
                    }
                }
                if {!$reached} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Keep a copy of the wiring of each port net that the ECO leaves alone
# The detailed router can rip up such a net near the die's edge and route it again without reaching its port, with no
# violation reported (lclk on rxl_link): the net then gets its frozen wiring back.
set port_nets [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0
        || [$net getWire] eq "NULL"} {
        continue
    }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set port_nets [$net getName] $copy
}

# Route, and stop where a pin has lost its access point
# The router can stop with DRT-1231 on a pin beside a replaced cell, on a net that the ECO did not touch (kit-eco-1).
# The pin's net is then written to the list above, and make runs this stage again in a new session. A second run in
# the same session did not start clean and ended with 494 violations.
proc route_or_list {args} {
    global block access_list
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
        error $message
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    set list [open $access_list a]
    puts $list [$net getName]
    close $list
    puts "eco_route: $pin_name has no access point, [$net getName] listed for the next run"
    exit 3
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_args [list -output_drc $out/reports/${stage}_drc.rpt -verbose 1]
route_or_list {*}$route_args
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas
    route_or_list {*}$route_args
}
check_antennas -report_file $out/reports/route_antennas.txt

# Give each port net that the router left short of its port its frozen wiring back
dict for {name copy} $port_nets {
    set net [$block findNet $name]
    if {![reaches_ports $net]} {
        odb::dbWire_destroy [$net getWire]
        [odb::dbWire_create $net] append $copy
        puts "eco_route: $name did not reach its port after routing, frozen wiring restored"
    }
    odb::dbWire_destroy $copy
}
set short_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 0
        && ![reaches_ports $net]} {
        lappend short_nets [$net getName]
    }
}

# Refuse an unrouted or dirty result
set violations [detailed_route_num_drvs]
puts "eco_route: $violations violations after detailed routing"
if {$violations > 0} {
    error "the ECO's detailed routing left $violations violations, see $out/reports/${stage}_drc.rpt"
}
if {![design_is_routed]} {
    error "some nets are not routed after the ECO"
}
if {[llength $short_nets]} {
    error "the wiring of [llength $short_nets] port nets does not reach their ports: [lrange $short_nets 0 9]"
}
global_connect
write_db $out/$stage.odb
