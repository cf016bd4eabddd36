// Miter against mutant 91
`define MUTANT_MODULE rxl_rx_buffer_m91
