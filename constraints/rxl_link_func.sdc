# rxl_link functional constraints

source /opt/signoff/sdc.tcl

# Link clock
create_clock -name lclk -period 941 [get_ports lclk]
set_clock_uncertainty -setup 28 [get_clocks lclk]
set_clock_uncertainty -hold 8 [get_clocks lclk]

# Test inputs
# Scan enable and test mode are held at 0 in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# The view flows drop these lines, because write_timing_model would add the driver's delay to every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has a single timing view, so its derate is doubled.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

set outside [at_mean_arrival lclk]

# Offset of sign-off's reference at the latest (late) or earliest (early) corner from that of at_mean_arrival, in ps
# Sign-off loads one corner at a time, and takes the register nearest that corner's mean. With several corners
# loaded, as in the flow, at_mean_arrival takes the register nearest all their means at once. Registers whose mean
# latencies agree to 0.1 ps can differ by several ps in their late or early arrival, which the budgets count from:
# in run signoff-9 sign-off's register at SS arrived 3.3 ps after the flow's, so the flow read the PHY inputs' setup
# 3.3 ps better than sign-off did. A port has one reference pin for both sides, so the maximum budgets take the late
# arrival's offset at the latest corner and the minimums the early arrival's at the earliest. With one corner
# loaded both offsets are 0, and the budgets are those written.
proc corner_offset {clock words side} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] < 2 || [lsearch $words -reference_pin] < 0} {
        return 0.0
    }
    set reference [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
    set pick [lindex [dict keys $means] 0]
    dict for {corner mean} $means {
        if {($side eq "late" && $mean > [dict get $means $pick]) || ($side eq "early" && $mean < [dict get $means $pick])} {
            set pick $corner
        }
    }
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $pick]} {
            continue
        }
        lappend ranked [list [expr {abs([dict get $rising $name $pick] - [dict get $means $pick])}] \
            [sta::get_full_name $pin] $pin]
    }
    set nearest [lindex [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 2]

    # The late arrival is the latest over the corners, the early one the earliest, in the session's unit
    set property [expr {$side eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]
    return [expr {[get_property $nearest $property] - [get_property $reference $property]}]
}
set late [corner_offset lclk $outside late]
set early [corner_offset lclk $outside early]

# PHY, south edge
# The top's 612 ps, plus 5 ps of wire to the partition pin, 15 ps for the 5% derate on the top's 300 ps share of the
# clock path and 30 ps of allowed capture clock offset from the top's mean arrival, give 662 ps at the partition pin.
# The top's minimum of 0, less the same 15 ps of derate and 30 ps of clock offset, gives -45 ps. The top has no cells
# near the south edge, so the hold delay that this asks for on each capture path is built here.
set_input_delay {*}$outside -max [expr {662 + $late}] [get_ports phy_rxd*]
set_input_delay {*}$outside -min [expr {-45 + $early}] [get_ports phy_rxd*]
set_output_delay {*}$outside -max [expr {662 + $late}] [get_ports phy_lock*]
set_output_delay {*}$outside -min [expr {0 + $early}] [get_ports phy_lock*]

# Vault switch and scan chains, north edge
# These pass the strip unregistered to the die's north edge. The top's 425 ps, plus 10 ps of wire across the strip,
# 15 ps of clock derate and 30 ps of clock offset, give 480 ps. The inputs' minimum takes the derate and offset
# early, as for the PHY, because flat timing of run top-4 missed hold on them by up to 4.5 ps at 0.
set_input_delay {*}$outside -max [expr {480 + $late}] [get_ports {vs_credit* scan_in*}]
set_input_delay {*}$outside -min [expr {-45 + $early}] [get_ports {vs_credit* scan_in*}]
set_output_delay {*}$outside -max [expr {480 + $late}] [get_ports {vs_flit* vs_valid* scan_out*}]
set_output_delay {*}$outside -min [expr {0 + $early}] [get_ports {vs_flit* vs_valid* scan_out*}]

# Strip, north edge
# The strip's boundary registers stand right above these pins. About 75 ps of clock to output and 30 ps of wire
# and buffer on the top's side, plus 15 ps of clock derate and 30 ps of clock offset, give 150 ps each way.
# The minimums take the 30 ps of clock offset, since a strip register may be clocked that much off the partition's
# mean. The derate falls on the trunk that both clocks share, which flat timing removes. At 0, flat timing of run
# top-4 missed hold by 8.3 ps from ret_tokens into the strip.
set_input_delay {*}$outside -max [expr {150 + $late}] [get_ports {cfg_* rst_n scan_en test_mode}]
set_input_delay {*}$outside -min [expr {-30 + $early}] [get_ports {cfg_* rst_n scan_en test_mode}]
set_output_delay {*}$outside -max [expr {150 + $late}] [get_ports {sts_* err_* ret_*}]
set_output_delay {*}$outside -min [expr {-30 + $early}] [get_ports {sts_* err_* ret_*}]
