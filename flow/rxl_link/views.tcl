# rxl_link timing view settings

# Input slews that the partition's views assume, first match first
# The views' setup arcs are taken at these slews, and each input carries its slew as max_transition, so that the top
# must keep to it. The top's edges at the partition pins in run top-4 were 15.6 ps on phy_rxd, 32.6 ps on vs_credit,
# 31.3 ps on the scan inputs and up to 64.6 ps on the configuration inputs, where 60 ps is the limit. Slews above the
# top's made the views miss where flat timing passed (phy_rxd -14.8 ps against +1.7 ps at 25 ps).
set view_input_slews {phy_rxd* 20 vs_credit* 40 scan_in* 40 * 60}

# Views whose outputs give their earliest paths, for the top's hold
set view_earliest_outputs {FF}
