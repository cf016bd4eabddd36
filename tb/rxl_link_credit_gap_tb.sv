// Link partition gap recovery testbench

module rxl_link_credit_gap_tb;

  import rxl_tb_pkg::*;

  localparam int DESKEW_DEPTH = 6;
  localparam int MESSAGE_DELAY = 3;
  localparam int TAKEN_DELAY = 2;
  localparam int REQUEST_NONE = 0;
  localparam int REQUEST_RETRY = 1;
  localparam int REQUEST_TRAIN = 2;
  localparam int REQUEST_RESET = 3;
  localparam int RESET_MESSAGE_CYCLES = RESET_RETRAIN_CYCLES + MESSAGE_DELAY + TAKEN_DELAY;
  localparam int STEADY_CYCLES = 64;
  localparam int SETTLE_CYCLES = 128;
  localparam int RATE_CYCLES = 512;
  localparam int IN_SRAM = 24;
  localparam int PARTIAL_BACKLOG = 64;
  localparam int STARVE_CYCLES = 1;
  localparam int NO_CREDIT_GAP = 1000;
  localparam int CREDIT_WINDOW = 8;
  localparam int CARRY_TRIALS = 126;

  logic         lclk;
  logic         rst_n;
  logic [255:0] phy_rxd;
  logic [15:0]  phy_lock;
  logic [255:0] vs_flit;
  logic [1:0]   vs_valid;
  logic [1:0]   vs_credit;
  logic         cfg_enable;
  logic         cfg_retrain;
  logic         cfg_train_taken;
  logic [7:0]   cfg_retry_timeout;
  logic [7:0]   cfg_train_timeout;
  logic [1:0]   sts_state;
  logic         sts_flit_lock;
  logic         sts_retry_pending;
  logic [3:0]   sts_flit_offset;
  logic [15:0]  sts_lane_lock;
  logic [15:0]  err_lane;
  logic [1:0]   err_crc;
  logic [1:0]   ret_tokens;
  logic [7:0]   ret_rrp;
  logic         ret_accept;
  logic         ret_retry;
  logic         ret_train;
  logic [7:0]   scan_out;

  rxl_link dut (
    .lclk              (lclk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out),
    .phy_rxd           (phy_rxd),
    .phy_lock          (phy_lock),
    .vs_flit           (vs_flit),
    .vs_valid          (vs_valid),
    .vs_credit         (vs_credit),
    .cfg_enable        (cfg_enable),
    .cfg_retrain       (cfg_retrain),
    .cfg_train_taken   (cfg_train_taken),
    .cfg_retry_timeout (cfg_retry_timeout),
    .cfg_train_timeout (cfg_train_timeout),
    .sts_state         (sts_state),
    .sts_flit_lock     (sts_flit_lock),
    .sts_retry_pending (sts_retry_pending),
    .sts_flit_offset   (sts_flit_offset),
    .sts_lane_lock     (sts_lane_lock),
    .err_lane          (err_lane),
    .err_crc           (err_crc),
    .ret_tokens        (ret_tokens),
    .ret_rrp           (ret_rrp),
    .ret_accept        (ret_accept),
    .ret_retry         (ret_retry),
    .ret_train         (ret_train)
  );

  // Models
  Random rng;
  LinkScoreboard board;
  SwitchPort switch_port;
  LinkTransmitter tx;

  // Test controls
  string test_name;
  longint seed;
  longint watchdog_cycles;
  int reset_left;
  logic reset_driven;
  logic in_reset;
  logic arrivals_on;
  int burst_flits;
  int pairing;
  longint arrival_latency;
  logic flit_mask[$];

  // Observations
  longint cycle;
  longint accepted;
  longint tokens_returned;
  logic [7:0] last_rrp;
  int accepts_now;
  int sends_now;
  longint errors_seen;
  longint full_rate_run;
  longint cut_flits;
  int cut_pending;
  longint given_past[3];
  longint credits_usable;

  // Observations of the current trial
  logic watching;
  longint watch_from;
  longint credit_from;
  longint credit_short_at;
  longint credit_lost;
  longint other_lost;
  longint second_lost;
  longint empty_arrivals;
  longint carry_arrivals;
  longint carry_in_use;
  string events;

  // The top's accumulator for this link
  int message_tokens[MESSAGE_DELAY];
  logic [7:0] message_rrp[MESSAGE_DELAY];
  logic message_retry[MESSAGE_DELAY];
  logic message_train[MESSAGE_DELAY];
  logic message_valid[MESSAGE_DELAY];
  logic taken_pipe[TAKEN_DELAY];
  int held_tokens;
  logic [7:0] held_rrp;
  logic held_accept;
  int held_request;
  logic held_armed;

  // Run summary
  int trials;
  int held_words;
  int carry_trials;
  int carry_costs;
  real worst_rate;
  longint worst_lost;

  // Clock from +period_ns
  initial begin
    real period_ns;
    int high_ps;
    int low_ps;
    period_ns = 0.941;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("setup: lclk period %0.3f ns", period_ns);
    end
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    lclk = 1'b0;
    #(1ns);
    forever begin
      lclk = 1'b1;
      #(high_ps * 1ps);
      lclk = 1'b0;
      #(low_ps * 1ps);
    end
  end

  // Watchdog
  always @(negedge lclk) begin
    if (tx != null && cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog at cycle %0d in test %s", cycle, test_name));
    end
  end

  function automatic longint backlog();
    return accepted - switch_port.received;
  endfunction

  // Model the carry from the ports
  // Cut-through flits never move the buffer's pointers, and a drain leaves the pointers where it found them, so at
  // full rate the carry holds a flit exactly when the flits accepted less those cut through are odd.
  function automatic logic carry_phase();
    return 1'(accepted - cut_flits);
  endfunction

  function automatic void reset_return_path();
    for (int i = 0; i < MESSAGE_DELAY; i++) begin
      message_tokens[i] = 0;
      message_rrp[i] = 8'hFF;
      message_retry[i] = 1'b0;
      message_train[i] = 1'b0;
      message_valid[i] = 1'b0;
    end
    for (int i = 0; i < TAKEN_DELAY; i++) begin
      taken_pipe[i] = 1'b0;
    end
    held_tokens = 0;
    held_rrp = 8'hFF;
    held_accept = 1'b0;
    held_request = REQUEST_RESET;
    held_armed = 1'b0;
    accepted = 0;
    tokens_returned = 0;
    last_rrp = 8'hFF;
    cut_flits = 0;
    cut_pending = 0;
    foreach (given_past[i]) begin
      given_past[i] = 0;
    end
  endfunction

  // Limit the transmitter's new flits to the mask of the next cycle's two flits
  function automatic void apply_mask();
    logic first;
    logic second;
    first = 1'b1;
    second = 1'b1;
    if (flit_mask.size() > 0) begin
      first = flit_mask.pop_front();
    end
    if (flit_mask.size() > 0) begin
      second = flit_mask.pop_front();
    end
    tx.lone_mode = 1'b0;
    tx.lone_gap = 0;
    if (!arrivals_on) begin
      tx.new_limit = tx.next_new + burst_flits;
      burst_flits = 0;
    end else begin
      case ({first, second})
        2'b11: tx.new_limit = -1;
        2'b10: tx.new_limit = tx.next_new + 1;
        2'b00: tx.new_limit = tx.next_new;
        default: begin
          // A NULL ahead of a data flit: the lone countdown holds back the first flit only
          tx.lone_mode = 1'b1;
          tx.lone_countdown = 2;
          tx.new_limit = tx.next_new + 1;
        end
      endcase
    end
  endfunction

  // Check the outputs of this cycle and step the models
  always @(negedge lclk) begin
    logic [7:0] rrp_delta;
    logic empty_before;
    longint short_credit;
    longint short_other;
    logic near_gap;
    if (tx != null) begin
      cycle = cycle + 1;
      tx.cycle_now = cycle;
      if (in_reset) begin
        if (!reset_driven && (vs_valid !== 2'b00 || ret_tokens !== 2'b00)) begin
          bench_fail($sformatf("cycle %0d: vs_valid %b and ret_tokens %0d in reset", cycle, vs_valid, ret_tokens));
        end
      end else begin

        // Flits at the switch, in order and each once
        switch_port.take(vs_valid, cycle);
        sends_now = int'(vs_valid[0]) + int'(vs_valid[1]);
        for (int slot = 0; slot < 2; slot++) begin
          if (vs_valid[slot]) begin
            board.deliver(vs_flit[128 * slot +: 128], cycle, slot);
          end
        end

        // One token per flit, in the cycle it is loaded into vs_flit
        if ($isunknown(ret_tokens) || int'(ret_tokens) != sends_now) begin
          bench_fail($sformatf("cycle %0d: %0d tokens returned beside %0d flits at vs_valid", cycle, ret_tokens,
                               sends_now));
        end
        tokens_returned = tokens_returned + ret_tokens;

        // Count cut-through flits
        // A flit accepted while every earlier flit has left cuts through when it is at vs_valid in the next cycle,
        // one cycle after the accept as the latency table gives. Any other flit waits in the buffer.
        if (cut_pending > 0) begin
          cut_flits = cut_flits + ((sends_now < cut_pending) ? sends_now : cut_pending);
        end

        // Model the credits held when this send was chosen
        // A credit given in cycle t can be spent from cycle t + 2, and a flit spent in cycle t is at vs_valid in
        // cycle t + 1.
        credits_usable = given_past[2] - (switch_port.received - sends_now);
        if (sends_now > credits_usable) begin
          bench_fail($sformatf("cycle %0d: %0d flits sent against %0d credits usable", cycle, sends_now,
                               credits_usable));
        end

        // Accepted flits
        rrp_delta = ret_rrp - last_rrp;
        if ($isunknown(ret_rrp) || rrp_delta > 8'd2 || ret_accept !== (rrp_delta != 0)) begin
          bench_fail($sformatf("cycle %0d: ret_rrp from %0d to %0d with ret_accept %b", cycle, last_rrp, ret_rrp,
                               ret_accept));
        end
        empty_before = (accepted == switch_port.received);
        last_rrp = ret_rrp;
        accepts_now = int'(rrp_delta);
        accepted = accepted + rrp_delta;

        // Note an accept into an empty buffer
        cut_pending = empty_before ? accepts_now : 0;
        if (backlog() > TOKENS) begin
          bench_fail($sformatf("cycle %0d: %0d flits held, more than 256", cycle, backlog()));
        end
        errors_seen = errors_seen + int'(err_crc[0]) + int'(err_crc[1]);
        for (int n = 0; n < 16; n++) begin
          errors_seen = errors_seen + int'(err_lane[n]);
        end
        if (sends_now == 2 && accepts_now == 2) begin
          full_rate_run++;
        end else begin
          full_rate_run = 0;
        end

        // Short sends and arrivals of the trial
        if (watching && cycle >= watch_from) begin
          // Charge the credit gap only with the flits that the credits held could not cover
          if (sends_now < 2) begin
            short_credit = 0;
            if (credits_usable < 2) begin
              short_credit = 2 - ((credits_usable > sends_now) ? credits_usable : sends_now);
            end
            short_other = 2 - sends_now - short_credit;
            events = {events, $sformatf(" %s%0d:%0d", (short_credit > 0) ? "c" : "s", cycle - watch_from,
                                        sends_now)};
            near_gap = credit_from >= 0 && cycle >= credit_from && cycle <= credit_from + CREDIT_WINDOW;
            if (short_credit > 0 && near_gap) begin
              credit_lost = credit_lost + short_credit;
              if (credit_short_at < 0) begin
                credit_short_at = cycle;
              end
            end else begin
              short_other = short_other + short_credit;
            end
            other_lost = other_lost + short_other;
            if (near_gap && credit_short_at >= 0 && cycle > credit_short_at) begin
              second_lost = second_lost + short_other;
            end
          end
          if (accepts_now < 2 && arrivals_on) begin
            events = {events, $sformatf(" a%0d:%0d", cycle - watch_from, accepts_now)};
          end

          // Gaps in arrivals that meet a flit in the carry
          if (accepts_now == 0 && arrivals_on) begin
            empty_arrivals++;
            if (carry_phase()) begin
              carry_arrivals++;
              if (backlog() >= IN_SRAM) begin
                carry_in_use++;
              end
            end
          end
        end
      end

      // Return path: events travel to the accumulator, which sends in every cycle
      if (message_valid[0]) begin
        held_tokens = held_tokens + message_tokens[0];
        if (message_rrp[0] != held_rrp) begin
          held_accept = 1'b1;
        end
        held_rrp = message_rrp[0];
        if (message_train[0]) begin
          held_armed = 1'b1;
          if (held_request != REQUEST_RESET) begin
            held_request = REQUEST_TRAIN;
          end
        end
        if (message_retry[0] && held_request == REQUEST_NONE) begin
          held_request = REQUEST_RETRY;
        end
      end
      for (int i = 0; i < MESSAGE_DELAY - 1; i++) begin
        message_tokens[i] = message_tokens[i + 1];
        message_rrp[i] = message_rrp[i + 1];
        message_retry[i] = message_retry[i + 1];
        message_train[i] = message_train[i + 1];
        message_valid[i] = message_valid[i + 1];
      end
      message_tokens[MESSAGE_DELAY - 1] = int'(ret_tokens);
      message_rrp[MESSAGE_DELAY - 1] = ret_rrp;
      message_retry[MESSAGE_DELAY - 1] = ret_retry;
      message_train[MESSAGE_DELAY - 1] = ret_train;
      message_valid[MESSAGE_DELAY - 1] = !in_reset;
      for (int i = 0; i < TAKEN_DELAY - 1; i++) begin
        taken_pipe[i] = taken_pipe[i + 1];
      end
      taken_pipe[TAKEN_DELAY - 1] = 1'b0;
      if (held_armed && (held_tokens != 0 || held_accept || held_request != REQUEST_NONE)) begin
        tx.message(held_tokens, held_rrp, held_request == REQUEST_RETRY || held_request == REQUEST_RESET,
                   held_request == REQUEST_TRAIN || held_request == REQUEST_RESET);
        if (held_request == REQUEST_TRAIN || held_request == REQUEST_RESET) begin
          taken_pipe[TAKEN_DELAY - 1] = 1'b1;
        end
        held_tokens = 0;
        held_accept = 1'b0;
        held_request = REQUEST_NONE;
      end

      // Drive the next cycle
      if (reset_left > 0) begin
        tx.link_down();
        rst_n = 1'b0;
        reset_left--;
        in_reset = 1'b1;
        reset_driven = 1'b1;
        reset_return_path();
        switch_port.clear();
        board.flush();
      end else if (reset_driven) begin
        rst_n = 1'b1;
        in_reset = 1'b1;
        reset_driven = 1'b0;
        reset_return_path();
      end else begin
        in_reset = 1'b0;
      end
      apply_mask();
      phy_rxd = tx.step(cycle, phy_lock);
      vs_credit = (reset_left > 0 || reset_driven) ? 2'b00 : switch_port.grant();
      cfg_train_taken = taken_pipe[0];
      given_past[2] = given_past[1];
      given_past[1] = given_past[0];
      given_past[0] = switch_port.given;
    end
  end

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge lclk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(posedge lclk);
    end
  endtask

  task automatic reset_dut(int length);
    reset_left = length;
    wait (reset_left == 0);
    wait (!reset_driven);
    wait_cycles(2);
  endtask

  task automatic wait_run(int limit, string what);
    longint start;
    start = cycle;
    while (!(sts_state == 2'd2 && sts_flit_lock)) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: link not in run with flit lock %0d cycles after cycle %0d (state %0d)", what,
                             limit, start, sts_state));
      end
    end
  endtask

  // Stop arrivals and wait until every flit has left and every token is back
  task automatic drain(string what);
    longint start;
    start = cycle;
    arrivals_on = 1'b0;
    switch_port.mode = CREDIT_POOL;
    while (!(tx.drained() && accepted == tx.next_new && tokens_returned == switch_port.received)) begin
      @(posedge lclk);
      if (cycle - start > 1000) begin
        bench_fail($sformatf("%s: not drained after 1000 cycles, %0d flits held, %0d expected, %0d tokens at the transmitter",
                             what, backlog(), board.pending(), tx.tokens));
      end
    end
    wait_cycles(4);
    if (backlog() != 0 || tx.tokens != TOKENS || board.pending() != 0) begin
      bench_fail($sformatf("%s: %0d flits held and %0d tokens at the transmitter after draining", what, backlog(),
                           tx.tokens));
    end
  endtask

  // Train on random lines until the receiver pairs the flits as asked
  task automatic start_link(int pool, int want_pairing);
    int skew[16];
    int shift[16];
    int pad;
    longint first_flit;
    longint sent;
    logic paired;
    switch_port.pool = pool;
    switch_port.return_delay = 1;
    for (int attempt = 1; attempt <= 4; attempt++) begin
      for (int n = 0; n < 16; n++) begin
        skew[n] = rng.below(DESKEW_DEPTH - 1);
        shift[n] = rng.below(16);
      end

      // The aligner locks one flit later for 0 or 8 bit times of padding
      pad = 8 * rng.below(2);
      if (want_pairing == 0) begin
        pad = pad + 1 + rng.below(7);
      end
      tx.stage(skew, shift, pad, rng.below(32));
      switch_port.mode = CREDIT_POOL;
      arrivals_on = 1'b0;
      reset_dut(4);
      wait_run(1500 + RESET_MESSAGE_CYCLES, "training");
      while (tx.preamble_left > 0) begin
        @(posedge lclk);
      end
      drain("training");

      // Send two flits in one cycle: they are accepted in one cycle or in two
      burst_flits = 2;
      sent = cycle + 1;
      first_flit = tx.next_new;
      paired = 1'b0;
      arrival_latency = -1;
      while (accepted < first_flit + 2) begin
        @(posedge lclk);
        if (accepts_now > 0 && arrival_latency < 0) begin
          arrival_latency = cycle - sent;
        end
        if (accepts_now == 2) begin
          paired = 1'b1;
        end
        if (cycle - sent > 100) begin
          bench_fail("training: two flits not accepted within 100 cycles");
        end
      end
      drain("training");
      $display("phase: trained at cycle %0d, flit offset %0d, flits accepted %0d cycles after they are sent, %s",
               cycle, sts_flit_offset, arrival_latency,
               paired ? "in the transmitter's pairs" : "one flit off the transmitter's pairs");
      pairing = paired ? 0 : 1;
      if (pairing == want_pairing) begin
        return;
      end
    end
    bench_fail($sformatf("no line of 4 gave pairing %0d", want_pairing));
  endtask

  // Fill the buffer at full rate behind withheld credits, then run the pool
  task automatic build_backlog(logic carry, logic full, string what);
    longint start;
    if (flit_mask.size() != 0) begin
      bench_fail($sformatf("%s: flit mask not empty at the start", what));
    end
    switch_port.mode = CREDIT_STALL;
    arrivals_on = 1'b1;
    start = cycle;
    if (full) begin
      while (!(tx.tokens == 0 && accepted == tx.next_new)) begin
        @(posedge lclk);
        if (cycle - start > 600) begin
          bench_fail($sformatf("%s: buffer not filled after 600 cycles", what));
        end
      end
    end else begin
      while (backlog() < PARTIAL_BACKLOG) begin
        @(posedge lclk);
        if (cycle - start > 600) begin
          bench_fail($sformatf("%s: %0d flits held after 600 cycles", what, backlog()));
        end
      end
    end
    switch_port.mode = CREDIT_POOL;
    wait_cycles(STEADY_CYCLES);

    // Set the carry with a gap of one flit once the flow is steady
    // The flits that cut through as the fill starts, and for a full buffer the tokens that can come back one at a
    // time as the pool starts, leave the carry unknown until then.
    if (carry_phase() != carry) begin
      void'(arrival_gap(1, 0));
      wait_cycles(SETTLE_CYCLES + STEADY_CYCLES);
    end
    if (full_rate_run < 16 || carry_phase() != carry) begin
      bench_fail($sformatf("%s: %0d cycles in a row at two flits in and out, %0d flits accepted and %0d cut through",
                           what, full_rate_run, accepted, cut_flits));
    end
  endtask

  // Leave a gap in arrivals from receiver slot 0 or 1, sent with the next cycle's flits
  function automatic longint arrival_gap(int flits, int slot);
    if ((slot + pairing) % 2 != 0) begin
      flit_mask.push_back(1'b1);
    end
    repeat (flits) flit_mask.push_back(1'b0);
    return cycle + 1;
  endfunction

  // Withhold credits for STARVE_CYCLES. The switch gives at most two a cycle, so a pool's spare credits stay
  // with the switch after the buffer has filled, and the link has none of its own to cover the gap.
  task automatic credit_gap();
    credit_from = cycle + 1;
    switch_port.mode = CREDIT_STALL;
    wait_cycles(STARVE_CYCLES);
    switch_port.mode = CREDIT_POOL;
  endtask

  task automatic begin_watch();
    watching = 1'b1;
    watch_from = cycle + 1;
    credit_from = -1;
    credit_short_at = -1;
    credit_lost = 0;
    other_lost = 0;
    second_lost = 0;
    empty_arrivals = 0;
    carry_arrivals = 0;
    carry_in_use = 0;
    events = "";
  endtask

  // Measure the rate over RATE_CYCLES from SETTLE_CYCLES after the last disturbance
  task automatic measure_rate(string what);
    longint start;
    longint received_start;
    longint flits;
    longint lost;
    real rate;
    wait_cycles(SETTLE_CYCLES);
    start = cycle;
    received_start = switch_port.received;
    wait_cycles(RATE_CYCLES);
    watching = 1'b0;
    flits = switch_port.received - received_start;
    rate = real'(flits) / real'(cycle - start);
    lost = credit_lost + other_lost;
    trials++;
    if (rate < worst_rate) begin
      worst_rate = rate;
    end
    if (lost > worst_lost) begin
      worst_lost = lost;
    end
    if (carry_in_use > 0) begin
      carry_trials++;
    end
    $display("trial %0d: %s: %0d flits lost to the credit gap and %0d elsewhere, %0d empty arrival cycles at a carry flit, events%s, rate %0.3f over %0d cycles from cycle %0d",
             trials, what, credit_lost, other_lost, carry_arrivals, events, rate, cycle - start, start);
    if (flits != 2 * (cycle - start)) begin
      bench_fail($sformatf("%s: %0.3f flits per cycle over %0d cycles from cycle %0d, expected 2.000", what, rate,
                           cycle - start, start));
    end
  endtask

  // Run a credit gap after none, one or two gaps in arrivals at full rate
  task automatic held_word_trial(logic carry, logic full, int gaps, int distance);
    string what;
    longint sent;
    what = $sformatf("%s buffer, %s, %0d arrival gaps, credit gap at %0d", full ? "full" : "partial",
                     carry ? "flit in the carry" : "empty carry", gaps, distance);
    build_backlog(carry, full, what);
    begin_watch();
    sent = cycle + 1;
    if (gaps > 0) begin
      sent = arrival_gap(2, 0);
    end
    if (gaps > 1) begin
      wait_cycles(24);
      sent = arrival_gap(2, 0);
    end
    wait_until(sent + arrival_latency + distance - 1);
    credit_gap();
    wait_until(sent + arrival_latency + 2);
    if (empty_arrivals != gaps) begin
      bench_fail($sformatf("%s: %0d empty arrival cycles, expected %0d", what, empty_arrivals, gaps));
    end
    measure_rate(what);

    // Count a held word when the credit gap is followed by a second short send with credits in stock
    // Trials with a gap at a carry flit are left out, because a half word and its rewrite also leave a send empty.
    if (credit_lost > 0 && second_lost > 0 && carry_arrivals == 0) begin
      held_words++;
    end
    drain(what);
  endtask

  // Run a gap in arrivals that meets a flit in the carry, with or without a credit gap near it
  task automatic odd_carry_trial(logic full, int flits, int slot, int distance);
    string what;
    longint sent;
    what = $sformatf("%s buffer, gap of %0d flits from slot %0d, %s", full ? "full" : "partial", flits, slot,
                     distance == NO_CREDIT_GAP ? "no credit gap" : $sformatf("credit gap at %0d", distance));

    // Slot 1 takes one flit before the gap, so the carry starts empty
    build_backlog(slot == 0, full, what);
    begin_watch();
    sent = arrival_gap(flits, slot);
    if (distance != NO_CREDIT_GAP) begin
      wait_until(sent + arrival_latency + distance - 1);
      credit_gap();
    end
    measure_rate(what);
    if (carry_in_use > 0 && other_lost > 0) begin
      carry_costs++;
    end
    drain(what);
  endtask

  task automatic test_held_word(int pool, int want_pairing);
    int distances[8];
    distances = '{0, 1, 2, 3, 5, 8, 12, 20};
    start_link(pool, want_pairing);
    for (int full = 1; full >= 0; full--) begin
      for (int carry = 0; carry < 2; carry++) begin
        foreach (distances[d]) begin
          for (int gaps = 0; gaps <= 2; gaps++) begin
            held_word_trial(carry[0], full[0], gaps, distances[d]);
          end
        end
      end
    end
    $display("summary: %0d of %0d credit gaps met a held word and cost a second send with credits in stock",
             held_words, trials);
    if (held_words == 0) begin
      bench_fail("no credit gap met a held word");
    end
  endtask

  task automatic test_odd_carry(int pool, int want_pairing);
    int lengths[4];
    int distances[9];
    lengths = '{2, 3, 4, 6};
    distances = '{-8, -4, -1, 0, 1, 2, 4, 8, NO_CREDIT_GAP};
    start_link(pool, want_pairing);
    for (int full = 1; full >= 0; full--) begin
      foreach (lengths[l]) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (lengths[l] >= 2 + slot) begin
            foreach (distances[d]) begin
              odd_carry_trial(full[0], lengths[l], slot, distances[d]);
            end
          end
        end
      end
    end
    $display("summary: %0d of %0d gaps met a flit in the carry with the buffer in use, %0d of them lost a send with credits in stock",
             carry_trials, trials, carry_costs);
    if (carry_trials < CARRY_TRIALS) begin
      bench_fail($sformatf("%0d gaps met a flit in the carry, at least %0d needed", carry_trials, CARRY_TRIALS));
    end
  endtask

  // Main sequence
  initial begin
    int pool;
    int want_pairing;
    cycle = 0;
    seed = 1;
    watchdog_cycles = 400000;
    reset_left = 6;
    reset_driven = 1'b1;
    in_reset = 1'b1;
    rst_n = 1'b0;
    arrivals_on = 1'b0;
    burst_flits = 0;
    pairing = 0;
    arrival_latency = 0;
    watching = 1'b0;
    full_rate_run = 0;
    errors_seen = 0;
    accepts_now = 0;
    sends_now = 0;
    trials = 0;
    held_words = 0;
    carry_trials = 0;
    carry_costs = 0;
    cut_flits = 0;
    cut_pending = 0;
    credits_usable = 0;
    worst_rate = 2.0;
    worst_lost = 0;
    phy_rxd = '0;
    vs_credit = 2'b00;
    cfg_enable = 1'b1;
    cfg_retrain = 1'b0;
    cfg_train_taken = 1'b0;
    cfg_retry_timeout = 8'h1F;
    cfg_train_timeout = 8'h3F;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "held_word";
    end
    void'($value$plusargs("seed=%d", seed));
    pool = 8;
    void'($value$plusargs("pool=%d", pool));
    want_pairing = 0;
    void'($value$plusargs("pairing=%d", want_pairing));
    if (pool < 8 || pool % 2 != 0) begin
      bench_fail($sformatf("a pool of %0d credits: two flits per cycle need an even pool of at least 8", pool));
    end
    rng = new(seed);
    board = new(0);
    switch_port = new(0, rng);
    tx = new(0, rng, board);
    reset_return_path();
    $display("setup: test %s, seed %0d, pool of %0d credits, pairing %0d", test_name, seed, pool, want_pairing);
    $display("setup: events are aN:K for K flits accepted and sN:K for K flits sent in cycle N of a trial, cN:K when short of credits");
    $display("setup: the rate is measured over %0d cycles from %0d cycles after the last gap", RATE_CYCLES,
             SETTLE_CYCLES);
    wait_cycles(4);
    case (test_name)
      "held_word": test_held_word(pool, want_pairing);
      "odd_carry": test_odd_carry(pool, want_pairing);
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors_seen != 0) begin
      bench_fail($sformatf("%0d lane and CRC errors without injected faults", errors_seen));
    end
    $display("summary: %0d trials, %0d with an arrival gap at a flit in the carry, worst rate %0.3f, at most %0d flits lost after a gap",
             trials, carry_trials, worst_rate, worst_lost);
    $display("phase: %s done at cycle %0d, %0d flits delivered", test_name, cycle, board.delivered);
    $display("BENCH PASS");
    $finish;
  end

endmodule
