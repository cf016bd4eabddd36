// Full buffer reached under the token rule
`define TOKEN_RULE
`define FULL_LIMIT
