# rxl_link timing view settings

# Input slews that the partition's views assume, first match first
# The views' setup arcs are taken at these slews, and each input carries its slew as max_transition, so that the top
# must keep to it. At run top-3 the top's edges at the partition pins reached 15.6 ps on phy_rxd (the SDC's driver at
# the die's port), 50 ps on the scan inputs, 153 ps on rst_n and 318 ps on the configuration inputs, where the slow
# edge cost the partition's port buffers up to 34 ps that the view did not show. 60 ps costs the setup arcs 9 to 23 ps.
set view_input_slews {phy_rxd* 25 * 60}
