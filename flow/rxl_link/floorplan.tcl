# rxl_link floorplan settings

# Core, frozen at RTL freeze
# The synthesized cells and macros at freeze filled 52% of this core. The north edge lies on the M4 track grid, so
# that the SRAMs flush with it keep their M4 pins on track. The die is 13,080.8 um2.
set core_width 113.454
set core_height 114.21
set core_margin 0.27

# Macros, flush with the north-west and north-east corners of the core
# Bank 0 is mirrored so that its pins, on the macro's west edge, face the column.
set macro_halo 2.0
set macro_places {
    *bank0* {0.270 67.680 MY}
    *bank1* {80.474 67.680 R0}
}

# Pins
# The PHY pins stand under their lane slices in lane order, and the rest in the column between the SRAMs.
set pin_table flow/rxl_link/pins.tsv

# Power grid
set power_pin_layer M6
