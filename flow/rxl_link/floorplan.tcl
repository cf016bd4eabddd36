# rxl_link floorplan settings

# Core
# The core is sized from the synthesized cells and macros and is then held.
set core_utilization 0.52
set core_aspect 1.0
set core_margin 0.27

# Macros
# Bank 0 is mirrored so that its pins, on the macro's west edge, face the column.
set macro_halo 2.0
set macro_places {
    *bank0* {north-west MY}
    *bank1* {north-east R0}
}

# Pins
set pin_layers {M3 M5}
set south_pins {phy_rxd phy_lock}
set lanes 16
set clock_port lclk

# Power grid
set power_pin_layer M6
