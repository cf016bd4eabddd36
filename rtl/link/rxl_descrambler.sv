// Lane descrambler

module rxl_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic [15:0] line_word,
  output logic [15:0] data_word,
  output logic        check_error
);

  typedef enum logic [1:0] {
    SEED  = 2'd0,
    CHECK = 2'd1,
    RUN   = 2'd2
  } state_t;

  state_t      state;
  logic [1:0]  zero_count;
  logic [14:0] lfsr;
  logic [15:0] sequence_bits;
  logic [15:0] descrambled;
  logic        seed_usable;
  logic        word_zero;

  // Extend the state by 16 steps of s[n] = s[n-14] ^ s[n-15]
  // The last two steps fold in the first new bits, so no step depends on
  // more than three state bits.
  assign sequence_bits[13:0] = lfsr[13:0] ^ lfsr[14:1];
  assign sequence_bits[14] = lfsr[14] ^ lfsr[1] ^ lfsr[0];
  assign sequence_bits[15] = lfsr[2] ^ lfsr[0];

  assign descrambled = line_word ^ sequence_bits;
  assign word_zero = (descrambled == 16'h0000);
  assign seed_usable = (line_word[15:1] != 15'h0000);

  // A seed taken from flits or TS1 symbols fails on its first check word, so
  // only a failure after a good word counts as a lane error.
  assign check_error = (state == CHECK) && !word_zero && (zero_count != 2'd0);

  // Load or advance the sequence state
  always_ff @(posedge clk) begin
    if (state == SEED) begin
      lfsr <= line_word[15:1];
    end else begin
      lfsr <= sequence_bits[15:1];
    end
  end

  // Step the synchronization states
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      state <= SEED;
      zero_count <= 2'd0;
    end else begin
      case (state)
        SEED: begin
          zero_count <= 2'd0;
          if (seed_usable) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (!word_zero) begin
            state <= SEED;
            zero_count <= 2'd0;
          end else if (zero_count == 2'd3) begin
            state <= RUN;
          end else begin
            zero_count <= zero_count + 2'd1;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  // Pass zeros outside run
  always_ff @(posedge clk) begin
    if (state == RUN) begin
      data_word <= descrambled;
    end else begin
      data_word <= 16'h0000;
    end
  end

endmodule
