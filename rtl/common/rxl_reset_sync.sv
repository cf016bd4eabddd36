// Reset synchronizer

module rxl_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;
  logic bypass_rst_n;
  logic hold_stage1;
  logic hold_stage2;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Bypass in test mode
  assign bypass_rst_n = test_mode ? test_rst_n : sync_stage2;

  // Retime through plain flops
  // The synchronizer output can fall anywhere in the cycle, so every
  // synchronous reset is taken from hold_stage2 only.
  always_ff @(posedge clk) begin
    hold_stage1 <= bypass_rst_n;
    hold_stage2 <= hold_stage1;
  end

  assign rst_n = hold_stage2;

endmodule
