// Token return

module rxl_token_return (
  input  logic            lclk,
  input  logic            rst_n,

  // Link events from the strip
  input  logic [7:0][1:0] event_tokens,
  input  logic [7:0][7:0] event_rrp,
  input  logic [7:0]      event_accept,
  input  logic [7:0]      event_retry,
  input  logic [7:0]      event_train,

  // Train or reset message taken, towards the links
  output logic            taken_valid,
  output logic [2:0]      taken_link,

  // Token return port
  output logic            tk_valid,
  input  logic            tk_ready,
  output logic [2:0]      tk_link,
  output logic [8:0]      tk_tokens,
  output logic [7:0]      tk_rrp,
  output logic            tk_retry,
  output logic            tk_train
);

  typedef struct packed {
    logic [2:0] link;
    logic [8:0] tokens;
    logic [7:0] rrp;
    logic       retry;
    logic       train;
  } message_t;

  // Accumulators
  // The request of a link is none, retry, train or reset (retry and train
  // both set). After reset every link holds a reset and waits for its first
  // train event before it asks for the message.
  logic [7:0][8:0] tokens;
  logic [7:0][7:0] rrp;
  logic [7:0]      accepted;
  logic [7:0]      retry;
  logic [7:0]      train;
  logic [7:0]      waiting;
  logic [7:0][8:0] tokens_next;
  logic [7:0]      accepted_next;
  logic [7:0]      retry_next;
  logic [7:0]      train_next;
  logic [7:0]      retry_kept;
  logic [7:0]      train_kept;

  // Arbiter
  logic [7:0]      request;
  logic [2:0]      last_link;
  logic [7:0]      after_last;
  logic [7:0]      candidates;
  logic [7:0]      grant;
  logic            grant_valid;
  message_t        grant_message;

  // Skid buffer
  message_t        head;
  message_t        spare;
  logic            head_valid;
  logic            spare_valid;
  logic            head_load;
  logic            pop;

  // Update the accumulators
  // A grant clears the link, and the events of the grant cycle go into the
  // next message. A train event replaces a pending retry, a retry event is
  // dropped while a train or reset is pending, and a reset stays until it is
  // granted.
  always_comb begin
    for (int link = 0; link < 8; link++) begin
      retry_kept[link] = retry[link] && !grant[link];
      train_kept[link] = train[link] && !grant[link];
      tokens_next[link] = (grant[link] ? 9'd0 : tokens[link]) + 9'(event_tokens[link]);
      accepted_next[link] = (accepted[link] && !grant[link]) || event_accept[link];
      train_next[link] = train_kept[link] || event_train[link];
      if (event_train[link]) begin
        retry_next[link] = retry_kept[link] && train_kept[link];
      end else begin
        retry_next[link] = retry_kept[link] || (event_retry[link] && !train_kept[link]);
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      tokens <= '0;
      accepted <= '0;
      retry <= '1;
      train <= '1;
      waiting <= '1;
    end else begin
      tokens <= tokens_next;
      accepted <= accepted_next;
      retry <= retry_next;
      train <= train_next;
      waiting <= waiting & ~event_train;
    end
  end

  // Track the last accepted FRP of each link
  always_ff @(posedge lclk) begin
    rrp <= event_rrp;
  end

  // Collect the requests
  always_comb begin
    for (int link = 0; link < 8; link++) begin
      request[link] = !waiting[link] && ((tokens[link] != 9'd0) || accepted[link] || retry[link] || train[link]);
    end
  end

  // Grant round robin from the link after the last granted one
  // A grant needs a free spare entry, so tk_ready reaches only the skid
  // buffer and never the arbiter.
  assign after_last = 8'hFE << last_link;
  assign candidates = ((request & after_last) != 8'h00) ? (request & after_last) : request;
  assign grant = spare_valid ? 8'h00 : (candidates & (~candidates + 8'h01));
  assign grant_valid = grant != 8'h00;

  always_comb begin
    grant_message = '0;
    for (int link = 0; link < 8; link++) begin
      if (grant[link]) begin
        grant_message.link = 3'(link);
        grant_message.tokens = tokens[link];
        grant_message.rrp = rrp[link];
        grant_message.retry = retry[link];
        grant_message.train = train[link];
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      last_link <= 3'd7;
    end else if (grant_valid) begin
      last_link <= grant_message.link;
    end
  end

  // Hold messages in the two-entry skid buffer
  assign pop = head_valid && tk_ready;
  assign head_load = pop || !head_valid;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid || grant_valid;
      end
      if (pop) begin
        spare_valid <= 1'b0;
      end else if (head_valid && grant_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (head_load) begin
      head <= spare_valid ? spare : grant_message;
    end
  end

  always_ff @(posedge lclk) begin
    if (!spare_valid) begin
      spare <= grant_message;
    end
  end

  // Drive the port from the head entry
  assign tk_valid = head_valid;
  assign tk_link = head.link;
  assign tk_tokens = head.tokens;
  assign tk_rrp = head.rrp;
  assign tk_retry = head.retry;
  assign tk_train = head.train;

  // Tell the link that its train or reset message has been taken
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= pop && head.train;
    end
  end

  always_ff @(posedge lclk) begin
    taken_link <= head.link;
  end

endmodule
