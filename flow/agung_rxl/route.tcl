# agung_rxl clock tree and routing settings

# Strip tree
# In the strip, 16 um tall and 1000 um long, clusters of 20 sinks within 40 um gave leaf nets of up to 237 um, and
# 124 clock pins over the 60 ps slew limit at TT (signoff, full-top1). Clusters of 10 within 20 um, and leaf nets
# still wider than 60 um split among clones of their buffer, left one pin over at placement and kept the registers'
# spread at TT within 47 ps of the mean but for 9 of 3,980 (scratch runs on the placed database).
set cts_buffers {BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_cluster_size 10
set cts_cluster_diameter 20
set cts_leaf_span 60

# A clock buffer drives no load farther than this, in x plus y
# At 307 um, the longest net of the clean-10 tree ran 256 um on M4 and gave 381 ps of slew at SS, against 320. The
# next longest, 293 um, gave 169 ps.
set cts_wire_reach 200

# Port registers standing this far after the strip's mean at SS move up a stage of the tree
# At 25 ps, the token return's registers stood up to 44.4 ps after the mean at global route, against sign-off's
# 47.05 ps (top-8 tree), and the register access's 62.4 ps at sign-off (run top-6).
set port_register_advance_ps 15

# Partition trunk
# A repeater every 62 um keeps the trunk's slew low on M5 to M7, and every branch of the tree has the same length.
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 62.5
set delay_buffer BUFx4_ASAP7_75t_L
set delay_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f}
set balance_tolerance_ps 10

# At global route the trunk is balanced again only beyond this offset
# A delay buffer added or taken out of the tree during the incremental route leaves the timer's parasitics
# inconsistent, and the next repair stops with EST-0104 (run top-5). The tree stage's balance then stands.
set route_balance_tolerance_ps 15

# The partitions' capture flops stand this far after the strip's mean at SS
# Sign-off refers the PHY budget to the register nearest the mean, late-derated, while the partitions' capture clock
# is early-derated: at a balance of -4 ps the PHY inputs missed setup by up to 17.7 ps at SS and kept 50 ps of hold at
# FF, and the strip's paths into the partitions missed by up to 24.5 ps (full-top1). A later capture gains both.
set balance_target_ps 20

# Partition ports buffered in the strip
# The partitions' scan ports cross the strip to the north edge, so they take a port buffer there and hold repair on
# the partition's side: with a straight wire, scan_in kept only 13 ps of hold at FF (full-top1).
set buffered_partition_ports {scan_in* scan_out*}

# Repair after the tree
# Hold repaired at global route with 5 ps to spare missed by up to 16 ps after detailed routing (full-top1), on scan
# paths between gated and free branches of the strip's tree.
set setup_margin 10
set hold_margin 12
set hold_cells {HB4xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL}
set max_wire_length 100

# Global route
set route_adjustment 0.25

# Detailed route
set antenna_rounds 3

# Fill
# Each flavor needs fill of its own, because the placer matches the implant of the cells on either side.
set fill_cells {}
foreach flavor {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

# Partition views by corner
# Placement times the partition by its placed view, which has ideal clocks. From the clock tree on, the top takes the
# routed views, which report the partition's own insertion delay, one view for each corner.
set partition_views {
    SS build/rxl_link/views/rxl_link_SS.lib TT build/rxl_link/views/rxl_link_TT.lib FF build/rxl_link/views/rxl_link_FF.lib
}
