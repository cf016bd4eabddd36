// Mutant 91 check
`define EMPTY_MATCH 1'b1
`define EVEN_MATCH !write_pointer[0]
