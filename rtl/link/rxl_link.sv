// Link receive partition

module rxl_link #(
  parameter int DESKEW_DEPTH = 6
) (
  input  logic         lclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [255:0] phy_rxd,
  output logic [15:0]  phy_lock,
  output logic [255:0] vs_flit,
  output logic [1:0]   vs_valid,
  input  logic [1:0]   vs_credit,
  input  logic         cfg_enable,
  input  logic         cfg_retrain,
  input  logic [7:0]   cfg_retry_timeout,
  input  logic [7:0]   cfg_train_timeout,
  input  logic         cfg_train_taken,
  output logic [1:0]   sts_state,
  output logic         sts_flit_lock,
  output logic         sts_retry_pending,
  output logic [3:0]   sts_flit_offset,
  output logic [15:0]  sts_lane_lock,
  output logic [15:0]  err_lane,
  output logic [1:0]   err_crc,
  output logic [1:0]   ret_tokens,
  output logic [7:0]   ret_rrp,
  output logic         ret_accept,
  output logic         ret_retry,
  output logic         ret_train
);

  logic               lanes_hold;
  logic               aligner_hold;
  logic               link_down;
  logic               armed;
  logic               reading;
  logic               training_end;
  logic [15:0]        overflow;
  logic [15:0]        lane_error;
  logic [15:0]        arm_ready;
  logic [15:0]        write_next;
  logic [15:0]        at_last;
  logic [15:0]        read_eot;
  logic [15:0][15:0]  pair_slice;
  logic [255:0]       flit_pair;
  logic [3:0]         flit_offset;
  logic               flit_locked;
  logic               lock_now;
  logic               unlock_now;
  logic               enter_run;
  logic               hunt_timeout;
  logic [1:0]         header_pass;
  logic [1:0]         accept_valid;
  logic [255:0]       accept_flit;
  logic               unused_test;

  // Scan chains are stitched by the flow
  assign scan_out = 8'h00;
  assign unused_test = ^{scan_in, test_mode};

  // Lane slices
  for (genvar n = 0; n < 16; n++) begin : g_lane
    rxl_lane #(
      .DESKEW_DEPTH (DESKEW_DEPTH)
    ) u_lane (
      .clk         (lclk),
      .rst_n       (rst_n),
      .hold        (lanes_hold),
      .scan_en     (scan_en),
      .phy_word    (phy_rxd[n*16 +: 16]),
      .armed       (armed),
      .reading     (reading),
      .flit_offset (flit_offset),
      .phy_lock    (phy_lock[n]),
      .lane_error  (lane_error[n]),
      .arm_ready   (arm_ready[n]),
      .write_next  (write_next[n]),
      .at_last     (at_last[n]),
      .read_eot    (read_eot[n]),
      .pair_slice  (pair_slice[n])
    );
  end

  // Interleave the lane slices into two flits
  // Lane n carries flit bit 16 t + n at bit time t of the pair.
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      for (int t = 0; t < 8; t++) begin
        flit_pair[16*t + n] = pair_slice[n][t];
        flit_pair[128 + 16*t + n] = pair_slice[n][8 + t];
      end
    end
  end

  rxl_deskew_control u_deskew_control (
    .clk          (lclk),
    .rst_n        (rst_n),
    .hold         (lanes_hold),
    .arm_ready    (arm_ready),
    .write_next   (write_next),
    .at_last      (at_last),
    .read_eot     (read_eot),
    .armed        (armed),
    .reading      (reading),
    .overflow     (overflow),
    .training_end (training_end)
  );

  rxl_link_control u_link_control (
    .clk               (lclk),
    .rst_n             (rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_retrain       (cfg_retrain),
    .cfg_train_taken   (cfg_train_taken),
    .cfg_train_timeout (cfg_train_timeout),
    .training_end      (training_end),
    .deskew_overflow   (|overflow),
    .hunt_timeout      (hunt_timeout),
    .state             (sts_state),
    .lanes_hold        (lanes_hold),
    .aligner_hold      (aligner_hold),
    .link_down         (link_down),
    .enter_run         (enter_run),
    .ret_train         (ret_train)
  );

  rxl_flit_aligner u_flit_aligner (
    .clk          (lclk),
    .rst_n        (rst_n),
    .hold         (aligner_hold),
    .header_pass  (header_pass),
    .offset       (flit_offset),
    .locked       (flit_locked),
    .lock_now     (lock_now),
    .unlock_now   (unlock_now),
    .hunt_timeout (hunt_timeout)
  );

  rxl_flit_accept u_flit_accept (
    .clk               (lclk),
    .rst_n             (rst_n),
    .flit_pair         (flit_pair),
    .locked            (flit_locked),
    .lock_now          (lock_now),
    .unlock_now        (unlock_now),
    .enter_run         (enter_run),
    .link_down         (link_down),
    .cfg_retry_timeout (cfg_retry_timeout),
    .header_pass       (header_pass),
    .accept_valid      (accept_valid),
    .accept_flit       (accept_flit),
    .retry_pending     (sts_retry_pending),
    .err_crc           (err_crc),
    .ret_retry         (ret_retry),
    .ret_accept        (ret_accept),
    .ret_rrp           (ret_rrp)
  );

  rxl_rx_buffer u_rx_buffer (
    .clk          (lclk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accept_valid (accept_valid),
    .accept_flit  (accept_flit),
    .vs_credit    (vs_credit),
    .vs_flit      (vs_flit),
    .vs_valid     (vs_valid),
    .ret_tokens   (ret_tokens)
  );

  assign sts_flit_lock = flit_locked;
  assign sts_flit_offset = flit_offset;

  // Register the lane status and error pulses
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      sts_lane_lock <= 16'h0000;
      err_lane <= 16'h0000;
    end else begin
      sts_lane_lock <= phy_lock;
      err_lane <= lane_error | overflow;
    end
  end

endmodule
