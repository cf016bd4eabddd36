# agung_rxl clock tree and routing settings under the kit update

source flow/agung_rxl/route.tcl

# Partition views of the partition's ECO, one for each corner
set partition_views {
    SS build/rxl_link_eco/views/rxl_link_SS.lib TT build/rxl_link_eco/views/rxl_link_TT.lib
    FF build/rxl_link_eco/views/rxl_link_FF.lib
}

# Setup margin of the repair on the routed database, in ps
# The flavor swaps after it cannot speed a path whose cells are all SLVT already, as the strip's cross-slice paths
# were in run kit-eco-6.
set route_setup_margin 8
