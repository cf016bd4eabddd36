# Capture registers' flavor, after the capture path balance
#
# The flavor swaps of balance_port_paths move delay on a capture path; a capture flop's own flavor moves its setup and
# hold times instead. On run signoff-9's database, an SDFHx1 capture flop taken from LVT to SLVT gained 4.4 ps of
# setup at SS and 2.6 ps of hold at FF on one PHY input, and 4.4 ps and 2.6 ps on another. Each capture flop whose
# path scores under the target tries the other flavors, with the timer's slacks read after each swap, and keeps the
# best score. A swap that takes the flop's own outputs under the repair margins is not kept. Every flavor of a cell has
# the same footprint and pins, so no wire changes.

# Slacks in ps at a register's pins: {setup_in hold_in setup_out hold_out}
# get_property gives times in the session's unit, ps, each the worst over the corners loaded.
proc register_pin_slacks {register data_pin} {
    set s_in [get_property $data_pin slack_max]
    set h_in [get_property $data_pin slack_min]
    set s_out 1e6
    set h_out 1e6
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup ne "" && $setup < $s_out} { set s_out $setup }
        if {$hold ne "" && $hold < $h_out} { set h_out $hold }
    }
    return [list $s_in $h_in $s_out $h_out]
}

proc balance_capture_registers {ports ratio target setup_margin hold_margin} {
    set swapped 0
    set tried 0
    foreach {endpoint cells} [port_chains $ports] {
        set data_pin [get_pins $endpoint]
        set register [get_cells -of_objects $data_pin]
        set master [get_property $register ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavor]} {
            continue
        }
        lassign [register_pin_slacks $register $data_pin] s_in h_in s_out h_out
        set best_score [expr {min($s_in, $ratio * $h_in)}]
        if {$best_score >= $target} {
            continue
        }
        incr tried
        set before $best_score
        set best $master
        foreach other {SL L R} {
            if {$other eq $flavor || ![llength [get_lib_cells -quiet */$base$other]]} {
                continue
            }
            replace_cell $register [lindex [get_lib_cells */$base$other] 0]
            lassign [register_pin_slacks $register $data_pin] s h so ho
            set score [expr {min($s, $ratio * $h)}]
            if {$score > $best_score + 0.1 && $so >= min($setup_margin, $s_out) && $ho >= min($hold_margin, $h_out)} {
                set best_score $score
                set best $base$other
            }
        }
        replace_cell $register [lindex [get_lib_cells */$best] 0]
        if {$best ne $master} {
            incr swapped
            puts [format "capture: %s %s -> %s, score %.1f -> %.1f ps" $endpoint $master $best $before $best_score]
        }
    }
    puts "capture: $swapped of $tried capture flops under the target changed flavor"
}
