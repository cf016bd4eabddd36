# agung_rxl clock tree and routing settings

# Strip tree
set cts_buffers {BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 40

# Partition trunk
# A repeater every 62 um keeps the trunk's slew low on M5 to M7, and every branch of the tree has the same length.
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 62.5
set delay_buffer BUFx4_ASAP7_75t_L
set balance_tolerance_ps 10

# Repair after the tree
set setup_margin 10
set hold_margin 5
set hold_cells {HB4xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL}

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
