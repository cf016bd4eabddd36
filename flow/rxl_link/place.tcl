# rxl_link placement settings

# Routing layers
# M1 carries only cell pins and rails, so signals start on M2.
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# Global placement
# Routability-driven placement is off, since global routing of the placed level shows no overflow.
set place_density 0.60
set place_routability 0

# Repair
# repair_design strings a long chain of buffers on a net like scan_en unless a fanout limit makes it build a tree.
set max_fanout 24
set repair_setup 1
