// Link state control

module rxl_link_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_enable,
  input  logic       cfg_retrain,
  input  logic       cfg_train_taken,
  input  logic [7:0] cfg_train_timeout,
  input  logic       training_end,
  input  logic       deskew_overflow,
  input  logic       hunt_timeout,
  output logic [1:0] state,
  output logic       lanes_hold,
  output logic       aligner_hold,
  output logic       link_down,
  output logic       enter_run,
  output logic       ret_train
);

  localparam logic [1:0] DOWN = 2'd0;
  localparam logic [1:0] TRAIN = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  logic [3:0] down_count;
  logic [7:0] train_prescale;
  logic [7:0] train_units;
  logic       train_expired;
  logic       leave_train;
  logic       leave_run;
  logic       go_down;
  logic       ask_train;
  logic       train_asked;
  logic       message_taken;
  logic       reset_message_due;
  logic       reset_wait;
  logic [10:0] reset_wait_count;
  logic       leave_down;

  assign train_expired = (train_prescale == 8'hff) && (train_units >= cfg_train_timeout);
  assign leave_train = !cfg_enable || cfg_retrain || deskew_overflow || (train_expired && !training_end);
  assign leave_run = !cfg_enable || cfg_retrain || hunt_timeout;
  assign go_down = ((state == TRAIN) && leave_train) || ((state == RUN) && leave_run);
  assign enter_run = (state == TRAIN) && !leave_train && training_end;
  assign ask_train = (state == DOWN) && (down_count == 4'd15) && cfg_enable && !train_asked && !reset_wait;
  assign message_taken = (state == DOWN) && train_asked && cfg_train_taken;
  assign leave_down = message_taken && cfg_enable && !reset_message_due;
  assign link_down = (state == DOWN);

  // Clear the lanes on the edge that enters down, so that phy_lock and the
  // status drop together with the state.
  assign lanes_hold = (state == DOWN) || go_down;
  assign aligner_hold = (state != RUN) || go_down;

  // Step the link state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DOWN;
    end else if (go_down) begin
      state <= DOWN;
    end else if (enter_run) begin
      state <= RUN;
    end else if (leave_down) begin
      state <= TRAIN;
    end else if (state == 2'd3) begin
      state <= DOWN;
    end
  end

  // Ask for a train message once per down, after 16 cycles and with the link
  // enabled, then wait until the top has sent it. A message taken while the
  // link is disabled is asked for again.
  always_ff @(posedge clk) begin
    if (!rst_n || (state != DOWN)) begin
      train_asked <= 1'b0;
    end else if (ask_train) begin
      train_asked <= 1'b1;
    end else if (cfg_train_taken) begin
      train_asked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_train <= 1'b0;
    end else begin
      ret_train <= ask_train;
    end
  end

  // Stay in down for 2,048 cycles after the reset message has been taken
  // The first message that the link asks for after a reset is the top's reset message. The partner may still be
  // sending a training that it began for an earlier train message until it acts on the reset message, up to 1,000
  // cycles after taking it, and the flits after that training belong to its old sequence. The link therefore trains
  // only on the message that it asks for after the wait, and whatever it trains on then was sent after the partner
  // had acted on the reset message.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_message_due <= 1'b1;
      reset_wait <= 1'b0;
      reset_wait_count <= '0;
    end else if (message_taken && reset_message_due) begin
      reset_message_due <= 1'b0;
      reset_wait <= 1'b1;
      reset_wait_count <= '0;
    end else if (reset_wait) begin
      reset_wait_count <= reset_wait_count + 11'd1;
      if (reset_wait_count == 11'd2047) begin
        reset_wait <= 1'b0;
      end
    end
  end

  // Hold down for at least 16 cycles
  always_ff @(posedge clk) begin
    if (!rst_n || (state != DOWN)) begin
      down_count <= 4'd0;
    end else if (down_count != 4'd15) begin
      down_count <= down_count + 4'd1;
    end
  end

  // Time the training
  always_ff @(posedge clk) begin
    if (!rst_n || (state != TRAIN)) begin
      train_prescale <= 8'd0;
      train_units <= 8'd0;
    end else begin
      train_prescale <= train_prescale + 8'd1;
      if (train_prescale == 8'hff) begin
        train_units <= train_units + 8'd1;
      end
    end
  end

endmodule
