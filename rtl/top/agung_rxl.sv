// Agung-RXL top level

module agung_rxl (
  input  logic          lclk,
  input  logic          rclk,
  input  logic          lrst_n,
  input  logic          rrst_n,

  // PHY
  input  logic [2047:0] phy_rxd,
  output logic [127:0]  phy_lock,

  // Vault switch
  output logic [2047:0] vs_flit,
  output logic [15:0]   vs_valid,
  input  logic [15:0]   vs_credit,

  // Token return
  output logic          tk_valid,
  input  logic          tk_ready,
  output logic [2:0]    tk_link,
  output logic [8:0]    tk_tokens,
  output logic [7:0]    tk_rrp,
  output logic          tk_retry,
  output logic          tk_train,

  // Register port
  input  logic          rp_req,
  input  logic          rp_we,
  input  logic [15:0]   rp_addr,
  input  logic [31:0]   rp_wdata,
  output logic          rp_ack,
  output logic [31:0]   rp_rdata,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [72:0]   scan_in,
  output logic [72:0]   scan_out
);

  logic                 unused_bits;
  logic                 register_rst_n;
  logic                 strip_rst_n;
  logic [7:0]           link_rst_n;
  logic [7:0]           partition_rst_n;

  logic [7:0]           cfg_enable;
  logic [7:0]           cfg_retrain;
  logic [7:0][7:0]      cfg_retry_timeout;
  logic [7:0][7:0]      cfg_train_timeout;
  logic [7:0]           cfg_train_taken;
  logic [7:0][1:0]      sts_state;
  logic [7:0]           sts_flit_lock;
  logic [7:0]           sts_retry_pending;
  logic [7:0][3:0]      sts_flit_offset;
  logic [7:0][15:0]     sts_lane_lock;
  logic [7:0][15:0]     err_lane;
  logic [7:0][1:0]      err_crc;
  logic [7:0][1:0]      ret_tokens;
  logic [7:0][7:0]      ret_rrp;
  logic [7:0]           ret_accept;
  logic [7:0]           ret_retry;
  logic [7:0]           ret_train;

  logic                 request;
  logic                 request_write;
  logic [15:0]          request_address;
  logic [17:0]          request_data;
  logic                 acknowledge;
  logic [31:0]          read_data;

  // Strip paths
  // Element l + 1 enters slice l from the east and element l leaves it to
  // the west, so the access and the taken pulse enter at 8; the read data
  // and the events enter at 0 and leave at 8.
  logic [8:0]           taken_valid;
  logic [8:0][2:0]      taken_link;
  logic [8:0]           access_valid;
  logic [8:0]           access_write;
  logic [8:0][15:0]     access_address;
  logic [8:0][17:0]     access_data;
  logic [8:0]           readback_valid;
  logic [8:0][31:0]     readback_data;
  logic [8:0][7:0][1:0] event_tokens;
  logic [8:0][7:0][7:0] event_rrp;
  logic [8:0][7:0]      event_accept;
  logic [8:0][7:0]      event_retry;
  logic [8:0][7:0]      event_train;

  // Synchronize and distribute the resets
  rxl_reset_control u_reset_control (
    .lclk           (lclk),
    .rclk           (rclk),
    .lrst_n         (lrst_n),
    .rrst_n         (rrst_n),
    .test_mode      (test_mode),
    .register_rst_n (register_rst_n),
    .strip_rst_n    (strip_rst_n),
    .link_rst_n     (link_rst_n),
    .partition_rst_n (partition_rst_n)
  );

  // Link partitions, west to east
  rxl_link u_link0 (
    .lclk              (lclk),
    .rst_n             (partition_rst_n[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .phy_rxd           (phy_rxd[255:0]),
    .phy_lock          (phy_lock[15:0]),
    .vs_flit           (vs_flit[255:0]),
    .vs_valid          (vs_valid[1:0]),
    .vs_credit         (vs_credit[1:0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_retrain       (cfg_retrain[0]),
    .cfg_retry_timeout (cfg_retry_timeout[0]),
    .cfg_train_timeout (cfg_train_timeout[0]),
    .cfg_train_taken   (cfg_train_taken[0]),
    .sts_state         (sts_state[0]),
    .sts_flit_lock     (sts_flit_lock[0]),
    .sts_retry_pending (sts_retry_pending[0]),
    .sts_flit_offset   (sts_flit_offset[0]),
    .sts_lane_lock     (sts_lane_lock[0]),
    .err_lane          (err_lane[0]),
    .err_crc           (err_crc[0]),
    .ret_tokens        (ret_tokens[0]),
    .ret_rrp           (ret_rrp[0]),
    .ret_accept        (ret_accept[0]),
    .ret_retry         (ret_retry[0]),
    .ret_train         (ret_train[0])
  );

  rxl_link u_link1 (
    .lclk              (lclk),
    .rst_n             (partition_rst_n[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .phy_rxd           (phy_rxd[511:256]),
    .phy_lock          (phy_lock[31:16]),
    .vs_flit           (vs_flit[511:256]),
    .vs_valid          (vs_valid[3:2]),
    .vs_credit         (vs_credit[3:2]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_retrain       (cfg_retrain[1]),
    .cfg_retry_timeout (cfg_retry_timeout[1]),
    .cfg_train_timeout (cfg_train_timeout[1]),
    .cfg_train_taken   (cfg_train_taken[1]),
    .sts_state         (sts_state[1]),
    .sts_flit_lock     (sts_flit_lock[1]),
    .sts_retry_pending (sts_retry_pending[1]),
    .sts_flit_offset   (sts_flit_offset[1]),
    .sts_lane_lock     (sts_lane_lock[1]),
    .err_lane          (err_lane[1]),
    .err_crc           (err_crc[1]),
    .ret_tokens        (ret_tokens[1]),
    .ret_rrp           (ret_rrp[1]),
    .ret_accept        (ret_accept[1]),
    .ret_retry         (ret_retry[1]),
    .ret_train         (ret_train[1])
  );

  rxl_link u_link2 (
    .lclk              (lclk),
    .rst_n             (partition_rst_n[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .phy_rxd           (phy_rxd[767:512]),
    .phy_lock          (phy_lock[47:32]),
    .vs_flit           (vs_flit[767:512]),
    .vs_valid          (vs_valid[5:4]),
    .vs_credit         (vs_credit[5:4]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_retrain       (cfg_retrain[2]),
    .cfg_retry_timeout (cfg_retry_timeout[2]),
    .cfg_train_timeout (cfg_train_timeout[2]),
    .cfg_train_taken   (cfg_train_taken[2]),
    .sts_state         (sts_state[2]),
    .sts_flit_lock     (sts_flit_lock[2]),
    .sts_retry_pending (sts_retry_pending[2]),
    .sts_flit_offset   (sts_flit_offset[2]),
    .sts_lane_lock     (sts_lane_lock[2]),
    .err_lane          (err_lane[2]),
    .err_crc           (err_crc[2]),
    .ret_tokens        (ret_tokens[2]),
    .ret_rrp           (ret_rrp[2]),
    .ret_accept        (ret_accept[2]),
    .ret_retry         (ret_retry[2]),
    .ret_train         (ret_train[2])
  );

  rxl_link u_link3 (
    .lclk              (lclk),
    .rst_n             (partition_rst_n[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .phy_rxd           (phy_rxd[1023:768]),
    .phy_lock          (phy_lock[63:48]),
    .vs_flit           (vs_flit[1023:768]),
    .vs_valid          (vs_valid[7:6]),
    .vs_credit         (vs_credit[7:6]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_retrain       (cfg_retrain[3]),
    .cfg_retry_timeout (cfg_retry_timeout[3]),
    .cfg_train_timeout (cfg_train_timeout[3]),
    .cfg_train_taken   (cfg_train_taken[3]),
    .sts_state         (sts_state[3]),
    .sts_flit_lock     (sts_flit_lock[3]),
    .sts_retry_pending (sts_retry_pending[3]),
    .sts_flit_offset   (sts_flit_offset[3]),
    .sts_lane_lock     (sts_lane_lock[3]),
    .err_lane          (err_lane[3]),
    .err_crc           (err_crc[3]),
    .ret_tokens        (ret_tokens[3]),
    .ret_rrp           (ret_rrp[3]),
    .ret_accept        (ret_accept[3]),
    .ret_retry         (ret_retry[3]),
    .ret_train         (ret_train[3])
  );

  rxl_link u_link4 (
    .lclk              (lclk),
    .rst_n             (partition_rst_n[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[39:32]),
    .scan_out          (scan_out[39:32]),
    .phy_rxd           (phy_rxd[1279:1024]),
    .phy_lock          (phy_lock[79:64]),
    .vs_flit           (vs_flit[1279:1024]),
    .vs_valid          (vs_valid[9:8]),
    .vs_credit         (vs_credit[9:8]),
    .cfg_enable        (cfg_enable[4]),
    .cfg_retrain       (cfg_retrain[4]),
    .cfg_retry_timeout (cfg_retry_timeout[4]),
    .cfg_train_timeout (cfg_train_timeout[4]),
    .cfg_train_taken   (cfg_train_taken[4]),
    .sts_state         (sts_state[4]),
    .sts_flit_lock     (sts_flit_lock[4]),
    .sts_retry_pending (sts_retry_pending[4]),
    .sts_flit_offset   (sts_flit_offset[4]),
    .sts_lane_lock     (sts_lane_lock[4]),
    .err_lane          (err_lane[4]),
    .err_crc           (err_crc[4]),
    .ret_tokens        (ret_tokens[4]),
    .ret_rrp           (ret_rrp[4]),
    .ret_accept        (ret_accept[4]),
    .ret_retry         (ret_retry[4]),
    .ret_train         (ret_train[4])
  );

  rxl_link u_link5 (
    .lclk              (lclk),
    .rst_n             (partition_rst_n[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[47:40]),
    .scan_out          (scan_out[47:40]),
    .phy_rxd           (phy_rxd[1535:1280]),
    .phy_lock          (phy_lock[95:80]),
    .vs_flit           (vs_flit[1535:1280]),
    .vs_valid          (vs_valid[11:10]),
    .vs_credit         (vs_credit[11:10]),
    .cfg_enable        (cfg_enable[5]),
    .cfg_retrain       (cfg_retrain[5]),
    .cfg_retry_timeout (cfg_retry_timeout[5]),
    .cfg_train_timeout (cfg_train_timeout[5]),
    .cfg_train_taken   (cfg_train_taken[5]),
    .sts_state         (sts_state[5]),
    .sts_flit_lock     (sts_flit_lock[5]),
    .sts_retry_pending (sts_retry_pending[5]),
    .sts_flit_offset   (sts_flit_offset[5]),
    .sts_lane_lock     (sts_lane_lock[5]),
    .err_lane          (err_lane[5]),
    .err_crc           (err_crc[5]),
    .ret_tokens        (ret_tokens[5]),
    .ret_rrp           (ret_rrp[5]),
    .ret_accept        (ret_accept[5]),
    .ret_retry         (ret_retry[5]),
    .ret_train         (ret_train[5])
  );

  rxl_link u_link6 (
    .lclk              (lclk),
    .rst_n             (partition_rst_n[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[55:48]),
    .scan_out          (scan_out[55:48]),
    .phy_rxd           (phy_rxd[1791:1536]),
    .phy_lock          (phy_lock[111:96]),
    .vs_flit           (vs_flit[1791:1536]),
    .vs_valid          (vs_valid[13:12]),
    .vs_credit         (vs_credit[13:12]),
    .cfg_enable        (cfg_enable[6]),
    .cfg_retrain       (cfg_retrain[6]),
    .cfg_retry_timeout (cfg_retry_timeout[6]),
    .cfg_train_timeout (cfg_train_timeout[6]),
    .cfg_train_taken   (cfg_train_taken[6]),
    .sts_state         (sts_state[6]),
    .sts_flit_lock     (sts_flit_lock[6]),
    .sts_retry_pending (sts_retry_pending[6]),
    .sts_flit_offset   (sts_flit_offset[6]),
    .sts_lane_lock     (sts_lane_lock[6]),
    .err_lane          (err_lane[6]),
    .err_crc           (err_crc[6]),
    .ret_tokens        (ret_tokens[6]),
    .ret_rrp           (ret_rrp[6]),
    .ret_accept        (ret_accept[6]),
    .ret_retry         (ret_retry[6]),
    .ret_train         (ret_train[6])
  );

  rxl_link u_link7 (
    .lclk              (lclk),
    .rst_n             (partition_rst_n[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[63:56]),
    .scan_out          (scan_out[63:56]),
    .phy_rxd           (phy_rxd[2047:1792]),
    .phy_lock          (phy_lock[127:112]),
    .vs_flit           (vs_flit[2047:1792]),
    .vs_valid          (vs_valid[15:14]),
    .vs_credit         (vs_credit[15:14]),
    .cfg_enable        (cfg_enable[7]),
    .cfg_retrain       (cfg_retrain[7]),
    .cfg_retry_timeout (cfg_retry_timeout[7]),
    .cfg_train_timeout (cfg_train_timeout[7]),
    .cfg_train_taken   (cfg_train_taken[7]),
    .sts_state         (sts_state[7]),
    .sts_flit_lock     (sts_flit_lock[7]),
    .sts_retry_pending (sts_retry_pending[7]),
    .sts_flit_offset   (sts_flit_offset[7]),
    .sts_lane_lock     (sts_lane_lock[7]),
    .err_lane          (err_lane[7]),
    .err_crc           (err_crc[7]),
    .ret_tokens        (ret_tokens[7]),
    .ret_rrp           (ret_rrp[7]),
    .ret_accept        (ret_accept[7]),
    .ret_retry         (ret_retry[7]),
    .ret_train         (ret_train[7])
  );

  // Tie off the top's own chains, which are stitched in the flow
  assign scan_out[72:64] = '0;

  // Collect the bits with no load for lint
  // The top's scan inputs are stitched in the flow, and the access and the
  // taken pulse stop at the west end.
  assign unused_bits = ^{scan_in[72:64], access_write[0], access_address[0], access_data[0], taken_valid[0], taken_link[0]};

  // Link slices
  for (genvar link = 0; link < 8; link++) begin : g_slice
    rxl_link_slice #(
      .LINK (link)
    ) u_slice (
      .lclk               (lclk),
      .rst_n              (link_rst_n[link]),
      .scan_en            (scan_en),
      .access_valid_in    (access_valid[link + 1]),
      .access_write_in    (access_write[link + 1]),
      .access_address_in  (access_address[link + 1]),
      .access_data_in     (access_data[link + 1]),
      .access_valid_out   (access_valid[link]),
      .access_write_out   (access_write[link]),
      .access_address_out (access_address[link]),
      .access_data_out    (access_data[link]),
      .taken_valid_in     (taken_valid[link + 1]),
      .taken_link_in      (taken_link[link + 1]),
      .taken_valid_out    (taken_valid[link]),
      .taken_link_out     (taken_link[link]),
      .readback_valid_in  (readback_valid[link]),
      .readback_data_in   (readback_data[link]),
      .readback_valid_out (readback_valid[link + 1]),
      .readback_data_out  (readback_data[link + 1]),
      .event_tokens_in    (event_tokens[link]),
      .event_rrp_in       (event_rrp[link]),
      .event_accept_in    (event_accept[link]),
      .event_retry_in     (event_retry[link]),
      .event_train_in     (event_train[link]),
      .event_tokens_out   (event_tokens[link + 1]),
      .event_rrp_out      (event_rrp[link + 1]),
      .event_accept_out   (event_accept[link + 1]),
      .event_retry_out    (event_retry[link + 1]),
      .event_train_out    (event_train[link + 1]),
      .cfg_enable         (cfg_enable[link]),
      .cfg_retrain        (cfg_retrain[link]),
      .cfg_retry_timeout  (cfg_retry_timeout[link]),
      .cfg_train_timeout  (cfg_train_timeout[link]),
      .cfg_train_taken    (cfg_train_taken[link]),
      .sts_state          (sts_state[link]),
      .sts_flit_lock      (sts_flit_lock[link]),
      .sts_retry_pending  (sts_retry_pending[link]),
      .sts_flit_offset    (sts_flit_offset[link]),
      .sts_lane_lock      (sts_lane_lock[link]),
      .err_lane           (err_lane[link]),
      .err_crc            (err_crc[link]),
      .ret_tokens         (ret_tokens[link]),
      .ret_rrp            (ret_rrp[link]),
      .ret_accept         (ret_accept[link]),
      .ret_retry          (ret_retry[link]),
      .ret_train          (ret_train[link])
    );
  end

  // Turn the access round at the west end
  assign readback_valid[0] = access_valid[0];
  assign readback_data[0] = '0;

  // Start the event path empty at the west end
  assign event_tokens[0] = '0;
  assign event_rrp[0] = '0;
  assign event_accept[0] = '0;
  assign event_retry[0] = '0;
  assign event_train[0] = '0;

  // Register port on rclk
  rxl_register_port u_register_port (
    .rclk            (rclk),
    .rst_n           (register_rst_n),
    .link_async_rst_n (lrst_n),
    .test_mode       (test_mode),
    .rp_req          (rp_req),
    .rp_we           (rp_we),
    .rp_addr         (rp_addr),
    .rp_wdata        (rp_wdata),
    .rp_ack          (rp_ack),
    .rp_rdata        (rp_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  // Register access on lclk
  rxl_register_access u_register_access (
    .lclk            (lclk),
    .rst_n           (strip_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .access_valid    (access_valid[8]),
    .access_write    (access_write[8]),
    .access_address  (access_address[8]),
    .access_data     (access_data[8]),
    .readback_valid  (readback_valid[8]),
    .readback_data   (readback_data[8])
  );

  // Token return at the east end
  rxl_token_return u_token_return (
    .lclk         (lclk),
    .rst_n        (strip_rst_n),
    .event_tokens (event_tokens[8]),
    .event_rrp    (event_rrp[8]),
    .event_accept (event_accept[8]),
    .event_retry  (event_retry[8]),
    .event_train  (event_train[8]),
    .taken_valid  (taken_valid[8]),
    .taken_link   (taken_link[8]),
    .tk_valid     (tk_valid),
    .tk_ready     (tk_ready),
    .tk_link      (tk_link),
    .tk_tokens    (tk_tokens),
    .tk_rrp       (tk_rrp),
    .tk_retry     (tk_retry),
    .tk_train     (tk_train)
  );

endmodule
