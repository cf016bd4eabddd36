// Lane deskew FIFO

module rxl_deskew_fifo #(
  parameter int DESKEW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,
  input  logic [15:0] symbol,
  input  logic        symbol_valid,
  input  logic        armed,
  input  logic        reading,
  output logic        arm_ready,
  output logic        write_next,
  output logic        at_last,
  output logic [15:0] read_word,
  output logic        read_eot
);

  localparam int POINTER_WIDTH = (DESKEW_DEPTH > 8) ? 4 : 3;
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DESKEW_DEPTH - 1);
  localparam logic [10:0] TS1_PATTERN = 11'h59c;
  localparam logic [15:0] EOT_SYMBOL = 16'hc3a5;

  logic                          is_ts1;
  logic                          first_symbol;
  logic                          started;
  logic [POINTER_WIDTH-1:0]      write_pointer;
  logic [POINTER_WIDTH-1:0]      read_pointer;
  logic [DESKEW_DEPTH-1:0]       word_enable;
  logic [DESKEW_DEPTH-1:0][15:0] stored;

  // Flag the symbols that matter for arming and for the start
  assign is_ts1 = symbol_valid && (symbol[15:5] == TS1_PATTERN);
  assign arm_ready = is_ts1 && symbol[4];
  assign first_symbol = is_ts1 && (symbol[4:0] == 5'd0);
  assign write_next = started || (armed && first_symbol);
  assign at_last = started && (write_pointer == LAST);

  // Start at sequence 0, then write every cycle
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      started <= 1'b0;
      write_pointer <= '0;
    end else if (write_next) begin
      started <= 1'b1;
      if (write_pointer == LAST) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // Store each word behind its own clock gate
  for (genvar k = 0; k < DESKEW_DEPTH; k++) begin : g_word
    logic word_clk;
    logic [15:0] word_q;

    assign word_enable[k] = write_next && (write_pointer == POINTER_WIDTH'(k));

    rxl_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= symbol;
    end

    assign stored[k] = word_q;
  end

  // Advance the read pointer copy once the link reads
  always_ff @(posedge clk) begin
    if (!rst_n || hold || !reading) begin
      read_pointer <= '0;
    end else if (read_pointer == LAST) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // Register the read word
  always_ff @(posedge clk) begin
    read_word <= stored[read_pointer];
  end

  assign read_eot = (read_word == EOT_SYMBOL);

endmodule
