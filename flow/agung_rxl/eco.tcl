# agung_rxl timing ECO settings

# Margins on the routed database, in ps
set eco_setup_margin 3
set eco_hold_margin 2
set eco_rounds 8

# Blocks whose paths the swaps pass over
set eco_skip_masters {rxl_link}
