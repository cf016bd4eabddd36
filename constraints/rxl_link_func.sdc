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

# PHY, south edge
# The top's 612 ps, plus 5 ps of wire to the partition pin, 15 ps for the 5% derate on the top's 300 ps share of the
# clock path and 30 ps of allowed capture clock offset from the top's mean arrival, give 662 ps at the partition pin.
# The top's minimum of 0, less the same 15 ps of derate and 30 ps of clock offset, gives -45 ps. The top has no cells
# near the south edge, so the hold delay that this asks for on each capture path is built here.
set_input_delay {*}$outside -max 662 [get_ports phy_rxd*]
set_input_delay {*}$outside -min -45 [get_ports phy_rxd*]
set_output_delay {*}$outside -max 662 [get_ports phy_lock*]
set_output_delay {*}$outside -min 0 [get_ports phy_lock*]

# Vault switch and scan chains, north edge
# These pass the strip unregistered to the die's north edge. The top's 425 ps, plus 10 ps of wire across the strip,
# 15 ps of clock derate and 30 ps of clock offset, give 480 ps. The inputs' minimum takes the derate and offset
# early, as for the PHY, because flat timing of run top-4 missed hold on them by up to 4.5 ps at 0.
set_input_delay {*}$outside -max 480 [get_ports {vs_credit* scan_in*}]
set_input_delay {*}$outside -min -45 [get_ports {vs_credit* scan_in*}]
set_output_delay {*}$outside -max 480 [get_ports {vs_flit* vs_valid* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {vs_flit* vs_valid* scan_out*}]

# Strip, north edge
# The strip's boundary registers stand right above these pins. About 75 ps of clock to output and 30 ps of wire
# and buffer on the top's side, plus 15 ps of clock derate and 30 ps of clock offset, give 150 ps each way.
# The minimums take the 30 ps of clock offset, since a strip register may be clocked that much off the partition's
# mean. The derate falls on the trunk that both clocks share, which flat timing removes. At 0, flat timing of run
# top-4 missed hold by 8.3 ps from ret_tokens into the strip.
set_input_delay {*}$outside -max 150 [get_ports {cfg_* rst_n scan_en test_mode}]
set_input_delay {*}$outside -min -30 [get_ports {cfg_* rst_n scan_en test_mode}]
set_output_delay {*}$outside -max 150 [get_ports {sts_* err_* ret_*}]
set_output_delay {*}$outside -min -30 [get_ports {sts_* err_* ret_*}]
