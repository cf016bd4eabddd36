// Miter against the misread control
`define MUTANT_MODULE rxl_rx_buffer_misread
