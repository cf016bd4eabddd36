// Misread control, single copy
`define EMPTY_MATCH carry_state == CARRY_EMPTY
`define EVEN_MATCH 1'b1
