# agung_rxl floorplan settings

# Die and partition row, frozen at RTL freeze
# Partition origins step by 124.128 um, a whole number of M3 and M5 tracks, so that their pins stay on the top's
# tracks. The strip above the row is 16.09 um high. The die is 132,174.9 um2.
set partition_master rxl_link
set partition_count 8
set partition_width 113.994
set partition_height 114.75
set partition_margin 6.048
set partition_channel 10.134
set partition_south 2.0
set die_width 994.986
set die_height 132.84
set strip_halo 0.54

# Pins
set pin_table flow/agung_rxl/pins.tsv
set clock_port lclk

# Power grid
set power_pin_layer M9

# Reset pipeline
set reset_stage_prefix {u_reset_control.stage_rst_n[}
set partition_reset_prefix {u_reset_control.partition_rst_n[}
set partition_reset_pin rst_n

# Cells fixed over a partition stand in the lowest row at least this far above it, in um, clear of its grid halo
set fixed_row_clearance 2.0

# Slice registers that drive partition inputs, NUMBER standing for the partition's number
set slice_register_pattern {g_slice[NUMBER].u_slice.}
set slice_register_pins cfg_
