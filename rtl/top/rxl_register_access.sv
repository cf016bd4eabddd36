// Register access, link clock side

module rxl_register_access (
  input  logic        lclk,
  input  logic        rst_n,

  // Crossing from the register clock
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [17:0] request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Access towards the west
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [17:0] access_data,

  // Read data from the west
  input  logic        readback_valid,
  input  logic [31:0] readback_data
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4C01;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } access_state_t;

  access_state_t state;
  logic          request_synced;
  logic [4:0]    settle_count;
  logic          settled;
  logic          start;
  logic [31:0]   id_value;

  rxl_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (lclk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_synced)
  );

  // Hold off for 31 cycles after reset
  // An acknowledge cut short by this reset may still be passing the
  // register clock's synchronizer, and the holding register must stay
  // still until that side has taken it or dropped the request.
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign settled = &settle_count;
  assign start = (state == IDLE) && settled && request_synced;

  // Sequence the access
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= start;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (readback_valid) begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held request behind the synchronized flag
  // These flops are the first stage of the strip. The slices decode the
  // address themselves, so nothing but the enable sits in the crossing.
  always_ff @(posedge lclk) begin
    if (start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // Keep the read data for the register clock side
  // No reset, so the data stays stable if this side is reset while the
  // register clock side samples it.
  assign id_value = (access_address == 16'h0000) ? ID_VALUE : 32'h0000_0000;

  always_ff @(posedge lclk) begin
    if ((state == WAIT) && readback_valid) begin
      read_data <= access_write ? 32'h0000_0000 : (readback_data | id_value);
    end
  end

endmodule
