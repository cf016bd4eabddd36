// Lane slice

module rxl_lane #(
  parameter int DESKEW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,
  input  logic [15:0] phy_word,
  input  logic        armed,
  input  logic        reading,
  input  logic [3:0]  flit_offset,
  output logic        phy_lock,
  output logic        lane_error,
  output logic        arm_ready,
  output logic        write_next,
  output logic        at_last,
  output logic        read_eot,
  output logic [15:0] pair_slice
);

  logic [15:0] captured;
  logic [15:0] data_word;
  logic        check_error;
  logic [15:0] symbol;
  logic        symbol_valid;
  logic        mismatch;
  logic [15:0] read_word;
  logic [15:0] older_read_word;
  logic [3:0]  offset_copy;

  // Capture the PHY word
  always_ff @(posedge clk) begin
    captured <= phy_word;
  end

  rxl_descrambler u_descrambler (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (hold),
    .line_word   (captured),
    .data_word   (data_word),
    .check_error (check_error)
  );

  rxl_bit_aligner u_bit_aligner (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (hold),
    .data_word    (data_word),
    .symbol       (symbol),
    .symbol_valid (symbol_valid),
    .locked       (phy_lock),
    .mismatch     (mismatch)
  );

  assign lane_error = check_error || mismatch;

  rxl_deskew_fifo #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_deskew_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (hold),
    .scan_en      (scan_en),
    .symbol       (symbol),
    .symbol_valid (symbol_valid),
    .armed        (armed),
    .reading      (reading),
    .arm_ready    (arm_ready),
    .write_next   (write_next),
    .at_last      (at_last),
    .read_word    (read_word),
    .read_eot     (read_eot)
  );

  // Select this lane's bits of the flit pair
  // The offset copy is loaded one cycle ahead, so no single register drives
  // the select trees of all lanes.
  always_ff @(posedge clk) begin
    offset_copy <= flit_offset;
    older_read_word <= read_word;
  end

  always_ff @(posedge clk) begin
    pair_slice <= 16'({read_word, older_read_word} >> offset_copy);
  end

endmodule
