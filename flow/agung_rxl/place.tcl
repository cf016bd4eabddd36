# agung_rxl placement settings

# Routing layers
# M1 carries only cell pins and rails, so signals start on M2.
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Global placement
# Routability-driven placement is off, since global routing of the placed level shows no overflow. The strip is about
# a quarter full, and at a density of 0.6 its cells crowd into columns of 55% over the partitions' pins, where the
# detailed router's first pass left 9,000 violations on M2 and M3.
set place_density 0.35
set place_routability 0

# Repair
# repair_design strings a long chain of buffers on a net like scan_en unless a fanout limit makes it build a tree.
set max_fanout 24
set repair_setup 1
