# Timing ECO of the partition's kit-update ECO on its routed database: the flow's flavor swaps, then the capture lanes

source flow/eco.tcl

# Clock a capture lane one flavor later where its capture paths miss setup or it stands too far ahead of the mean
# The lane step ahead of the route judges a lane by estimated wires and keeps kit_lane_hold_margin of hold at FF. In
# run firstload-2 it left lane 13's capture paths at -0.3 ps of setup at SS once routed, every cell on them SLVT
# already, and lane 10 at 47.9 ps ahead of the mean, over the sign-off limit of 47.05 ps, since every buffer that
# moved it cost too much hold. On the routed database the flow read both as sign-off did (-0.27 ps and 47.87 ps).
# A flavor of the same size needs no new wire. The later flavor is kept where the lane's setup and skew improve and
# its hold at FF stays above minus eco_hold_margin; the flavor swaps then run again to take the hold back on the
# paths that have the setup for it, and the capture-path balance of the fill stage follows. In a trial on
# firstload-2's routed database, lanes 10 and 13 one flavor later, the swaps and the balance left the worst capture
# setup at +1.3 ps, hold at FF at +1.8 ps, and every lane within 44.9 ps of the mean.
proc lane_figures {buffer mean} {
    global clock_port
    sta::worst_slack_cmd max
    set setup 1e6
    set hold 1e6
    set skew -1e6
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    foreach clock_pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set found [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
        set arrival [dict get $found [get_name [get_clocks $clock_port]] slow]
        set skew [expr {max($skew, ($mean - $arrival) * 1e12)}]
        foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack ne ""} {
                set setup [expr {min($setup, $slack)}]
            }
            set slack [get_property $pin slack_min]
            if {$slack ne ""} {
                set hold [expr {min($hold, $slack)}]
            }
        }
    }
    return [list $setup $hold $skew]
}

set later {SL L L R}
lassign [::clock_arrival::measure [get_clocks $clock_port]] name pins means
set mean [dict get $means slow]
set lanes_changed 0
foreach buffer [get_cells -quiet early_clkbuf_lane_*] {
    lassign [lane_figures $buffer $mean] setup hold skew
    set master [get_property $buffer ref_name]
    set flavor [cell_flavor $master]
    if {($setup >= 0 && $skew <= $kit_lane_routed_skew_ps) || $flavor ni {SL L}} {
        continue
    }
    set target [regsub {_(SL|L|R)$} $master "_[dict get $later $flavor]"]
    if {$target in $kit_banned} {
        continue
    }
    replace_cell $buffer [lindex [get_lib_cells */$target] 0]
    lassign [lane_figures $buffer $mean] new_setup new_hold new_skew
    if {$new_setup <= $setup || $new_skew > max($skew, $kit_lane_routed_skew_ps) || $new_hold < -$eco_hold_margin} {
        replace_cell $buffer [lindex [get_lib_cells */$master] 0]
        puts [format "eco: %s left at %s, one flavor later gave setup %.1f, hold %.1f, skew %.1f ps" \
            [get_full_name $buffer] $master $new_setup $new_hold $new_skew]
        continue
    }
    incr lanes_changed
    puts [format "eco: %s from %s to %s, setup %.1f -> %.1f, hold %.1f -> %.1f, skew %.1f -> %.1f ps" \
        [get_full_name $buffer] $master $target $setup $new_setup $hold $new_hold $skew $new_skew]
}
puts "eco: $lanes_changed lane clock buffers one flavor later"

if {$lanes_changed} {
    source flow/eco_swaps.tcl
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    check_placement -verbose
    write_db $out/eco.odb
}
