# Timing of the routed database from extracted parasitics

source flow/load.tcl
source flow/corners.tcl
source flow/$level/route.tcl
read_db $out/final.odb
set report_corners {slow SS typical TT fast FF}
read_corner_views $report_corners

# Annotate every corner with the extracted parasitics
# Reading the SPEF for each corner by name keeps the fast corner's hold where sign-off finds it.
foreach corner [dict keys $report_corners] {
    read_spef -corner $corner $out/final.spef
}
read_tree_constraints

# Report each corner's worst setup and hold, then the stage's summary
# A path end lives until the next search, so each slack is read at once.
set summary [open $out/final_corners.txt w]
puts $summary [format "%-8s %10s %10s" corner setup_ps hold_ps]
foreach corner [dict keys $report_corners] {
    set setup [[lindex [find_timing_paths -path_delay max -scenes $corner] 0] slack]
    set hold [[lindex [find_timing_paths -path_delay min -scenes $corner] 0] slack]
    puts $summary [format "%-8s %10.1f %10.1f" $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}
close $summary
puts [exec cat $out/final_corners.txt]
# Drop the fill from this session's copy, so that the counts are the design's own
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
    }
}
source flow/report.tcl
report_stage final
report_clock_skew -setup -digits 1 >> $out/final_timing.txt
report_clock_skew -hold -digits 1 >> $out/final_timing.txt
