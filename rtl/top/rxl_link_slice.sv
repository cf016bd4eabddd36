// Link slice of the strip

module rxl_link_slice #(
  parameter int LINK = 0
) (
  input  logic            lclk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Register access from the east
  // The data holds only the LCTRL fields: TRAIN_TIMEOUT in 17:10,
  // RETRY_TIMEOUT in 9:2, RETRAIN in 1 and ENABLE in 0.
  input  logic            access_valid_in,
  input  logic            access_write_in,
  input  logic [15:0]     access_address_in,
  input  logic [17:0]     access_data_in,
  output logic            access_valid_out,
  output logic            access_write_out,
  output logic [15:0]     access_address_out,
  output logic [17:0]     access_data_out,

  // Train or reset message taken, from the east
  input  logic            taken_valid_in,
  input  logic [2:0]      taken_link_in,
  output logic            taken_valid_out,
  output logic [2:0]      taken_link_out,

  // Read data towards the east
  input  logic            readback_valid_in,
  input  logic [31:0]     readback_data_in,
  output logic            readback_valid_out,
  output logic [31:0]     readback_data_out,

  // Link events towards the east
  input  logic [7:0][1:0] event_tokens_in,
  input  logic [7:0][7:0] event_rrp_in,
  input  logic [7:0]      event_accept_in,
  input  logic [7:0]      event_retry_in,
  input  logic [7:0]      event_train_in,
  output logic [7:0][1:0] event_tokens_out,
  output logic [7:0][7:0] event_rrp_out,
  output logic [7:0]      event_accept_out,
  output logic [7:0]      event_retry_out,
  output logic [7:0]      event_train_out,

  // Partition boundary
  output logic            cfg_enable,
  output logic            cfg_retrain,
  output logic [7:0]      cfg_retry_timeout,
  output logic [7:0]      cfg_train_timeout,
  output logic            cfg_train_taken,
  input  logic [1:0]      sts_state,
  input  logic            sts_flit_lock,
  input  logic            sts_retry_pending,
  input  logic [3:0]      sts_flit_offset,
  input  logic [15:0]     sts_lane_lock,
  input  logic [15:0]     err_lane,
  input  logic [1:0]      err_crc,
  input  logic [1:0]      ret_tokens,
  input  logic [7:0]      ret_rrp,
  input  logic            ret_accept,
  input  logic            ret_retry,
  input  logic            ret_train
);

  // The strip has a register stage every two partitions: westbound after
  // the even slices, eastbound after the odd ones.
  localparam bit WEST_STAGE = (LINK % 2) == 0;
  localparam bit EAST_STAGE = (LINK % 2) == 1;

  // Link registers start at 16'h0100 + LINK x 16'h0040
  localparam logic [9:0] BASE = 10'(4 + LINK);

  localparam logic [5:0] OFFSET_LCTRL = 6'h00;
  localparam logic [5:0] OFFSET_LSTATUS = 6'h01;
  localparam logic [5:0] OFFSET_CRCERR = 6'h02;

  logic [1:0]        status_state;
  logic              status_flit_lock;
  logic              status_retry_pending;
  logic [3:0]        status_flit_offset;
  logic [15:0]       status_lane_lock;
  logic [15:0]       error_lane;
  logic [1:0]        error_crc;
  logic [1:0]        event_tokens;
  logic [7:0]        event_rrp;
  logic              event_accept;
  logic              event_retry;
  logic              event_train;

  logic [5:0]        offset;
  logic              selected;
  logic              write_select;
  logic              read_select;
  logic              lane_offset;
  logic              lctrl_write;
  logic              crc_clear;
  logic [15:0]       lane_clear;
  logic [31:0]       read_value;
  logic [31:0]       read_data;

  logic [1:0]        crc_step;
  logic [15:0]       crc_count;
  logic [15:0][15:0] lane_count;

  logic [31:0]       readback_data_merged;
  logic [7:0][1:0]   event_tokens_merged;
  logic [7:0][7:0]   event_rrp_merged;
  logic [7:0]        event_accept_merged;
  logic [7:0]        event_retry_merged;
  logic [7:0]        event_train_merged;

  // Register the partition outputs
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      status_state <= '0;
      status_flit_lock <= 1'b0;
      status_retry_pending <= 1'b0;
      status_flit_offset <= '0;
      status_lane_lock <= '0;
      error_lane <= '0;
      error_crc <= '0;
      event_tokens <= '0;
      event_accept <= 1'b0;
      event_retry <= 1'b0;
      event_train <= 1'b0;
    end else begin
      status_state <= sts_state;
      status_flit_lock <= sts_flit_lock;
      status_retry_pending <= sts_retry_pending;
      status_flit_offset <= sts_flit_offset;
      status_lane_lock <= sts_lane_lock;
      error_lane <= err_lane;
      error_crc <= err_crc;
      event_tokens <= ret_tokens;
      event_accept <= ret_accept;
      event_retry <= ret_retry;
      event_train <= ret_train;
    end
  end

  always_ff @(posedge lclk) begin
    event_rrp <= ret_rrp;
  end

  // Decode the access
  assign offset = access_address_in[5:0];
  assign selected = access_valid_in && (access_address_in[15:6] == BASE);
  assign write_select = selected && access_write_in;
  assign read_select = selected && !access_write_in;
  assign lane_offset = offset[5:4] == 2'b01;
  assign lctrl_write = write_select && (offset == OFFSET_LCTRL);

  // Write LCTRL, which drives the partition directly
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_retry_timeout <= 8'h1F;
      cfg_train_timeout <= 8'h3F;
      cfg_retrain <= 1'b0;
    end else begin
      if (lctrl_write) begin
        cfg_enable <= access_data_in[0];
        cfg_retry_timeout <= access_data_in[9:2];
        cfg_train_timeout <= access_data_in[17:10];
      end
      cfg_retrain <= lctrl_write && access_data_in[1];
    end
  end

  // Pass the taken pulse to the partition
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      cfg_train_taken <= 1'b0;
    end else begin
      cfg_train_taken <= taken_valid_in && (taken_link_in == 3'(LINK));
    end
  end

  // Register the counter clears
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      crc_clear <= 1'b0;
      lane_clear <= '0;
    end else begin
      crc_clear <= write_select && (offset == OFFSET_CRCERR);
      for (int lane = 0; lane < 16; lane++) begin
        lane_clear[lane] <= write_select && lane_offset && (offset[3:0] == 4'(lane));
      end
    end
  end

  // Count lane and CRC errors
  assign crc_step = {error_crc[1] & error_crc[0], error_crc[1] ^ error_crc[0]};

  rxl_error_counter #(
    .STEP_WIDTH (2)
  ) u_crc_counter (
    .lclk    (lclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (crc_clear),
    .step    (crc_step),
    .count   (crc_count)
  );

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    rxl_error_counter #(
      .STEP_WIDTH (1)
    ) u_lane_counter (
      .lclk    (lclk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (lane_clear[lane]),
      .step    (error_lane[lane]),
      .count   (lane_count[lane])
    );
  end

  // Select the register to read
  always_comb begin
    case (offset)
      OFFSET_LCTRL: begin
        read_value = {8'h00, cfg_train_timeout, cfg_retry_timeout, 7'h00, cfg_enable};
      end
      OFFSET_LSTATUS: begin
        read_value = {status_lane_lock, 8'h00, status_flit_offset, status_retry_pending, status_flit_lock, status_state};
      end
      OFFSET_CRCERR: begin
        read_value = {16'h0000, crc_count};
      end
      default: begin
        read_value = lane_offset ? {16'h0000, lane_count[offset[3:0]]} : 32'h0000_0000;
      end
    endcase
  end

  // Hold the read data until the next access
  // Slices that are not addressed load 0, so the eastbound path can OR them.
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (access_valid_in) begin
      read_data <= read_select ? read_value : 32'h0000_0000;
    end
  end

  // Pass the access and the taken pulse west
  if (WEST_STAGE) begin : g_west_stage
    always_ff @(posedge lclk) begin
      if (!rst_n) begin
        access_valid_out <= 1'b0;
        taken_valid_out <= 1'b0;
      end else begin
        access_valid_out <= access_valid_in;
        taken_valid_out <= taken_valid_in;
      end
    end

    always_ff @(posedge lclk) begin
      taken_link_out <= taken_link_in;
      access_write_out <= access_write_in;
      access_address_out <= access_address_in;
      access_data_out <= access_data_in;
    end
  end else begin : g_west_wire
    assign taken_valid_out = taken_valid_in;
    assign taken_link_out = taken_link_in;
    assign access_valid_out = access_valid_in;
    assign access_write_out = access_write_in;
    assign access_address_out = access_address_in;
    assign access_data_out = access_data_in;
  end

  // Merge the read data into the eastbound path
  assign readback_data_merged = readback_data_in | read_data;

  if (EAST_STAGE) begin : g_readback_stage
    always_ff @(posedge lclk) begin
      if (!rst_n) begin
        readback_valid_out <= 1'b0;
      end else begin
        readback_valid_out <= readback_valid_in;
      end
    end

    always_ff @(posedge lclk) begin
      readback_data_out <= readback_data_merged;
    end
  end else begin : g_readback_wire
    assign readback_valid_out = readback_valid_in;
    assign readback_data_out = readback_data_merged;
  end

  // Merge the link's events into its own slot
  always_comb begin
    event_tokens_merged = event_tokens_in;
    event_rrp_merged = event_rrp_in;
    event_accept_merged = event_accept_in;
    event_retry_merged = event_retry_in;
    event_train_merged = event_train_in;
    event_tokens_merged[LINK] = event_tokens_in[LINK] | event_tokens;
    event_rrp_merged[LINK] = event_rrp_in[LINK] | event_rrp;
    event_accept_merged[LINK] = event_accept_in[LINK] | event_accept;
    event_retry_merged[LINK] = event_retry_in[LINK] | event_retry;
    event_train_merged[LINK] = event_train_in[LINK] | event_train;
  end

  // Register the occupied slots, pass the empty ones
  for (genvar slot = 0; slot < 8; slot++) begin : g_event_slot
    if (EAST_STAGE && slot <= LINK) begin : g_stage
      logic [1:0] tokens;
      logic [7:0] rrp;
      logic       accept;
      logic       retry;
      logic       train;

      always_ff @(posedge lclk) begin
        if (!rst_n) begin
          tokens <= '0;
          accept <= 1'b0;
          retry <= 1'b0;
          train <= 1'b0;
        end else begin
          tokens <= event_tokens_merged[slot];
          accept <= event_accept_merged[slot];
          retry <= event_retry_merged[slot];
          train <= event_train_merged[slot];
        end
      end

      always_ff @(posedge lclk) begin
        rrp <= event_rrp_merged[slot];
      end

      assign event_tokens_out[slot] = tokens;
      assign event_rrp_out[slot] = rrp;
      assign event_accept_out[slot] = accept;
      assign event_retry_out[slot] = retry;
      assign event_train_out[slot] = train;
    end else begin : g_wire
      assign event_tokens_out[slot] = event_tokens_merged[slot];
      assign event_rrp_out[slot] = event_rrp_merged[slot];
      assign event_accept_out[slot] = event_accept_merged[slot];
      assign event_retry_out[slot] = event_retry_merged[slot];
      assign event_train_out[slot] = event_train_merged[slot];
    end
  end

endmodule
