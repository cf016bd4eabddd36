# Timing corners of the back end

# Cell views of one process corner, in the order of kit.tcl
proc corner_libs {process} {
    global lib_dir vt_list
    set libs {}
    foreach vt $vt_list {
        lappend libs \
            $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    return $libs
}

# Read the cell and macro views of each named corner
# The macros have one view, which every corner takes.
proc read_corner_views {corners} {
    global kit_dir macro_libs
    source $kit_dir/liberty_suppressions.tcl
    define_corners {*}[dict keys $corners]
    dict for {name process} $corners {
        foreach lib [concat [corner_libs $process] $macro_libs] {
            read_liberty -corner $name $lib
        }
    }
}

# Read the functional constraints once the tree is built
# Port budgets then count from the registers' mean arrival, so the SDC is read after the tree and parasitics.
proc read_tree_constraints {} {
    global sdc_func rc_script signal_layers clock_layers dont_use
    source $rc_script
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set ::clock_tree_built 1
    read_sdc $sdc_func
    unset_case_analysis [get_ports {scan_en test_mode}]

    # Their setup at the link clock's period means nothing, since they are static in functional use and shift at 10 ns.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    set_dont_use $dont_use
}

# Repair slew and capacitance, setup at SS, then hold at both corners
# Hold takes the LVT delay cells, which lose least setup at SS for their delay at FF: a large one first, then a small
# one for what is left. Buffer pruning would drop them, and the platform bars them elsewhere for their small pins.
proc repair_both_corners {} {
    global setup_margin hold_margin hold_cells dont_use
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    set_opt_config -disable_buffer_pruning true
    foreach cell $hold_cells {
        set_dont_use [get_lib_cells {*/BUF* */HB*}]
        unset_dont_use [get_lib_cells */$cell]
        repair_timing -hold -hold_margin $hold_margin
        unset_dont_use [get_lib_cells {*/BUF* */HB*}]
        set_dont_use $dont_use
    }
    set_opt_config -disable_buffer_pruning false

    # Repair slew and capacitance again where a level asks for it, with margins for the routed wires
    # A hold cell goes in at the driver after repair_design and takes the whole net's load. In run signoff-8 four
    # HB4xp67 cells each drove one write-data bit to both SRAM banks: 18.3 fF and 294 ps at SS on the placement
    # estimate, 23.65 fF and 378 ps once routed (limits 23.04 fF and 320 ps).
    if {[info exists ::design_cap_margin]} {
        repair_design -slew_margin $::design_slew_margin -cap_margin $::design_cap_margin
    }
}

# Follow a net through single-fanout buffers to the register pin it ends on: {cells endpoint}
proc buffer_chain {net} {
    set cells {}
    for {set depth 0} {$depth < 16} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return [list $cells ""]
        }
        set inst [[lindex $loads 0] getInst]
        set name [string map {\\ {}} [$inst getName]]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            return [list $cells "$name/[[[lindex $loads 0] getMTerm] getName]"]
        }
        lappend cells $name
        set net [$output getNet]
    }
    return [list $cells ""]
}

# Worst slack at each endpoint of one side and corner, in ps
proc endpoint_slacks {side scene} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 200] {
        dict set slacks [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
    }
    return $slacks
}

proc cell_delay {cell side} {
    set input [get_pins $cell/A]
    set output [get_pins $cell/Y]
    if {$side eq "max"} {
        set in [expr {max([get_property $input arrival_max_rise], [get_property $input arrival_max_fall])}]
        set out [expr {max([get_property $output arrival_max_rise], [get_property $output arrival_max_fall])}]
    } else {
        set in [expr {min([get_property $input arrival_min_rise], [get_property $input arrival_min_fall])}]
        set out [expr {min([get_property $output arrival_min_rise], [get_property $output arrival_min_fall])}]
    }
    return [expr {$out - $in}]
}

# The cells and endpoint of each path from the named ports: {endpoint cells ...}
proc port_chains {ports} {
    set block [ord::get_db_block]
    set chains {}
    foreach port [get_ports $ports] {
        lassign [buffer_chain [[$block findBTerm [get_full_name $port]] getNet]] cells endpoint
        if {$endpoint ne ""} {
            lappend chains $endpoint $cells
        }
    }
    return $chains
}

proc path_score {setup hold endpoint ratio {bias 0.0}} {
    set s [expr {([dict exists $setup $endpoint] ? [dict get $setup $endpoint] : 200.0) - $bias}]
    set h [expr {[dict exists $hold $endpoint] ? [dict get $hold $endpoint] : 200.0}]
    return [list $s $h [expr {min($s, $ratio * $h)}]]
}

# Remove the hold cell from each path from the named ports whose removal most raises a score under the target
# This is the coarse step ahead of balance_port_paths, before routing.
proc trim_port_paths {ports ratio target pattern {bias 0.0} {remove remove_buffers}} {
    set setup [endpoint_slacks max slow]
    set hold [endpoint_slacks min fast]
    set names {}
    foreach {endpoint cells} [port_chains $ports] {
        lassign [path_score $setup $hold $endpoint $ratio $bias] s h best_score
        if {$best_score >= $target} {
            continue
        }
        set best ""
        foreach cell $cells {
            if {![string match $pattern $cell]} {
                continue
            }
            set score [expr {min($s + [cell_delay $cell max], $ratio * ($h - [cell_delay $cell min]))}]
            if {$score > $best_score + 0.5} {
                set best_score $score
                set best $cell
            }
        }
        if {$best ne ""} {
            lappend names $best
        }
    }
    # An empty or unmatched list would strip every buffer, the clock tree too.
    if {[llength $names] && [llength [get_cells $names]] == [llength $names]} {
        $remove {*}$names
    }
    puts "balance: [llength $names] cells removed"
}

# Balance setup at SS against hold at FF on each path from the named ports
# Each cell on a path may take another threshold voltage of the same footprint, which needs no new placement or
# routing. For each path under the target score, the lesser of setup slack and ratio times hold slack, the swap
# with the best predicted score is made, from the cell's delays and the flavors' delay factors. Swaps that lose
# once the parasitics are estimated again are undone. Bias is taken off the setup slack, for a stage whose clock
# wires will still grow.
proc balance_port_paths {ports ratio target rounds estimate {bias 0.0}} {
    global flavor_factors
    set chains [port_chains $ports]
    for {set round 0} {$round < $rounds} {incr round} {
        set setup [endpoint_slacks max slow]
        set hold [endpoint_slacks min fast]
        set swaps {}
        foreach {endpoint cells} $chains {
            lassign [path_score $setup $hold $endpoint $ratio $bias] s h before
            if {$before >= $target} {
                continue
            }
            set best ""
            set best_score [expr {$before + 0.5}]
            foreach cell $cells {
                set master [get_property [get_cells $cell] ref_name]
                regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavor
                set slow_delay [cell_delay $cell max]
                set fast_delay [cell_delay $cell min]
                lassign [dict get $flavor_factors $flavor] slow_now fast_now
                dict for {other factors} $flavor_factors {
                    if {$other eq $flavor || ![llength [get_lib_cells -quiet */$base$other]]} {
                        continue
                    }
                    lassign $factors slow_new fast_new
                    set s_new [expr {$s + $slow_delay * (1.0 - $slow_new / $slow_now)}]
                    set h_new [expr {$h - $fast_delay * (1.0 - $fast_new / $fast_now)}]
                    if {min($s_new, $ratio * $h_new) > $best_score} {
                        set best_score [expr {min($s_new, $ratio * $h_new)}]
                        set best [list $cell $base$other $master]
                    }
                }
            }
            if {$best ne ""} {
                replace_cell [lindex $best 0] [lindex $best 1]
                lappend swaps $endpoint $best $before
            }
        }
        if {![llength $swaps]} {
            break
        }

        # Undo the swaps that lost
        eval $estimate
        set setup [endpoint_slacks max slow]
        set hold [endpoint_slacks min fast]
        set undone 0
        foreach {endpoint best before} $swaps {
            if {[lindex [path_score $setup $hold $endpoint $ratio $bias] 2] < $before} {
                replace_cell [lindex $best 0] [lindex $best 2]
                incr undone
            }
        }
        if {$undone} {
            eval $estimate
        }
        puts [format "balance: round %d, %d swaps, %d undone" $round [expr {[llength $swaps] / 3}] $undone]
    }
}

# Delay of each flavor relative to LVT at SS and FF, taken from the kit's delay cells and buffers
set flavor_factors {L {1.0 1.0} SL {0.805 0.875} R {1.35 1.225}}

set repair_corners {slow SS fast FF}
