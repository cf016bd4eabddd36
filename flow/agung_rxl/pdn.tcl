# agung_rxl power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip cells, the upper mesh and the bump layer
# Fed at the bumps alone, the first grid (M7 straps every 10.8 um, M8 1.6 um every 10 um, one 1.6 um M9 strap per
# bump column) dropped 3.9% on VSS and 2.7% on VDD against the top's 2% (full-top1). Grid trials on the floorplan,
# with the partitions' power as the loads, put most of the drop in M8 and M7: M8 at 1.6 um every 5.2 um, M7 straps
# every 5.4 um, and five M9 straps a bump column took VSS from 4.2% to 1.5% and VDD to 1.6% there. The straps stay at
# the 1.6 um that has passed the deck, 1 um apart.
# M9 columns alternate VDD and VSS every 25 um, so that each rail has a column under its bumps on the 50 um pitch.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
foreach step {-5.2 -2.6 0.0 2.6 5.2} {
    add_pdn_stripe -grid core -layer M9 -nets VSS -width 1.6 -pitch 50.0 -offset [expr {24.2 + $step}]
    add_pdn_stripe -grid core -layer M9 -nets VDD -width 1.6 -pitch 50.0 -offset [expr {49.2 + $step}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants wider cut spacing on V6 and V8 than pdngen's default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions, landed from the M7 straps onto their M6 pins
define_pdn_grid -name partition -macro -cells rxl_link -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
