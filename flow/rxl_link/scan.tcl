# rxl_link scan settings

# Chains by clock, named by their scan_in and scan_out bits
set scan_chains {
    lclk {0 1 2 3 4 5 6 7}
}

# Order along the chains
# Each chain takes one strip of the partition from west to east, out from the north edge and back.
set scan_order strips
