// Mutant 98 check without the token rule
`define MUTANT_MATCH
