# Setup and hold margins of a partition's timing view, with the SDC's derates and the top's input slew
#
# write_timing_model sets the SDC's derates aside while it times (OpenSTA's make-timing-model step moves port delays,
# port loads and derating factors out of the way), so each setup or hold arc that it writes leaves out 5% of the
# partition's data path and 5% of its capture clock. On the routed partition at SS that made the view's setup arc
# from cfg_train_timeout[2] 445.9 ps where the partition's own timing, derated, gives 485.8 ps. Its checks are also
# scalar, computed at the input slew that the session sets, and the top's slower edges then cost the partition's
# port buffers more: flat timing of run top-3 found a strip-to-partition path 31.8 ps short at SS that sign-off,
# through the view, passed with 20.7 ps.
#
# view_margins times every data input again in the same session, with the derates in place: each input's budget is
# replaced by an arrival at the ideal clock edge, with the slowest edge that the view allows at that input for setup
# and an ideal edge for hold, and the clock's uncertainty is set to zero, since the top applies its own. A margin is
# then
#   setup: period - worst setup slack  (data delay - capture clock latency + setup time)
#   hold:  - worst hold slack          (capture clock latency - data delay + hold time)
# view_margins.py writes each into the view where it is larger than the model's, with the slew limit that the top
# must then keep at the partition's inputs. The session's constraints are changed: write the view first.

proc view_margins {clock slews table} {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
    set inputs [all_inputs -no_clocks]

    # Arrivals at the ideal edge, the slowest allowed edge for setup and an ideal one for hold
    # slews: {pattern ps ...}, the first pattern that matches a port's name gives its slew.
    set_input_delay 0 -clock $clock $inputs
    set_input_transition -min 0 $inputs
    set port_slew {}
    foreach port $inputs {
        set name [get_full_name $port]
        set slew ""
        foreach {pattern ps} $slews {
            if {[string match $pattern $name]} { set slew $ps; break }
        }
        if {$slew eq ""} {
            error "view_margins: no input slew given for $name"
        }
        set_input_transition -max $slew $port
        dict set port_slew $name $slew
    }

    set out [open $table w]
    puts $out "# port\tedge\tcheck\tmargin_ps\tslew_ps (flow/view_margins.tcl: period $period ps, input slews $slews)"
    set count 0
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {delay check} {max setup min hold} {
                set worst ""
                foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 \
                        -endpoint_path_count 1 -sort_by_slack] {
                    set slack [get_property $path slack]
                    if {![string is double -strict $slack]} continue
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
                if {$worst eq ""} continue
                if {$check eq "setup"} {
                    set margin [expr {$period - $worst}]
                } else {
                    set margin [expr {-$worst}]
                }
                puts $out [format "%s\t%s\t%s\t%.5f\t%s" $name $edge $check $margin [dict get $port_slew $name]]
                incr count
            }
        }
    }
    close $out
    puts "view_margins: $count margins of [llength $inputs] data inputs written to $table"
    if {$count == 0} {
        error "view_margins: no path from any data input"
    }
}

# Earliest output arcs of a fast view
#
# write_timing_model gives each output one arc, the delay of its latest path, so the top's hold at FF would take a
# partition's outputs as later than they can be. view_output_shifts times every output again with the derates set
# aside, as the model does, and writes for each output and edge the earliest arrival less the latest. view_margins.py
# moves the output's arcs by that amount. The view's outputs then give their earliest paths, so it serves for hold
# and not for setup. The session's derates are removed: run it last.

proc view_output_shifts {table} {
    unset_timing_derate
    set out [open $table w]
    puts $out "# port\tedge\tshift_ps (flow/view_margins.tcl: earliest less latest arrival, derates set aside)"
    set count 0
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set arrival {}
            foreach delay {max min} {
                set paths [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1]
                if {[llength $paths] == 0} break
                dict set arrival $delay [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
            }
            if {[dict size $arrival] != 2} continue
            puts $out [format "%s\t%s\t%.5f" $name $edge [expr {[dict get $arrival min] - [dict get $arrival max]}]]
            incr count
        }
    }
    close $out
    puts "view_output_shifts: $count output edges of [llength [all_outputs]] outputs written to $table"
    if {$count == 0} {
        error "view_output_shifts: no path to any output"
    }
}
