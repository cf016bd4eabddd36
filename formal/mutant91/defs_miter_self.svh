// Miter of the design against itself
`define MUTANT_MODULE rxl_rx_buffer
