# agung_rxl floorplan settings

# Partition row
set partition_master rxl_link
set partition_count 8
set partition_margin 6.0
set partition_channel 10.0
set partition_south 2.0
set strip_height 16.0
set strip_halo 0.54

# Pins
set pin_layers {M3 M5}
set east_pin_layers {M4 M6}
set clock_port lclk

# Power grid
set power_pin_layer M9

# Reset pipeline
set reset_stage_prefix {u_reset_control.stage_rst_n[}
