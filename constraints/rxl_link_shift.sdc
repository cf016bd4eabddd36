# rxl_link scan shift constraints

source /opt/signoff/sdc.tcl

# Link clock
create_clock -name lclk -period 10000 [get_ports lclk]
set_clock_uncertainty -setup 28 [get_clocks lclk]
set_clock_uncertainty -hold 8 [get_clocks lclk]

# Test inputs
# Shift holds scan enable and test mode at 1.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Every port
# The tester's strobes sit 4 ns into the 10 ns cycle on both sides.
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
# Scan inputs come from the die's ports, so their minimum takes the clock offset and derate early, as in func.
set_input_delay {*}$outside -min -45 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
