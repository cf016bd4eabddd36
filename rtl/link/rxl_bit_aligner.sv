// Lane bit aligner

module rxl_bit_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic [15:0] data_word,
  output logic [15:0] symbol,
  output logic        symbol_valid,
  output logic        locked,
  output logic        mismatch
);

  localparam logic [10:0] TS1_PATTERN = 11'h59c;
  localparam logic [15:0] EOT_SYMBOL = 16'hc3a5;

  logic [15:0] older_word;
  logic [31:0] window;
  logic [15:0] match;
  logic [3:0]  lowest_match;
  logic        any_match;
  logic [3:0]  candidate;
  logic [1:0]  match_count;
  logic        lock_now;

  logic        is_ts1;
  logic        is_eot;
  logic        eot_seen;
  logic [15:0] next_symbol;
  logic [4:0]  expected_sequence;
  logic        in_order;

  // Keep the previous word as the older half of the window
  always_ff @(posedge clk) begin
    older_word <= data_word;
  end

  assign window = {data_word, older_word};

  // Compare every offset with the TS1 pattern
  always_comb begin
    for (int o = 0; o < 16; o++) begin
      match[o] = (window[o + 5 +: 11] == TS1_PATTERN);
    end
  end

  // Pick the lowest matching offset
  always_comb begin
    lowest_match = 4'd0;
    for (int o = 15; o >= 0; o--) begin
      if (match[o]) begin
        lowest_match = 4'(o);
      end
    end
  end

  assign any_match = |match;

  // Lock after four matches in a row at the same offset
  assign lock_now = !locked && any_match && (match_count == 2'd3) && (lowest_match == candidate);

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      candidate <= 4'd0;
      match_count <= 2'd0;
      locked <= 1'b0;
    end else if (lock_now) begin
      locked <= 1'b1;
    end else if (!locked) begin
      if (!any_match) begin
        match_count <= 2'd0;
      end else if (match_count != 2'd0 && lowest_match == candidate) begin
        match_count <= match_count + 2'd1;
      end else begin
        candidate <= lowest_match;
        match_count <= 2'd1;
      end
    end
  end

  // Select the symbol at the candidate offset, which freezes at lock
  assign next_symbol = 16'(window >> candidate);

  always_ff @(posedge clk) begin
    symbol <= next_symbol;
  end

  // The symbol of the locking cycle is already valid
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= locked || lock_now;
    end
  end

  // Check the TS1 sequence until the first EOT
  assign is_ts1 = (next_symbol[15:5] == TS1_PATTERN);
  assign is_eot = (next_symbol == EOT_SYMBOL);
  assign in_order = (next_symbol[4:0] == expected_sequence);
  assign mismatch = locked && !eot_seen && !is_eot && !(is_ts1 && in_order);

  // Load the expected number at lock, then advance it every cycle
  // A corrupted symbol still advances it, so that one bad symbol counts one
  // error and not two.
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      eot_seen <= 1'b0;
      expected_sequence <= 5'd0;
    end else if (lock_now) begin
      expected_sequence <= next_symbol[4:0] + 5'd1;
    end else if (locked && !eot_seen) begin
      if (is_eot) begin
        eot_seen <= 1'b1;
      end
      expected_sequence <= expected_sequence + 5'd1;
    end
  end

endmodule
