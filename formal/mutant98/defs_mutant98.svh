// Mutant 98 check under the token rule
`define TOKEN_RULE
`define MUTANT_MATCH
`define INVARIANTS
