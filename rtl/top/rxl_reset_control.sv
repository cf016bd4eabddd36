// Reset control

module rxl_reset_control (
  input  logic       lclk,
  input  logic       rclk,
  input  logic       lrst_n,
  input  logic       rrst_n,
  input  logic       test_mode,
  output logic       register_rst_n,
  output logic       strip_rst_n,
  output logic [7:0] link_rst_n,
  output logic [7:0] partition_rst_n
);

  logic [2:0] stage_rst_n;
  logic [3:0] pair_rst_n;

  // Synchronize each reset in its own domain
  rxl_reset_sync u_link_reset_sync (
    .clk         (lclk),
    .async_rst_n (lrst_n),
    .test_mode   (test_mode),
    .test_rst_n  (lrst_n),
    .rst_n       (strip_rst_n)
  );

  rxl_reset_sync u_register_reset_sync (
    .clk         (rclk),
    .async_rst_n (rrst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rrst_n),
    .rst_n       (register_rst_n)
  );

  // Pipeline the link reset west, one stage every two partitions
  // The register access path has its stages at the same places, so an
  // access never reaches a slice that is still in reset.
  always_ff @(posedge lclk) begin
    stage_rst_n[2] <= strip_rst_n;
    stage_rst_n[1] <= stage_rst_n[2];
    stage_rst_n[0] <= stage_rst_n[1];
  end

  assign pair_rst_n = {strip_rst_n, stage_rst_n};

  // Drive each slice from its pair's stage
  for (genvar link = 0; link < 8; link++) begin : g_link
    assign link_rst_n[link] = pair_rst_n[link / 2];
  end

  // Register each partition's reset beside its pin
  // The stage keeps the wire from the pair's stage, or from the synchronizer for the east pair, out of the
  // partition's reset budget. A partition leaves reset one cycle after its slice, so its first events reach a
  // running slice. Each bit is a register of its own, because synthesis narrows a wider register whose top bits
  // repeat, and would merge the east pair's two stages.
  for (genvar link = 0; link < 8; link++) begin : g_partition
    always_ff @(posedge lclk) begin
      partition_rst_n[link] <= link_rst_n[link];
    end
  end

endmodule
