# agung_rxl scan shift constraints

source /opt/signoff/sdc.tcl

# Link and register clocks
create_clock -name lclk -period 10000 [get_ports lclk]
create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 28 [get_clocks {lclk rclk}]
set_clock_uncertainty -hold 8 [get_clocks {lclk rclk}]

# Register port crossings
# The clocks stay asynchronous in shift, and no chain crosses between them. The functional crossings keep their
# bound of one link clock period and have no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks lclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks rclk]

# Test inputs
# Shift holds scan enable and test mode at 1.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

set link [at_mean_arrival lclk]
set register [at_mean_arrival rclk]

# Ports on the register clock
set register_in [get_ports {rp_req rp_we rp_addr* rp_wdata* scan_in[72]}]
set register_out [get_ports {rp_ack rp_rdata* scan_out[72]}]

# Every port
# The tester's strobes sit 4 ns into the 10 ns cycle on both sides.
set link_in {}
set link_out {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {lclk rclk lrst_n rrst_n} || [lsearch -exact [concat $register_in $register_out] $port] >= 0} {
        continue
    }
    # Supply ports of the final netlist carry no signal
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        lappend link_in $port
    } elseif {$direction eq "output"} {
        lappend link_out $port
    }
}
set_input_delay {*}$link -max 4000 $link_in
set_input_delay {*}$link -min 0 $link_in
set_output_delay {*}$link -max 4000 $link_out
set_output_delay {*}$link -min 0 $link_out
set_input_delay {*}$register -max 4000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 4000 $register_out
set_output_delay {*}$register -min 0 $register_out
set_input_delay {*}$register -max 4000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$register -min 0 -add_delay [get_ports {scan_en test_mode}]

# Resets
# Both resets assert asynchronously and are released through a synchronizer in their own domain, so their ports
# are bounded to one link clock period and have no hold check. Each is referred to its own domain's clock. lrst_n
# is also data to the register port's synchronizer on rclk (u_link_live_sync), whose output link_live alone decides
# whether request, rp_ack and rp_rdata may complete. The same bound covers that crossing.
set_input_delay {*}$link 0 [get_ports lrst_n]
set_input_delay {*}$register 0 [get_ports rrst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports {lrst_n rrst_n}]
set_false_path -hold -from [get_ports {lrst_n rrst_n}]
