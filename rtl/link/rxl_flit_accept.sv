// Header check and accept

module rxl_flit_accept (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] flit_pair,
  input  logic         locked,
  input  logic         lock_now,
  input  logic         unlock_now,
  input  logic         enter_run,
  input  logic         link_down,
  input  logic [7:0]   cfg_retry_timeout,
  output logic [1:0]   header_pass,
  output logic [1:0]   accept_valid,
  output logic [255:0] accept_flit,
  output logic         retry_pending,
  output logic [1:0]   err_crc,
  output logic         ret_retry,
  output logic         ret_accept,
  output logic [7:0]   ret_rrp
);

  logic [63:0]  header0;
  logic [63:0]  header1;
  logic [15:0]  crc0;
  logic [15:0]  crc1;
  logic         pass0;
  logic         pass1;

  logic [7:0]   expected;
  logic [7:0]   expected_plus_one;
  logic [7:0]   expected_plus_two;
  logic         in_order0;
  logic         in_order1;
  logic         accept0;
  logic         accept1;
  logic         error0;
  logic         error1;
  logic         pending_after0;
  logic         pending_next;

  logic [3:0]   retry_prescale;
  logic [7:0]   retry_units;
  logic         retry_expired;
  logic         retry_request;

  assign header0 = flit_pair[63:0];
  assign header1 = flit_pair[191:128];

  // Check both headers
  rxl_crc16 u_crc0 (
    .data (header0[47:0]),
    .crc  (crc0)
  );

  rxl_crc16 u_crc1 (
    .data (header1[47:0]),
    .crc  (crc1)
  );

  assign pass0 = (crc0 == header0[63:48]);
  assign pass1 = (crc1 == header1[63:48]);

  // Apply the sequence rules to slot 0
  assign expected_plus_one = expected + 8'd1;
  assign expected_plus_two = expected + 8'd2;
  assign in_order0 = (header0[7:0] == expected);
  assign accept0 = locked && pass0 && header0[8] && in_order0 && (!retry_pending || header0[9]);
  assign error0 = locked && !retry_pending && (!pass0 || (header0[8] && !in_order0));
  assign pending_after0 = (retry_pending && !accept0) || error0;

  // Apply them to slot 1 behind slot 0
  assign in_order1 = accept0 ? (header1[7:0] == expected_plus_one) : (header1[7:0] == expected);
  assign accept1 = locked && pass1 && header1[8] && in_order1 && (!pending_after0 || header1[9]);
  assign error1 = locked && !pending_after0 && (!pass1 || (header1[8] && !in_order1));
  assign pending_next = (pending_after0 && !accept1) || error1;

  // Time the retry-pending state while locked
  assign retry_expired = (retry_prescale == 4'd15) && (retry_units == cfg_retry_timeout);

  // Ask for a replay at every lock, since flits may have passed while hunting
  assign retry_request = error0 || error1 || (retry_pending && locked && retry_expired) || lock_now;

  // Restart from the registered request, one cycle late, so the timer is
  // kept off the header check path. The load of 1 makes up for the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || !retry_pending || !locked || lock_now) begin
      retry_prescale <= 4'd0;
      retry_units <= 8'd0;
    end else if (ret_retry) begin
      retry_prescale <= 4'd1;
      retry_units <= 8'd0;
    end else begin
      retry_prescale <= retry_prescale + 4'd1;
      if (retry_prescale == 4'd15) begin
        retry_units <= retry_units + 8'd1;
      end
    end
  end

  // Update the sequence state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 8'd0;
      ret_rrp <= 8'hff;
      retry_pending <= 1'b0;
    end else begin
      if (accept1) begin
        ret_rrp <= header1[7:0];
      end else if (accept0) begin
        ret_rrp <= header0[7:0];
      end

      if (accept0 && accept1) begin
        expected <= expected_plus_two;
      end else if (accept0 || accept1) begin
        expected <= expected_plus_one;
      end

      // Enter retry-pending whenever the aligner starts to hunt
      retry_pending <= (pending_next || enter_run || unlock_now) && !link_down;
    end
  end

  // Register the results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pass <= 2'b00;
      accept_valid <= 2'b00;
      err_crc <= 2'b00;
      ret_retry <= 1'b0;
      ret_accept <= 1'b0;
    end else begin
      header_pass <= {pass1, pass0};
      accept_valid <= {accept1, accept0};
      err_crc <= {locked && !pass1, locked && !pass0};
      ret_retry <= retry_request;
      ret_accept <= accept0 || accept1;
    end
  end

  always_ff @(posedge clk) begin
    accept_flit <= flit_pair;
  end

endmodule
