// Flit aligner hunt and lock

module rxl_flit_aligner (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic [1:0] header_pass,
  output logic [3:0] offset,
  output logic       locked,
  output logic       lock_now,
  output logic       unlock_now,
  output logic       hunt_timeout
);

  logic [1:0] wait_count;
  logic [1:0] pass_count;
  logic [1:0] fail_count;
  logic [8:0] hunt_count;
  logic       both_pass;
  logic       both_fail;

  assign both_pass = &header_pass;
  assign both_fail = ~|header_pass;
  assign lock_now = !locked && (wait_count == 2'd0) && both_pass && (pass_count == 2'd3);
  assign unlock_now = locked && both_fail && (fail_count == 2'd3);
  assign hunt_timeout = !locked && (hunt_count == 9'd511);

  // Hunt one offset at a time, lock on four good pairs in a row
  // The header results of a new offset arrive three cycles after it is
  // loaded (lane copy, flit select, header check), so they are skipped.
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      offset <= 4'd0;
      locked <= 1'b0;
      wait_count <= 2'd3;
      pass_count <= 2'd0;
      fail_count <= 2'd0;
    end else if (!locked) begin
      if (wait_count != 2'd0) begin
        wait_count <= wait_count - 2'd1;
      end else if (both_pass) begin
        pass_count <= pass_count + 2'd1;
        if (pass_count == 2'd3) begin
          locked <= 1'b1;
          fail_count <= 2'd0;
        end
      end else begin
        offset <= offset + 4'd1;
        wait_count <= 2'd3;
        pass_count <= 2'd0;
      end
    end else if (both_fail) begin
      fail_count <= fail_count + 2'd1;
      if (fail_count == 2'd3) begin
        locked <= 1'b0;
        wait_count <= 2'd3;
        pass_count <= 2'd0;
      end
    end else begin
      fail_count <= 2'd0;
    end
  end

  // Time the hunt
  always_ff @(posedge clk) begin
    if (!rst_n || hold || locked) begin
      hunt_count <= 9'd0;
    end else if (hunt_count != 9'd511) begin
      hunt_count <= hunt_count + 9'd1;
    end
  end

endmodule
