# Flat timing of the top with its eight partitions

set stage [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "place"}]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set work [expr {[info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "build/checks/timing/$stage"}]
set spef_root [expr {[info exists ::env(FLAT_SPEF_ROOT)] ? $::env(FLAT_SPEF_ROOT) : "build/signoff"}]
set database_suffix [expr {[info exists ::env(FLAT_DATABASE_SUFFIX)] ? $::env(FLAT_DATABASE_SUFFIX) : ""}]
set report_suffix [expr {[info exists ::env(FLAT_REPORT_SUFFIX)] ? $::env(FLAT_REPORT_SUFFIX) : ""}]
set top agung_rxl
set partition rxl_link
set instances {u_link0 u_link1 u_link2 u_link3 u_link4 u_link5 u_link6 u_link7}
# One corner a session
# With both corners in one session, the fast corner's nets were reduced with the slow corner's pin capacitances, which
# moved the clock and the data at FF by up to 14 ps on the top's trunk (run top-11).
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set corners [list $corner]
set failures 0

proc say {text} {
    puts "flat_timing: $text"
    flush stdout
}

proc fail {text} {
    say "FAIL $text"
    exit 1
}

proc need {path} {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}

say "$mode mode, $stage databases, corner $corner"
if {$corner ni {SS FF}} {
    fail "FLAT_CORNER is $corner, not SS or FF"
}
if {$database_suffix ne "" || $report_suffix ne ""} {
    say "databases of build/$partition$database_suffix and build/$top$database_suffix, sign-off reports of\
         $spef_root/$partition$report_suffix and $spef_root/$top$report_suffix"
}

# Libraries by corner
# The kit's fast SIMPLE view lacks a few XOR arcs of the slow one (1111), taps have no view (198), and the SRAM's
# single view serves both corners (1140).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212 1111 198 1140
file mkdir $work/liberty

# Open the clock gates
# The kit's clock gates put a condition on ENA and SE on their falling clock arc. With scan_en held at 1 in shift,
# that condition disables the default arc and no rising edge passes, which would leave every gated register
# untimed. A run-time copy of the sequential views drops the condition.
proc timer_view {path} {
    global work
    if {![string match *_SEQ_* [file tail $path]]} {
        return $path
    }
    set source [open $path]
    set text [read $source]
    close $source
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$count} {
        fail "no clock gate arc to open in $path"
    }
    set copy $work/liberty/[file tail $path]
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    return $copy
}

define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach file [list asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
                          asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            need $lib_dir/$file
            read_liberty -corner $corner [timer_view $lib_dir/$file]
        }
    }
    need $lib_dir/fakeram7_64x256.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

# Netlists, linked flat
foreach level [list $partition $top] {
    need $work/$level.v
    read_verilog $work/$level.v
}
link_design $top
say "linked $top with [llength $instances] copies of $partition: [llength [get_cells -hierarchical *]] instances"

# Parasitics
# Extracted ones come from the sign-off runs of the routed levels; until they exist the placement's estimate stands in.
set extracted [expr {$stage ne "place"}]
foreach level [list $partition $top] {
    set database build/$level$database_suffix/$stage.odb
    foreach corner $corners {
        set spef $spef_root/$level$report_suffix/parasitics/$corner.spef
        if {![file exists $spef]} {
            set extracted 0
        } elseif {$extracted && (![file exists $database] || [file mtime $spef] < [file mtime $database])} {
            fail "$spef is older than $database, or that is missing: run the level's sign-off again"
        }
    }
}
if {$extracted} {
    set kind "extracted parasitics from $spef_root"
} else {
    set kind "ESTIMATE: wires estimated from the placement, no extracted parasitics"
    foreach level [list $partition $top] {
        need $work/$level.spef
    }
}
say "parasitics: $kind"

# Read the corner's parasitics of every level
proc read_parasitics {} {
    global extracted spef_root report_suffix work partition top instances corner
    if {$extracted} {
        set top_spef $spef_root/$top$report_suffix/parasitics/$corner.spef
        set partition_spef $spef_root/$partition$report_suffix/parasitics/$corner.spef
    } else {
        set top_spef $work/$top.spef
        set partition_spef $work/$partition.spef
    }
    read_spef $top_spef
    foreach instance $instances {
        read_spef -path $instance $partition_spef
    }
}

# Check that the parasitics cover the design
# A driver without parasitics would be timed as if its net had no wire.
proc check_annotation {} {
    global work
    report_parasitic_annotation -report_unannotated > $work/annotation.txt
    set source [open $work/annotation.txt]
    set text [read $source]
    close $source
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "cannot read the parasitic annotation report $work/annotation.txt"
    }

    # A driver whose net has no load has no wire to extract
    set loaded 0
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            fail "cannot find $name of the parasitic annotation report"
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr loaded
            say "no parasitics on $name, which drives [get_full_name $net]"
        }
    }
    say "parasitics: $unannotated drivers unannotated ($loaded of them with loads), $partial partially"
    return [expr {$loaded + $partial}]
}

# Clocks
# A routed database has its tree, so clocks are propagated and the port budgets count from the registers' mean
# arrival. On a placed database the clocks are still ideal.
set clock_tree_built [expr {$stage ne "place"}]
if {$clock_tree_built} {
    read_parasitics
}

# Constraints of the top
# The partition's SRAM derate is not in the top's SDC, which sees the partition as a block.
need constraints/${top}_$mode.sdc
read_sdc constraints/${top}_$mode.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
read_parasitics
if {[check_annotation] > 0} {
    fail "some drivers have no parasitics"
}
say "clocks [expr {$clock_tree_built ? {propagated} : {ideal}}], constraints constraints/${top}_$mode.sdc"

# Interface groups
group_path -name phy_in -from [get_ports phy_rxd*]
group_path -name phy_out -to [get_ports phy_lock*]
group_path -name vs_in -from [get_ports vs_credit*]
group_path -name vs_out -to [get_ports {vs_flit* vs_valid*}]
group_path -name tk_in -from [get_ports tk_ready]
group_path -name tk_out -to [get_ports {tk_valid tk_link* tk_tokens* tk_rrp* tk_retry tk_train}]
group_path -name rp_in -from [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
group_path -name rp_out -to [get_ports {rp_ack rp_rdata*}]
group_path -name scan_in -from [get_ports scan_in*]
group_path -name scan_out -to [get_ports scan_out*]
group_path -name reset -from [get_ports {lrst_n rrst_n}]
group_path -name crossing_to_lclk -from [get_clocks rclk] -to [get_clocks lclk]
group_path -name crossing_to_rclk -from [get_clocks lclk] -to [get_clocks rclk]

# The clocks' own groups hold the internal paths
set groups {phy_in phy_out vs_in vs_out tk_in tk_out rp_in rp_out scan_in scan_out reset crossing_to_lclk
    crossing_to_rclk lclk rclk}

# Groups that must hold paths in this mode
if {$mode eq "func"} {
    set expected {phy_in phy_out vs_in vs_out tk_in tk_out rp_in rp_out crossing_to_lclk crossing_to_rclk reset lclk rclk}
} else {
    set expected {scan_in scan_out lclk rclk}
}

# Worst setup and hold of each group and corner
proc worst {group corner side} {
    set ends [find_timing_paths -path_group $group -scenes $corner -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set path_end [lindex $ends 0]
    return [list [sta::format_time [$path_end slack] 1] [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
}

set summary [open $work/flat_${mode}_$corner.txt w]
set paths $work/flat_${mode}_${corner}_paths.txt
file delete $paths
puts $summary "$mode mode at $corner, $stage databases, $kind"
set header [format "%-17s %-6s %10s %10s  %s" group corner setup_ps hold_ps "worst setup path"]
say $header
puts $summary $header
foreach group $groups {
    foreach corner $corners {
        set setup [worst $group $corner max]
        set hold [worst $group $corner min]
        if {![llength $setup] && ![llength $hold]} {
            if {$group in $expected && $corner eq [lindex $corners 0]} {
                say "FAIL group $group has no path in $mode mode"
                incr failures
            }
            continue
        }
        set setup_slack [expr {[llength $setup] ? [lindex $setup 0] : "-"}]
        set hold_slack [expr {[llength $hold] ? [lindex $hold 0] : "-"}]
        set line [format "%-17s %-6s %10s %10s  %s" $group $corner $setup_slack $hold_slack \
                      [expr {[llength $setup] ? "[lindex $setup 1] / [lindex $setup 2]" : ""}]]
        say $line
        puts $summary $line
        if {$setup_slack ne "-" && $setup_slack < 0} {
            say "FAIL setup of $group at $corner: $setup_slack ps"
            incr failures
        }
        if {$hold_slack ne "-" && $hold_slack < 0} {
            say "FAIL hold of $group at $corner: $hold_slack ps, from [lindex $hold 1] to [lindex $hold 2]"
            incr failures
        }
        if {[llength $setup]} {
            report_checks -path_group $group -scenes $corner -path_delay max -digits 1 >> $paths
        }
        if {[llength $hold]} {
            report_checks -path_group $group -scenes $corner -path_delay min -digits 1 >> $paths
        }
    }
}

# DR-9: PHY input hold at the fast corner
if {$mode eq "func" && $corner eq "FF"} {
    set hold [worst phy_in FF min]
    if {![llength $hold]} {
        fail "DR-9 finds no hold check on the PHY inputs"
    }
    set line "DR-9 PHY input hold at FF: [lindex $hold 0] ps, [lindex $hold 1] to [lindex $hold 2]"
    say $line
    puts $summary $line
}

# DR-10: the strip's paths, which must never run to the east end and back in one cycle
# Paths end at the registers' D pins, so that the scan chains, which wind through the whole strip, are left out.
proc data_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc strip_path {from to} {
    set ends [find_timing_paths -from $from -to [data_pins $to] -scenes SS -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        return "no path"
    }
    set path_end [lindex $ends 0]
    return [format "arrival %6.1f ps, slack %6.1f ps, %s to %s" [sta::time_sta_ui [$path_end data_arrival_time]] \
                [sta::time_sta_ui [$path_end slack]] [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
}

if {$mode eq "func" && $corner eq "SS"} {
    set slices {}
    set east {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[regexp {^g_slice\[(\d)\]\.} $name -> link]} {
            dict lappend slices $link $cell
        } elseif {[string match u_token_return.* $name] || [string match u_register_access.* $name]} {
            lappend east $cell
        }
    }
    if {[dict size $slices] != 8 || ![llength $east]} {
        fail "found [dict size $slices] slices and [llength $east] east-end registers, not 8 and some"
    }
    set strip {}
    dict for {link cells} $slices {
        lappend strip {*}$cells
    }
    say "DR-10 longest strip paths at SS: [llength $strip] slice and [llength $east] east-end registers"
    puts $summary "DR-10 longest strip paths at SS"
    foreach link [lsort [dict keys $slices]] {
        set cells [dict get $slices $link]
        set others {}
        dict for {other other_cells} $slices {
            if {$other != $link} {
                lappend others {*}$other_cells
            }
        }
        foreach {label from to} [list "slice $link to the east end" $cells $east "the east end to slice $link" $east $cells \
                                     "slice $link to other slices" $cells $others] {
            set line [format "  %-27s %s" $label [strip_path $from $to]]
            say $line
            puts $summary $line
        }
    }

    # Look for a path from a slice through the east end's logic back into the strip
    # Synthesis names only the registers after their module, so the east end's logic is taken as the combinational
    # fan-in of its registers' data pins.
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set east_logic {}
    foreach cell [get_fanin -to [data_pins $east] -flat -only_cells] {
        set name [get_full_name $cell]
        if {[string first / $name] < 0 && ![dict exists $registers $name]} {
            lappend east_logic $cell
        }
    }
    say "DR-10 east end: [llength $east] registers and [llength $east_logic] cells of logic ahead of them"
    set loops {}
    if {[llength $east_logic]} {
        set loops [find_timing_paths -from $strip -through [get_pins -of_objects $east_logic] -to [data_pins $strip] \
                       -scenes SS -path_delay max -group_path_count 5 -endpoint_path_count 1]
    }
    foreach path_end $loops {
        say "FAIL DR-10 path from [get_full_name [get_property $path_end startpoint]] through the east end to\
             [get_full_name [get_property $path_end endpoint]], slack [sta::format_time [$path_end slack] 1] ps"
        incr failures
    }
    set line "DR-10 paths from a slice through the east end and back: [llength $loops]"
    say $line
    puts $summary $line
}
# Paths inside each partition, for the margins of the partition's repair
# These are also in the lclk group above. Here they are reported beside the partition's own sign-off figures.
set inside {}
foreach cell [all_registers -cells] {
    if {[regexp {^u_link(\d)/} [get_full_name $cell] -> link]} {
        dict lappend inside $link $cell
    }
}
if {[dict size $inside] != 8} {
    fail "found registers of [dict size $inside] partitions, not 8"
}
set checks [dict get {SS {max min} FF {min}} $corner]
say "inside each partition, worst slack in ps at $corner: link, [join [lmap side $checks {dict get {max setup min hold} $side}] {, }]"
puts $summary "inside each partition (ps) at $corner: link, [join [lmap side $checks {dict get {max setup min hold} $side}] {, }]"
foreach link [lsort [dict keys $inside]] {
    set cells [dict get $inside $link]
    set figures {}
    foreach side $checks {
        set ends [find_timing_paths -from $cells -to $cells -scenes $corner -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            fail "no $side path inside u_link$link at $corner"
        }
        lappend figures [format "%7.1f" [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
    set line "  u_link$link [join $figures]"
    say $line
    puts $summary $line
}

close $summary
say "summary in $work/flat_${mode}_$corner.txt, worst paths in $paths"

set verdict [expr {$failures ? "FAIL $failures" : "PASS"}]
if {!$extracted} {
    append verdict " (an estimate, without extracted parasitics[expr {$clock_tree_built ? {} : { and with ideal clocks}}])"
}
say "$mode at $corner: $verdict"
exit [expr {$failures ? 1 : 0}]
