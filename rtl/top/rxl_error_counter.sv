// Saturating error counter

module rxl_error_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  lclk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic        saturated;
  logic        clock_enable;
  logic        gated_clk;
  logic [15:0] count_next;

  // Open the gate for a count below all ones, a clear or the reset
  assign saturated = &count;
  assign clock_enable = ((|step) && !saturated) || clear || !rst_n;

  rxl_clock_gate u_clock_gate (
    .clk         (lclk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Add the step
  // The gate is open only with a step and below all ones, so a single-bit
  // step always adds one and cannot wrap.
  if (STEP_WIDTH == 1) begin : g_single
    assign count_next = count + 16'd1;
  end else begin : g_multiple
    logic [16:0] sum;

    assign sum = {1'b0, count} + 17'(step);
    assign count_next = sum[16] ? 16'hFFFF : sum[15:0];
  end

  // Clear wins over a count in the same cycle
  always_ff @(posedge gated_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
