# agung_rxl routed ECO settings (flow/top_route_eco.tcl)

# A buffer goes in beside a load whose driver cannot grow; a hold cell goes ahead of an endpoint whose hold slack is
# under the margin at either corner, where its setup slack exceeds what the cell takes at SS.
set slew_buffer BUFx4_ASAP7_75t_SL
set route_eco_hold_margin 2
set route_eco_hold_cell HB1xp67_ASAP7_75t_SL
set route_eco_hold_setup_ps 60
