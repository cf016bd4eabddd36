// Deskew control

module rxl_deskew_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic [15:0] arm_ready,
  input  logic [15:0] write_next,
  input  logic [15:0] at_last,
  input  logic [15:0] read_eot,
  output logic        armed,
  output logic        reading,
  output logic [15:0] overflow,
  output logic        training_end
);

  logic       read_valid;
  logic       all_eot;
  logic [2:0] eot_count;

  // Arm once every lane sits in the second half of the TS1 period
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      armed <= 1'b0;
    end else if (&arm_ready) begin
      armed <= 1'b1;
    end
  end

  // Start reading in the cycle after the last lane has written address 0
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      reading <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (&write_next) begin
        reading <= 1'b1;
      end
      read_valid <= reading;
    end
  end

  // Flag lanes about to fill the FIFO before every lane has started
  assign overflow = reading ? 16'h0000 : at_last;

  // Count read words that hold EOT on every lane
  assign all_eot = &read_eot;
  assign training_end = read_valid && (eot_count == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      eot_count <= 3'd0;
    end else if (read_valid) begin
      if (!all_eot) begin
        eot_count <= 3'd0;
      end else if (eot_count != 3'd4) begin
        eot_count <= eot_count + 3'd1;
      end
    end
  end

endmodule
