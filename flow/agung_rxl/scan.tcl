# agung_rxl scan settings

# Chains by clock, named by their scan_in and scan_out bits
set scan_chains {
    lclk {64 65 66 67 68 69 70 71}
    rclk {72}
}

# Order along the chains
# The strip is long and thin and its scan ports are at the east end, so each chain runs west and back, interleaved
# with the others, to keep both ends near its ports.
set scan_order loops
