# agung_rxl functional constraints

source /opt/signoff/sdc.tcl

# Link and register clocks
create_clock -name lclk -period 941 [get_ports lclk]
create_clock -name rclk -period 8000 [get_ports rclk]
set_clock_uncertainty -setup 28 [get_clocks {lclk rclk}]
set_clock_uncertainty -hold 8 [get_clocks {lclk rclk}]

# Register port crossings
# The clocks are asynchronous. Requests and acknowledges cross through two-flop synchronizers with the data held
# behind them, so each crossing is bounded to one link clock period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks lclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks rclk]

# Test inputs
# Scan enable and test mode are held at 0 in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Chains by owner: the partitions' leave on the north edge, the top's own on the east edge
set partition_in {}
set partition_out {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend partition_in [get_ports "scan_in\[$bit\]"]
    lappend partition_out [get_ports "scan_out\[$bit\]"]
}
set strip_in {}
set strip_out {}
for {set bit 64} {$bit < 72} {incr bit} {
    lappend strip_in [get_ports "scan_in\[$bit\]"]
    lappend strip_out [get_ports "scan_out\[$bit\]"]
}

# PHY, south edge
set_input_delay {*}$link -max 612 [get_ports phy_rxd*]
set_input_delay {*}$link -min 0 [get_ports phy_rxd*]
set_output_delay {*}$link -max 612 [get_ports phy_lock*]
set_output_delay {*}$link -min 0 [get_ports phy_lock*]

# Vault switch and the partitions' chains, north edge
set_input_delay {*}$link -max 425 [concat [get_ports vs_credit*] $partition_in]
set_input_delay {*}$link -min 0 [concat [get_ports vs_credit*] $partition_in]
set_output_delay {*}$link -max 425 [concat [get_ports {vs_flit* vs_valid*}] $partition_out]
set_output_delay {*}$link -min 0 [concat [get_ports {vs_flit* vs_valid*}] $partition_out]

# Token return and the top's link clock chains, east edge
set_input_delay {*}$link -max 375 [concat [get_ports tk_ready] $strip_in]
set_input_delay {*}$link -min 0 [concat [get_ports tk_ready] $strip_in]
set_output_delay {*}$link -max 375 [concat [get_ports {tk_valid tk_link* tk_tokens* tk_rrp* tk_retry tk_train}] $strip_out]
set_output_delay {*}$link -min 0 [concat [get_ports {tk_valid tk_link* tk_tokens* tk_rrp* tk_retry tk_train}] $strip_out]

# Register port and the top's register clock chain, east edge
set_input_delay {*}$register -max 4000 [get_ports {rp_req rp_we rp_addr* rp_wdata* scan_in[72]}]
set_input_delay {*}$register -min 0 [get_ports {rp_req rp_we rp_addr* rp_wdata* scan_in[72]}]
set_output_delay {*}$register -max 4000 [get_ports {rp_ack rp_rdata* scan_out[72]}]
set_output_delay {*}$register -min 0 [get_ports {rp_ack rp_rdata* scan_out[72]}]

# Scan enable and test mode, east edge, into both domains
set_input_delay {*}$link -max 375 [get_ports {scan_en test_mode}]
set_input_delay {*}$link -min 0 [get_ports {scan_en test_mode}]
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
