// State one flit short of the mutant's under the token rule
`define TOKEN_RULE
`define NEAR_STATE
