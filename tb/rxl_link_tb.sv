// Link partition testbench

module rxl_link_tb;

  import rxl_tb_pkg::*;

  localparam int DESKEW_DEPTH = 6;
  localparam int MESSAGE_DELAY = 3;
  localparam int TAKEN_DELAY = 2;
  localparam int REQUEST_NONE = 0;
  localparam int REQUEST_RETRY = 1;
  localparam int REQUEST_TRAIN = 2;
  localparam int REQUEST_RESET = 3;
  localparam logic [7:0] RETRY_TIMEOUT_RESET = 8'h1F;
  localparam logic [7:0] TRAIN_TIMEOUT_RESET = 8'h3F;
  localparam int LOCK_DELAY = 3;
  localparam int RESET_MESSAGE_CYCLES = RESET_RETRAIN_CYCLES + MESSAGE_DELAY + TAKEN_DELAY;

  // Capture, descrambler, bit aligner, deskew write and read, then the link state
  localparam int RUN_DELAY = 6;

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

  // Test controls, written at posedge and applied at negedge
  string test_name;
  longint seed;
  longint watchdog_cycles;
  int reset_left;
  logic retrain_request;
  logic enable_setting;
  logic [7:0] retry_timeout_setting;
  logic [7:0] train_timeout_setting;

  // Observations
  longint cycle;
  logic in_reset;
  logic reset_driven;
  int reset_cycles;
  int lane_errors[16];
  longint crc_errors;
  longint retries;
  longint lock_retries;
  longint trains;
  logic train_outstanding;
  logic last_flit_lock;
  logic [15:0] last_phy_lock;
  longint lock_retry_due;
  longint pending_due;
  longint last_plain_retry_cycle;
  longint tokens_returned;
  longint tokens_in_down;
  longint delivered_in_down;
  longint accepted;
  logic [7:0] last_rrp;
  int last_state;
  int state_cycles;
  longint down_entries;
  longint run_entries;
  longint last_down_cycle;
  longint last_train_cycle;
  longint last_retry_cycle;
  longint retry_gap;
  longint last_request_cycle;
  longint timeout_watch;
  longint timeout_changed_cycle;
  logic last_pending;
  logic last_retry;
  logic [7:0] marked_due[$];
  logic one_accepted;
  longint train_entry_cycle;
  longint lock_checks;
  int lock_losses;
  longint held_worst;
  logic lock_seen[16];
  int message_tokens[MESSAGE_DELAY];
  logic [7:0] message_rrp[MESSAGE_DELAY];
  logic message_retry[MESSAGE_DELAY];
  logic message_train[MESSAGE_DELAY];
  logic message_valid[MESSAGE_DELAY];

  // The top's accumulator for this link
  int held_tokens;
  logic [7:0] held_rrp;
  logic held_accept;
  int held_request;
  logic held_armed;
  int message_hold;
  logic taken_pipe[TAKEN_DELAY];
  logic reset_taken_pipe[TAKEN_DELAY];
  longint train_messages;

  // Wait in down after the reset message
  longint reset_taken_cycle;
  longint reset_retrain_due;
  longint reset_retrains;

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

  function automatic int count_ones(logic [15:0] bits);
    int total;
    total = 0;
    for (int i = 0; i < 16; i++) begin
      total = total + int'(bits[i]);
    end
    return total;
  endfunction

  function automatic longint retry_timeout_cycles();
    return (longint'(cfg_retry_timeout) + 1) * 16;
  endfunction

  function automatic string state_name(int state);
    case (state)
      STATE_DOWN: return "down";
      STATE_TRAIN: return "train";
      STATE_RUN: return "run";
      default: return "invalid";
    endcase
  endfunction

  function automatic void clear_observations();
    for (int n = 0; n < 16; n++) begin
      lane_errors[n] = 0;
      lock_seen[n] = 1'b0;
    end
    crc_errors = 0;
    retries = 0;
    lock_retries = 0;
    lock_losses = 0;
    trains = 0;
    tokens_in_down = 0;
    delivered_in_down = 0;
  endfunction

  // Clear the return path tracking at reset
  function automatic void reset_observations();
    clear_observations();
    tokens_returned = 0;
    accepted = 0;
    last_rrp = 8'hFF;
    held_worst = 0;
    for (int i = 0; i < MESSAGE_DELAY; i++) begin
      message_tokens[i] = 0;
      message_rrp[i] = 8'hFF;
      message_retry[i] = 1'b0;
      message_train[i] = 1'b0;
      message_valid[i] = 1'b0;
    end
    for (int i = 0; i < TAKEN_DELAY; i++) begin
      taken_pipe[i] = 1'b0;
      reset_taken_pipe[i] = 1'b0;
    end
    reset_taken_cycle = -1;
    reset_retrain_due = -1;
    held_tokens = 0;
    held_rrp = 8'hFF;
    held_accept = 1'b0;
    held_request = REQUEST_RESET;
    held_armed = 1'b0;
    train_outstanding = 1'b0;
    timeout_watch = -1;
    last_pending = 1'b0;
    last_retry = 1'b0;
    marked_due.delete();
  endfunction

  // Check the outputs of this cycle and step the models
  always @(negedge lclk) begin
    logic [7:0] rrp_delta;
    int state;
    if (tx != null) begin
      cycle = cycle + 1;
      tx.cycle_now = cycle;

      // Outputs from the first cycle after the edge that takes rst_n
      if (in_reset && reset_cycles >= 1) begin
        if (vs_valid !== 2'b00 || ret_train !== 1'b0 || ret_retry !== 1'b0 || ret_tokens !== 2'b00
            || phy_lock !== 16'h0000 || err_lane !== 16'h0000 || sts_state !== 2'd0) begin
          bench_fail($sformatf("cycle %0d: outputs active in reset (vs_valid %b ret_train %b ret_retry %b ret_tokens %0d phy_lock %h err_lane %h state %0d)",
                               cycle, vs_valid, ret_train, ret_retry, ret_tokens, phy_lock, err_lane,
                               sts_state));
        end
        if (ret_rrp !== 8'hFF) begin
          bench_fail($sformatf("cycle %0d: ret_rrp %h in reset, expected FF", cycle, ret_rrp));
        end
      end else if (!in_reset) begin

        // Flits at the switch
        switch_port.take(vs_valid, cycle);
        for (int slot = 0; slot < 2; slot++) begin
          if (vs_valid[slot]) begin
            if (marked_due.size() > 0 && vs_flit[128 * slot +: 8] == marked_due[0]) begin
              if (!vs_flit[128 * slot + 9]) begin
                bench_fail($sformatf("cycle %0d: flit %0d, accepted beside a retry request that retry-pending hides, has no MARK",
                                     cycle, marked_due[0]));
              end
              void'(marked_due.pop_front());
            end
            board.deliver(vs_flit[128 * slot +: 128], cycle, slot);
            if (board.measure_latency) begin
              board.note_latency(int'(cycle - tx.arrival[vs_flit[128 * slot +: 8]]));
            end
            if (sts_state != STATE_RUN) begin
              delivered_in_down++;
            end
          end
        end

        // Errors and requests
        for (int n = 0; n < 16; n++) begin
          if (err_lane[n]) begin
            lane_errors[n]++;
            $display("event: lane %0d error at cycle %0d (state %s)", n, cycle, state_name(int'(sts_state)));
          end
          if (phy_lock[n]) begin
            lock_seen[n] = 1'b1;
          end
        end
        crc_errors = crc_errors + int'(err_crc[0]) + int'(err_crc[1]);

        if (!sts_flit_lock && last_flit_lock && sts_state == 2'd2) begin
          lock_losses++;
          $display("event: flit lock lost at cycle %0d", cycle);
        end

        // One retry at every flit lock
        if (sts_flit_lock && !last_flit_lock) begin
          if (last_plain_retry_cycle >= cycle - 2) begin
            retries--;
            lock_retries++;
            last_plain_retry_cycle = -10;
          end else begin
            lock_retry_due = cycle;
          end
        end
        last_flit_lock = sts_flit_lock;

        // A retry-pending link that stays locked asks again exactly at the time-out
        if (timeout_watch >= 0) begin
          if (!sts_flit_lock || timeout_changed_cycle >= timeout_watch
              || (!sts_retry_pending && cycle < timeout_watch + retry_timeout_cycles())) begin
            timeout_watch = -1;
          end else if (cycle == timeout_watch + retry_timeout_cycles()) begin
            if (!ret_retry) begin
              bench_fail($sformatf("cycle %0d: no retry request at the time-out of %0d cycles after the request of cycle %0d",
                                   cycle, retry_timeout_cycles(), timeout_watch));
            end
            timeout_watch = -1;
          end
        end

        // Allow a request beside exactly one accepted flit. A marked flit can end retry-pending
        // and an error in the other slot start it in the same cycle, in either order, so that
        // STS_RETRY_PENDING shows no change. That flit must then be delivered with MARK.
        one_accepted = ret_accept && ret_rrp - last_rrp == 8'd1;
        if (ret_retry && one_accepted && (last_pending || !sts_retry_pending)) begin
          marked_due.push_back(ret_rrp);
          $display("event: retry request beside the accept of flit %0d, cycle %0d", ret_rrp, cycle);
        end

        // Apart from the lock, a retry-pending link asks only at the time-out
        if (ret_retry && last_pending && lock_retry_due < 0 && timeout_changed_cycle < last_request_cycle
            && cycle - last_request_cycle != retry_timeout_cycles() && !one_accepted) begin
          bench_fail($sformatf("cycle %0d: retry request while retry-pending, %0d cycles after the previous request (time-out %0d)",
                               cycle, cycle - last_request_cycle, retry_timeout_cycles()));
        end
        if (ret_retry && last_retry) begin
          bench_fail($sformatf("cycle %0d: retry requests in two cycles in a row", cycle));
        end
        last_pending = sts_retry_pending;
        last_retry = ret_retry;
        if (ret_retry) begin
          last_request_cycle = cycle;
          timeout_watch = cycle;
        end

        if (ret_retry) begin
          retry_gap = cycle - last_retry_cycle;
          last_retry_cycle = cycle;
          if (lock_retry_due >= 0) begin
            lock_retries++;
            lock_retry_due = -1;
            $display("event: retry request at the flit lock, cycle %0d (rrp %0d)", cycle, ret_rrp);
          end else begin
            retries++;
            last_plain_retry_cycle = cycle;
            $display("event: retry request at cycle %0d (rrp %0d)", cycle, ret_rrp);
          end
        end
        if (ret_retry && !sts_retry_pending && !one_accepted) begin
          pending_due = cycle;
        end
        if (sts_retry_pending || sts_state != 2'd2) begin
          pending_due = -1;
        end
        if (pending_due >= 0 && cycle > pending_due + 2) begin
          bench_fail($sformatf("cycle %0d: not retry-pending after the retry request of cycle %0d",
                               cycle, pending_due));
        end
        if (lock_retry_due >= 0 && (cycle > lock_retry_due + 4 || sts_state != 2'd2)) begin
          bench_fail($sformatf("cycle %0d: no retry request at the flit lock of cycle %0d", cycle,
                               lock_retry_due));
        end
        // Ask again exactly 2,050 cycles after the reset message was taken, or once ENABLE is back
        if (reset_retrain_due >= 0) begin
          if (ret_train !== (cycle >= reset_retrain_due && cfg_enable)) begin
            bench_fail($sformatf("cycle %0d: ret_train %b after the reset message taken in cycle %0d, expected it first in cycle %0d with ENABLE %b",
                                 cycle, ret_train, reset_taken_cycle, reset_retrain_due, cfg_enable));
          end
          if (ret_train) begin
            reset_retrains++;
            reset_retrain_due = -1;
            $display("event: train request %0d cycles after the reset message was taken",
                     cycle - reset_taken_cycle);
          end
        end
        if (ret_train) begin
          if (train_outstanding) begin
            bench_fail($sformatf("cycle %0d: second train request before the first was taken", cycle));
          end
          if (sts_state != 2'd0) begin
            bench_fail($sformatf("cycle %0d: train request in state %0d", cycle, sts_state));
          end
          trains++;
          train_outstanding = 1'b1;
          last_train_cycle = cycle;
          $display("event: train request at cycle %0d", cycle);
        end

        // Tokens and accepted flits
        tokens_returned = tokens_returned + ret_tokens;
        if (sts_state != STATE_RUN) begin
          tokens_in_down = tokens_in_down + ret_tokens;
        end
        if (tokens_returned > switch_port.received) begin
          bench_fail($sformatf("cycle %0d: %0d tokens returned for %0d flits delivered", cycle,
                               tokens_returned, switch_port.received));
        end
        rrp_delta = ret_rrp - last_rrp;
        if (rrp_delta > 8'd2) begin
          bench_fail($sformatf("cycle %0d: ret_rrp moved from %0d to %0d in one cycle", cycle,
                               last_rrp, ret_rrp));
        end
        if (ret_accept !== (rrp_delta != 0)) begin
          bench_fail($sformatf("cycle %0d: ret_accept %b while ret_rrp moved from %0d to %0d",
                               cycle, ret_accept, last_rrp, ret_rrp));
        end
        last_rrp = ret_rrp;
        accepted = accepted + rrp_delta;
        if (accepted - switch_port.received > held_worst) begin
          held_worst = accepted - switch_port.received;
        end
        if (accepted - switch_port.received > TOKENS) begin
          bench_fail($sformatf("cycle %0d: %0d flits held, more than the buffer's 256", cycle,
                               accepted - switch_port.received));
        end

        // Link state
        state = int'(sts_state);
        if (state > STATE_RUN) begin
          bench_fail($sformatf("cycle %0d: state %0d", cycle, state));
        end
        if (state != last_state) begin
          $display("state: %s at cycle %0d", state_name(state), cycle);
          if (state == STATE_DOWN) begin
            down_entries++;
            last_down_cycle = cycle;
            tx.link_down();
          end
          if (state == STATE_RUN) begin
            run_entries++;
            if (tx.eot_ready < 0 || cycle != tx.eot_ready + RUN_DELAY) begin
              bench_fail($sformatf("cycle %0d: link in run, expected %0d cycles after the fifth EOT symbol, which is complete on the line at cycle %0d",
                                   cycle, RUN_DELAY, tx.eot_ready));
            end
          end
          if (state == STATE_TRAIN) begin
            train_entry_cycle = cycle;
          end
          if (state != STATE_DOWN && reset_retrain_due >= 0) begin
            bench_fail($sformatf("cycle %0d: link in %s %0d cycles after its reset message was taken, expected down for %0d",
                                 cycle, state_name(state), cycle - reset_taken_cycle, RESET_WAIT));
          end
          if (state == STATE_TRAIN && train_outstanding) begin
            bench_fail($sformatf("cycle %0d: link left down before its train message was taken", cycle));
          end
          state_cycles = 0;
        end else begin
          state_cycles++;
        end
        last_state = state;
        if (state == STATE_DOWN && state_cycles >= 2
            && (phy_lock !== 16'h0000 || sts_flit_lock !== 1'b0 || sts_retry_pending !== 1'b0)) begin
          bench_fail($sformatf("cycle %0d: link down with phy_lock %h, flit lock %b, retry-pending %b",
                               cycle, phy_lock, sts_flit_lock, sts_retry_pending));
        end
        // Bit lock in exactly the cycle that the fourth TS1 match gives
        for (int n = 0; n < 16; n++) begin
          if (phy_lock[n] && !last_phy_lock[n]) begin
            if (tx.lock_cycle[n] < 0 || cycle != tx.lock_cycle[n] + LOCK_DELAY) begin
              bench_fail($sformatf("cycle %0d: lane %0d locked, expected at cycle %0d from its TS1 symbols",
                                   cycle, n, tx.lock_cycle[n] < 0 ? -1 : tx.lock_cycle[n] + LOCK_DELAY));
            end
            lock_checks++;
          end else if (!phy_lock[n] && tx.lock_watch && tx.lock_cycle[n] >= 0
                       && cycle == tx.lock_cycle[n] + LOCK_DELAY && state == STATE_TRAIN
                       && train_entry_cycle <= tx.restart_cycle + 16) begin
            bench_fail($sformatf("cycle %0d: lane %0d not locked four TS1 matches after its first", cycle, n));
          end
        end
        if (sts_lane_lock !== phy_lock && sts_lane_lock !== last_phy_lock) begin
          bench_fail($sformatf("cycle %0d: LANE_LOCK %h differs from phy_lock %h and %h", cycle,
                               sts_lane_lock, phy_lock, last_phy_lock));
        end
        last_phy_lock = phy_lock;
        if (state == STATE_RUN && state_cycles >= 2 && !sts_flit_lock && !last_flit_lock && !sts_retry_pending) begin
          bench_fail($sformatf("cycle %0d: hunting without retry-pending", cycle));
        end
        if (state != STATE_RUN && state_cycles >= 2 && sts_flit_lock) begin
          bench_fail($sformatf("cycle %0d: flit lock in state %s", cycle, state_name(state)));
        end
      end

      // Return path: events travel to the accumulator, which sends when the port is free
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
        reset_taken_pipe[i] = reset_taken_pipe[i + 1];
      end
      taken_pipe[TAKEN_DELAY - 1] = 1'b0;
      reset_taken_pipe[TAKEN_DELAY - 1] = 1'b0;
      if (message_hold > 0) begin
        message_hold--;
      end else if (held_armed && (held_tokens != 0 || held_accept || held_request != REQUEST_NONE)) begin
        tx.message(held_tokens, held_rrp, held_request == REQUEST_RETRY || held_request == REQUEST_RESET,
                   held_request == REQUEST_TRAIN || held_request == REQUEST_RESET);
        if (held_request == REQUEST_TRAIN || held_request == REQUEST_RESET) begin
          taken_pipe[TAKEN_DELAY - 1] = 1'b1;
          reset_taken_pipe[TAKEN_DELAY - 1] = held_request == REQUEST_RESET;
          train_messages++;
        end
        held_tokens = 0;
        held_accept = 1'b0;
        held_request = REQUEST_NONE;
      end

      // Drive the next cycle
      if (reset_left > 0) begin
        tx.link_down();
        tx.lock_watch = 1'b0;
        rst_n = 1'b0;
        reset_cycles++;
        reset_left--;
        in_reset = 1'b1;
        reset_driven = 1'b1;
        reset_observations();
        switch_port.clear();
        board.flush();
        last_state = STATE_DOWN;
      end else if (reset_driven) begin
        rst_n = 1'b1;
        reset_cycles = 0;
        in_reset = 1'b1;
        reset_driven = 1'b0;
        reset_observations();
      end else begin
        in_reset = 1'b0;
      end
      phy_rxd = tx.step(cycle, phy_lock);
      vs_credit = (reset_left > 0 || reset_driven) ? 2'b00 : switch_port.grant();
      cfg_enable = enable_setting;
      cfg_retrain = retrain_request;
      cfg_train_taken = taken_pipe[0];
      if (taken_pipe[0]) begin
        train_outstanding = 1'b0;
      end
      if (taken_pipe[0] && reset_taken_pipe[0]) begin
        reset_taken_cycle = cycle;
        reset_retrain_due = cycle + RESET_RETRAIN_CYCLES;
        $display("event: reset message taken at cycle %0d", cycle);
      end
      retrain_request = 1'b0;
      if (cfg_retry_timeout != retry_timeout_setting) begin
        timeout_changed_cycle = cycle;
      end
      cfg_retry_timeout = retry_timeout_setting;
      cfg_train_timeout = train_timeout_setting;
    end
  end

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge lclk);
  endtask

  task automatic wait_accepted(longint count, int limit, string what);
    longint start;
    start = cycle;
    while (accepted < count) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: %0d flits accepted after %0d cycles, expected %0d", what,
                             accepted, limit, count));
      end
    end
    if (accepted != count) begin
      bench_fail($sformatf("%s: %0d flits accepted, expected %0d", what, accepted, count));
    end
  endtask

  task automatic wait_received(longint count, int limit, string what);
    longint start;
    start = cycle;
    while (switch_port.received < count) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: %0d flits delivered after %0d cycles, expected %0d", what,
                             switch_port.received, limit, count));
      end
    end
  endtask

  // Send exactly count more data flits
  task automatic send_flits(int count, int limit, string what);
    longint start;
    start = cycle;
    tx.new_limit = tx.next_new + count;
    while (tx.next_new < tx.new_limit) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: only %0d of %0d flits sent", what, tx.next_new, tx.new_limit));
      end
    end
  endtask

  task automatic reset_dut(int length);
    reset_left = length;
    wait (reset_left == 0);
    wait (!reset_driven);
    wait_cycles(2);
    $display("phase: reset released at cycle %0d", cycle);
  endtask

  task automatic wait_run(int limit, string what);
    longint start;
    start = cycle;
    while (!(sts_state == 2'd2 && sts_flit_lock)) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: link not in run with flit lock %0d cycles after cycle %0d (state %0d, lane lock %h)",
                             what, limit, start, sts_state, phy_lock));
      end
    end
    $display("phase: %s, training done at cycle %0d (flit offset %0d)", what, cycle, sts_flit_offset);
  endtask

  // Hold in down with nothing accepted until the train message after the reset message is taken
  task automatic expect_down_until_train(string what);
    longint start;
    start = cycle;
    while (reset_taken_cycle < 0 || reset_retrain_due >= 0 || train_outstanding) begin
      @(posedge lclk);
      if (sts_state != 2'd0 || accepted != 0 || phy_lock != 16'h0000) begin
        bench_fail($sformatf("%s: state %0d, %0d flits accepted and phy_lock %h at cycle %0d, before the train message after the reset message",
                             what, sts_state, accepted, phy_lock, cycle));
      end
      if (cycle - start > RESET_MESSAGE_CYCLES + 400) begin
        bench_fail($sformatf("%s: train message after the reset message not taken %0d cycles after cycle %0d",
                             what, RESET_MESSAGE_CYCLES + 400, start));
      end
    end
    $display("phase: %s, down until the train message taken at cycle %0d", what, cycle);
  endtask

  task automatic retrain();
    @(posedge lclk);
    retrain_request = 1'b1;
    wait (!retrain_request);
  endtask

  // Stop new flits and let everything leave and every token come back
  task automatic drain(int limit, string what);
    longint start;
    start = cycle;
    tx.new_limit = tx.next_new;
    tx.lone_mode = 1'b0;
    switch_port.mode = CREDIT_FULL;
    switch_port.limit = TOKENS;
    while (!tx.drained()) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: not drained after %0d cycles: %0d flits outstanding, %0d tokens, acknowledged %0d of %0d",
                             what, limit, board.pending(), tx.tokens, tx.acked + 1, tx.next_new));
      end
    end
    wait_cycles(8);
    if (tokens_returned != switch_port.received) begin
      bench_fail($sformatf("%s: %0d tokens returned for %0d flits delivered", what, tokens_returned,
                           switch_port.received));
    end
    $display("phase: %s drained at cycle %0d, %0d flits delivered in this epoch, %0d tokens back",
             what, cycle, board.delivered, tx.tokens);
    tx.new_limit = -1;
  endtask

  task automatic expect_lane_errors(int expected[16], string what);
    for (int n = 0; n < 16; n++) begin
      if (lane_errors[n] != expected[n]) begin
        bench_fail($sformatf("%s: lane %0d counted %0d errors, expected %0d", what, n,
                             lane_errors[n], expected[n]));
      end
    end
  endtask

  task automatic expect_clean(string what);
    int none[16];
    for (int n = 0; n < 16; n++) begin
      none[n] = 0;
    end
    expect_lane_errors(none, what);
    if (crc_errors != 0 || retries != 0) begin
      bench_fail($sformatf("%s: %0d CRC errors and %0d retries without injected errors", what,
                           crc_errors, retries));
    end
  endtask

  // Line setups
  int setup_skew[16];
  int setup_shift[16];

  function automatic void random_setup(int max_skew, int max_shift);
    for (int n = 0; n < 16; n++) begin
      setup_skew[n] = rng.below(max_skew + 1);
      setup_shift[n] = rng.below(max_shift + 1);
    end
    setup_skew[rng.below(16)] = max_skew;
    setup_skew[rng.below(16)] = 0;
  endfunction

  function automatic void flat_setup(int skew, int shift);
    for (int n = 0; n < 16; n++) begin
      setup_skew[n] = skew;
      setup_shift[n] = shift;
    end
  endfunction

  task automatic check_offset(int pad, string what);
    if (int'(sts_flit_offset) % 8 != pad % 8) begin
      bench_fail($sformatf("%s: flit offset %0d for %0d bit times of padding", what,
                           sts_flit_offset, pad));
    end
  endtask

  // Sustained full-rate traffic
  task automatic test_workload();
    longint window_start;
    longint received_start;
    int window;
    int pad;
    real rate;
    watchdog_cycles = 20000 + RESET_MESSAGE_CYCLES;
    pad = rng.below(16);
    random_setup(DESKEW_DEPTH - 2, 15);
    tx.stage(setup_skew, setup_shift, pad, rng.below(32));
    reset_dut(4);
    wait_run(1500 + RESET_MESSAGE_CYCLES, "workload");
    check_offset(pad, "workload");
    if (trains != 2 || reset_retrains != 1) begin
      bench_fail($sformatf("workload: %0d train requests after rst_n, %0d of them after the reset message, expected 2 and 1",
                           trains, reset_retrains));
    end
    clear_observations();

    // Full load, full credits
    tx.load_percent = 100;
    switch_port.mode = CREDIT_FULL;
    wait_received(1, 2000, "workload");
    wait_cycles(300);
    window = 3000;
    window_start = cycle;
    received_start = switch_port.received;
    wait_cycles(window);
    rate = real'(switch_port.received - received_start) / real'(cycle - window_start);
    $display("phase: steady window of %0d cycles from cycle %0d, %0d flits", cycle - window_start,
             window_start, switch_port.received - received_start);
    $display("FIGURE flits_per_cycle %0.3f", rate);
    if (rate < 1.999) begin
      bench_fail($sformatf("workload: %0.3f flits per cycle, expected 2", rate));
    end

    // Mixed load with switch back-pressure
    tx.load_percent = 85;
    switch_port.mode = CREDIT_RANDOM;
    switch_port.percent = 70;
    wait_cycles(1200);
    switch_port.mode = CREDIT_STALL;
    wait_cycles(150);
    switch_port.mode = CREDIT_RANDOM;
    switch_port.percent = 90;
    wait_cycles(600);
    drain(2000, "workload");
    expect_clean("workload");
    if (trains != 0) begin
      bench_fail($sformatf("workload: %0d train requests", trains));
    end
  endtask

  // Registered switch with the smallest pool for full rate, 2(k + 3) credits for k = 1
  task automatic test_credit_loop();
    longint window_start;
    longint received_start;
    longint given_start;
    real rate;
    watchdog_cycles = 4000 + RESET_MESSAGE_CYCLES;
    random_setup(DESKEW_DEPTH - 2, 15);
    tx.stage(setup_skew, setup_shift, rng.below(16), rng.below(32));
    tx.load_percent = 100;
    switch_port.pool = 8;
    switch_port.return_delay = 1;
    switch_port.mode = CREDIT_POOL;
    reset_dut(4);
    wait_run(1500 + RESET_MESSAGE_CYCLES, "credit loop");
    clear_observations();
    if (switch_port.given != switch_port.pool || switch_port.received != 0) begin
      bench_fail($sformatf("credit loop: %0d credits given and %0d flits delivered before traffic, expected the pool of %0d and none",
                           switch_port.given, switch_port.received, switch_port.pool));
    end

    // Measure once the loop has settled
    wait_received(1, 2000, "credit loop");
    wait_cycles(50);
    window_start = cycle;
    received_start = switch_port.received;
    given_start = switch_port.given;
    wait_cycles(400);
    rate = real'(switch_port.received - received_start) / real'(cycle - window_start);
    $display("phase: credit loop window of %0d cycles from cycle %0d, %0d flits against %0d credits",
             cycle - window_start, window_start, switch_port.received - received_start,
             switch_port.given - given_start);
    $display("FIGURE credit_loop_flits_per_cycle %0.3f", rate);
    if (rate < 1.99) begin
      bench_fail($sformatf("credit loop: %0.3f flits per cycle with a pool of %0d credits and a return delay of %0d, expected 2",
                           rate, switch_port.pool, switch_port.return_delay));
    end

    drain(2000, "credit loop");
    expect_clean("credit loop");
    if (trains != 0) begin
      bench_fail($sformatf("credit loop: %0d train requests", trains));
    end
  endtask

  // Latency of lone flits at every bit offset and flit offset
  task automatic test_latency(int first_shift, int last_shift);
    int worst;
    int cases;
    int case_worst;
    int limit;
    string line;
    watchdog_cycles = 160000 + RESET_MESSAGE_CYCLES;
    worst = 0;
    cases = 0;
    tx.lone_mode = 1'b1;
    tx.lone_gap = 24;
    tx.preamble_flits = 256;
    switch_port.mode = CREDIT_FULL;
    for (int shift = first_shift; shift <= last_shift; shift++) begin
      line = "";
      for (int pad = 0; pad < 16; pad++) begin
        for (int n = 0; n < 16; n++) begin
          setup_skew[n] = rng.below(3);
          setup_shift[n] = shift;
        end
        tx.stage(setup_skew, setup_shift, pad, rng.below(32));
        if (shift == first_shift && pad == 0) begin
          reset_dut(4);
          limit = 1500 + RESET_MESSAGE_CYCLES;
        end else begin
          retrain();
          wait (sts_state != 2'd2);
          limit = 1500;
        end
        wait_run(limit, $sformatf("latency shift %0d pad %0d", shift, pad));
        check_offset(pad, "latency");
        board.measure_latency = 1'b1;
        board.latency_worst = 0;
        while (board.latency_count < cases + 4) begin
          @(posedge lclk);
        end
        board.measure_latency = 1'b0;
        cases = board.latency_count;
        case_worst = board.latency_worst;
        if (case_worst > worst) begin
          worst = case_worst;
        end
        line = {line, $sformatf(" %0d", case_worst)};
      end
      $display("latency: bit offset %0d, flit offsets 0 to 15:%s", shift, line);
    end
    for (int i = 0; i < 32; i++) begin
      if (board.latency_histogram[i] != 0) begin
        $display("latency: %0d cycles for %0d flits", i, board.latency_histogram[i]);
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 12) begin
      bench_fail($sformatf("latency: %0d cycles, above 12", worst));
    end
    drain(1000, "latency");
    expect_clean("latency");
  endtask

  // Buffer full, half-word hazard and retraining with a full buffer
  task automatic test_full_buffer();
    int odd_counts[5];
    longint held;
    longint before_credit;
    longint start;
    watchdog_cycles = 12000 + 7 * RESET_MESSAGE_CYCLES;
    odd_counts = '{1, 3, 7, 129, 2};

    // Fill exactly 256 behind withheld credits
    switch_port.mode = CREDIT_STALL;
    tx.new_limit = 256;
    reset_dut(4);
    wait_run(1500 + RESET_MESSAGE_CYCLES, "full buffer");
    wait_accepted(256, 1000, "full buffer");
    wait_cycles(100);
    if (switch_port.received != 0 || tokens_returned != 0 || tx.tokens != 0) begin
      bench_fail($sformatf("full buffer: %0d flits out, %0d tokens back with no credits given",
                           switch_port.received, tokens_returned));
    end
    $display("phase: 256 flits held at cycle %0d", cycle);
    switch_port.mode = CREDIT_FULL;
    drain(1000, "full buffer");
    if (switch_port.received != 256) begin
      bench_fail($sformatf("full buffer: %0d flits delivered, expected 256", switch_port.received));
    end

    // Lone flit for slot 0 of a word whose slot 1 is unread
    foreach (odd_counts[i]) begin
      tx.new_limit = 0;
      reset_dut(4);
      wait_run(1500 + RESET_MESSAGE_CYCLES, $sformatf("half word %0d", odd_counts[i]));
      tx.load_percent = 30;
      send_flits(odd_counts[i], 2000, "light traffic");
      drain(1000, "light traffic");
      switch_port.mode = CREDIT_STALL;
      tx.load_percent = 100;
      send_flits(255, 1000, "half word");
      wait_accepted(odd_counts[i] + 255, 1000, "half word");
      wait_cycles(10 + i);
      send_flits(1, 1000, "half word");
      wait_accepted(odd_counts[i] + 256, 1000, "half word");
      wait_cycles(40);
      $display("phase: lone flit %0d held behind %0d at cycle %0d", odd_counts[i] + 255,
               odd_counts[i], cycle);
      switch_port.mode = CREDIT_RANDOM;
      switch_port.percent = 40;
      wait_cycles(100);
      drain(2000, "half word");
      if (switch_port.received != odd_counts[i] + 256) begin
        bench_fail($sformatf("half word: %0d flits delivered, expected %0d", switch_port.received,
                             odd_counts[i] + 256));
      end
    end

    // Retrain with a full buffer: 266 flits through a 256-flit buffer
    switch_port.mode = CREDIT_STALL;
    reset_dut(4);
    wait_run(1500 + RESET_MESSAGE_CYCLES, "retrain full");
    wait_accepted(256, 1000, "retrain full");
    wait_cycles(20);
    retrain();
    wait (sts_state == 2'd0);
    switch_port.budget = 10;
    switch_port.mode = CREDIT_FULL;
    wait_received(10, 100, "retrain full");
    switch_port.mode = CREDIT_STALL;
    switch_port.budget = -1;
    if (delivered_in_down != 10) begin
      bench_fail($sformatf("retrain full: %0d of 10 flits left the buffer outside run",
                           delivered_in_down));
    end
    wait_run(1500, "retrain full");
    wait_accepted(266, 1000, "retrain full");
    wait_cycles(200);
    if (accepted != 266 || tx.tokens != 0) begin
      bench_fail($sformatf("retrain full: %0d accepted, %0d tokens left", accepted, tx.tokens));
    end
    held = held_worst;
    $display("phase: %0d flits held after retraining at cycle %0d", held, cycle);
    switch_port.mode = CREDIT_FULL;
    drain(1000, "retrain full");
    if (switch_port.received != 266 || tokens_in_down == 0) begin
      bench_fail($sformatf("retrain full: %0d flits delivered (expected 266), %0d tokens in down or train",
                           switch_port.received, tokens_in_down));
    end

    // Lone flit held without a credit; one credit comes as the next flit arrives
    switch_port.mode = CREDIT_STALL;
    tx.load_percent = 100;
    send_flits(switch_port.outstanding, 400, "spend the credits held");
    wait_received(switch_port.given, 400, "spend the credits held");
    for (int i = 0; i < 4; i++) begin
      send_flits(1, 200, "lone flit");
      wait_cycles(2 + 10 * i);
      before_credit = switch_port.received;
      switch_port.budget = 1;
      switch_port.mode = CREDIT_FULL;
      send_flits(1, 200, "lone flit");
      start = cycle;
      wait_received(before_credit + 1, 12, "lone flit with one credit");
      $display("phase: lone flit left %0d cycles after its credit", cycle - start);
      wait_cycles(20);
      if (switch_port.received != before_credit + 1) begin
        bench_fail($sformatf("lone flit: %0d flits left on one credit", switch_port.received - before_credit));
      end
      switch_port.budget = 1;
      wait_received(before_credit + 2, 12, "second flit");
      switch_port.mode = CREDIT_STALL;
      switch_port.budget = -1;
    end
    drain(1000, "lone flit");
  endtask

  // Sustained rate once the buffer has filled behind withheld credits
  task automatic test_full_buffer_rate();
    int modes[2];
    string mode_names[2];
    real rates[2];
    real worst;
    longint window_start;
    longint received_start;
    int settle;
    int window;
    watchdog_cycles = 20000 + 2 * RESET_MESSAGE_CYCLES;
    settle = 1000;
    window = 4000;
    modes = '{CREDIT_FULL, CREDIT_POOL};
    mode_names = '{"full credits", "a pool of 8 credits"};
    random_setup(DESKEW_DEPTH - 2, 15);
    tx.stage(setup_skew, setup_shift, rng.below(16), rng.below(32));
    tx.load_percent = 100;
    switch_port.pool = 8;
    switch_port.return_delay = 1;

    foreach (modes[m]) begin
      if (m > 0) begin
        drain(2000, "full buffer rate");
        expect_clean("full buffer rate");
      end

      // Fill exactly 256 behind withheld credits
      switch_port.mode = CREDIT_STALL;
      reset_dut(4);
      wait_run(1500 + RESET_MESSAGE_CYCLES, "full buffer rate");
      clear_observations();
      wait_accepted(TOKENS, 1000, "full buffer rate");
      wait_cycles(20);
      if (accepted - switch_port.received != TOKENS || switch_port.received != 0 || tx.tokens != 0) begin
        bench_fail($sformatf("full buffer rate: %0d flits held, %0d delivered and %0d tokens left with no credits given",
                             accepted - switch_port.received, switch_port.received, tx.tokens));
      end
      $display("phase: %0d flits held at cycle %0d, credits given again as %s", TOKENS, cycle, mode_names[m]);

      // Give credits again and let the loop settle
      switch_port.mode = modes[m];
      wait_received(1, 100, "full buffer rate");
      wait_cycles(settle);

      // Measure the sustained rate
      window_start = cycle;
      received_start = switch_port.received;
      wait_cycles(window);
      rates[m] = real'(switch_port.received - received_start) / real'(cycle - window_start);
      $display("phase: %s after a full buffer, %0d flits in %0d cycles from cycle %0d, %0.3f flits per cycle, %0d held",
               mode_names[m], switch_port.received - received_start, cycle - window_start, window_start, rates[m],
               accepted - switch_port.received);
      if (trains != 0) begin
        bench_fail($sformatf("full buffer rate: %0d train requests", trains));
      end
    end

    worst = (rates[0] < rates[1]) ? rates[0] : rates[1];
    $display("FIGURE full_buffer_flits_per_cycle %0.3f", worst);
    if (worst < 1.99) begin
      bench_fail($sformatf("full buffer rate: %0.3f flits per cycle after a full buffer (%0.3f with full credits, %0.3f with a pool of 8), expected 2",
                           worst, rates[0], rates[1]));
    end
    drain(2000, "full buffer rate");
    expect_clean("full buffer rate");
  endtask

  // Header errors, duplicates and lost replays
  task automatic inject_and_recover(string kind, int count);
    int injected_before;
    longint start;
    for (int i = 0; i < count; i++) begin
      injected_before = tx.injected;
      case (kind)
        "null": tx.corrupt_null = 1;
        "data": tx.corrupt_data = 1;
        default: tx.stale_flits = 1;
      endcase
      start = cycle;
      while (tx.injected == injected_before && (tx.corrupt_null != 0 || tx.corrupt_data != 0
             || tx.stale_flits != 0)) begin
        @(posedge lclk);
        if (cycle - start > 2000) begin
          bench_fail($sformatf("retry: %s error not sent", kind));
        end
      end
      wait_cycles(30 + rng.below(40));
      while (sts_retry_pending) begin
        @(posedge lclk);
        if (cycle - start > 2000) begin
          bench_fail($sformatf("retry: still retry-pending after a %s error", kind));
        end
      end
      wait_cycles(10 + rng.below(20));
    end
  endtask

  task automatic test_retry();
    longint retries_before;
    longint messages_before;
    longint start;
    longint gap;
    longint first;
    longint latency;
    longint target;
    int timeout;
    watchdog_cycles = 10000 + RESET_MESSAGE_CYCLES;
    reset_dut(4);
    wait_run(1500 + RESET_MESSAGE_CYCLES, "retry");
    clear_observations();
    tx.load_percent = 75;
    switch_port.mode = CREDIT_RANDOM;
    switch_port.percent = 90;
    wait_cycles(200);

    // One retry per error under load
    inject_and_recover("null", 6);
    inject_and_recover("data", 6);
    if (retries != 12 || crc_errors != 12 || tx.injected != 12) begin
      bench_fail($sformatf("retry: %0d retries and %0d CRC errors for %0d injected errors", retries,
                           crc_errors, tx.injected));
    end
    $display("phase: 12 header errors recovered at cycle %0d", cycle);

    // A corrupted NULL in continuous traffic
    tx.load_percent = 97;
    switch_port.mode = CREDIT_FULL;
    wait_cycles(100);
    inject_and_recover("null", 3);
    if (retries != 15) begin
      bench_fail($sformatf("retry: %0d retries after 3 NULL errors in continuous traffic, expected 15",
                           retries));
    end

    // Duplicate of an accepted flit
    tx.load_percent = 60;
    inject_and_recover("stale", 2);
    if (retries != 17 || crc_errors != 15) begin
      bench_fail($sformatf("retry: %0d retries, %0d CRC errors after two duplicates", retries,
                           crc_errors));
    end
    $display("phase: duplicates recovered at cycle %0d", cycle);

    // A corrupted NULL right behind a replay: one retry each
    tx.load_percent = 50;
    retries_before = retries;
    for (int i = 0; i < 3; i++) begin
      messages_before = tx.retry_messages;
      tx.corrupt_data = 1;
      while (tx.retry_messages == messages_before) begin
        @(posedge lclk);
      end
      tx.corrupt_null = 1;
      wait_cycles(40);
      while (sts_retry_pending || tx.corrupt_null != 0) begin
        @(posedge lclk);
      end
      wait_cycles(30);
    end
    if (retries != retries_before + 6) begin
      bench_fail($sformatf("retry: %0d retries for 6 errors around replays", retries - retries_before));
    end
    $display("phase: errors behind replays recovered at cycle %0d", cycle);

    // Full window behind a held token port, a corrupted NULL, then a duplicate retry
    drain(2000, "before the full window");
    tx.load_percent = 100;
    switch_port.mode = CREDIT_FULL;
    message_hold = 400;
    start = cycle;
    while (tx.unacknowledged() < WINDOW) begin
      @(posedge lclk);
      if (cycle - start > 350) begin
        bench_fail($sformatf("retry: window not full, %0d flits unacknowledged and %0d tokens",
                             tx.unacknowledged(), tx.tokens));
      end
    end
    $display("phase: %0d flits unacknowledged at cycle %0d", tx.unacknowledged(), cycle);
    retries_before = retries;
    tx.corrupt_null = 1;
    while (message_hold > 0) begin
      @(posedge lclk);
    end
    wait_cycles(20);
    tx.message(0, 8'(tx.acked), 1'b1, 1'b0);
    wait_cycles(300);
    if (retries < retries_before + 1) begin
      bench_fail("retry: no retry for the corrupted NULL behind a full window");
    end
    $display("phase: full window and duplicate retry recovered with %0d retries at cycle %0d",
             retries - retries_before, cycle);
    tx.load_percent = 60;

    // Corrupted replay, recovered by the time-out
    timeout = 3;
    @(posedge lclk);
    retry_timeout_setting = 8'(timeout);
    wait_cycles(4);
    retries_before = retries;
    tx.corrupt_mark = 1;
    tx.corrupt_data = 1;
    wait (retries == retries_before + 2);
    gap = retry_gap;
    wait_cycles(20);
    while (sts_retry_pending) begin
      @(posedge lclk);
    end
    wait_cycles(200);
    if (retries != retries_before + 2) begin
      bench_fail($sformatf("retry: %0d retries after a corrupted replay, expected 2",
                           retries - retries_before));
    end
    if (gap != (timeout + 1) * 16) begin
      bench_fail($sformatf("retry: time-out retry %0d cycles after the first, expected %0d",
                           gap, (timeout + 1) * 16));
    end
    $display("phase: corrupted replay recovered by the time-out after %0d cycles", gap);

    // Errors one time-out less a cycle after the previous request, once retry-pending has ended
    @(posedge lclk);
    retry_timeout_setting = 8'd2;
    tx.load_percent = 50;
    wait_cycles(40);
    for (int delta = -2; delta <= 2; delta++) begin
      while (sts_retry_pending) begin
        @(posedge lclk);
      end
      retries_before = retries;
      start = cycle;
      tx.corrupt_burst = 1;
      wait (retries == retries_before + 1);
      first = last_retry_cycle;
      latency = first - start;
      target = first + 3 * 16 - 1 + delta;
      while (sts_retry_pending) begin
        @(posedge lclk);
        if (cycle >= target - latency) begin
          bench_fail($sformatf("retry: still retry-pending %0d cycles after the request", cycle - first));
        end
      end
      while (cycle < target - latency) begin
        @(posedge lclk);
      end
      tx.corrupt_burst = 1;
      start = cycle;
      while (retries < retries_before + 2) begin
        @(posedge lclk);
        if (cycle - start > 200) begin
          bench_fail("retry: no retry for the second error");
        end
      end
      if (last_retry_cycle != target) begin
        $display("note: second request at cycle %0d, aimed at %0d", last_retry_cycle, target);
      end
      wait_cycles(120);
      if (retries != retries_before + 2) begin
        bench_fail($sformatf("retry: %0d retries for two errors %0d cycles apart", retries - retries_before,
                             last_retry_cycle - first));
      end
    end
    $display("phase: errors around a stopped timer's time-out gave one retry each at cycle %0d", cycle);
    @(posedge lclk);
    retry_timeout_setting = RETRY_TIMEOUT_RESET;

    // Corrupted first marked flit after training: the time-out asks again
    retries_before = retries;
    tx.preamble_flits = 0;
    retrain();
    wait (sts_state != 2'd2);
    wait_run(1500, "corrupted marked flit");
    tx.corrupt_mark = 1;
    wait (retries == retries_before + 1);
    wait_cycles(100);
    if (retries != retries_before + 1 || tx.corrupt_mark != 0) begin
      bench_fail($sformatf("retry: %0d retries after a corrupted marked flit, expected 1",
                           retries - retries_before));
    end
    $display("phase: corrupted marked flit after training recovered at cycle %0d", cycle);

    // Data right after training, while the aligner hunts
    tx.preamble_flits = 0;
    tx.load_percent = 100;
    retrain();
    wait_run(1500, "retry no preamble");
    wait_cycles(600);
    tx.preamble_flits = 256;
    @(posedge lclk);
    retry_timeout_setting = RETRY_TIMEOUT_RESET;
    drain(2000, "retry");
  endtask

  // Deskew depth limits at several arming times, and TS1 errors
  task automatic test_deskew();
    int starts[8];
    int overflow_starts[3];
    int expected[16];
    int pad;
    int restarts_before;
    watchdog_cycles = 10000 + RESET_MESSAGE_CYCLES;
    starts = '{0, 7, 11, 13, 15, 17, 19, 24};
    overflow_starts = '{0, 14, 18};
    reset_dut(4);
    wait_run(1500 + RESET_MESSAGE_CYCLES, "deskew");

    // Tolerated skew locks
    foreach (starts[i]) begin
      pad = rng.below(16);
      random_setup(DESKEW_DEPTH - 2, 15);
      tx.stage(setup_skew, setup_shift, pad, starts[i]);
      tx.load_percent = 70;
      retrain();
      wait (sts_state != 2'd2);
      wait_run(1500, $sformatf("deskew %0d words, TS1 from %0d", DESKEW_DEPTH - 2, starts[i]));
      check_offset(pad, "deskew");
      wait_cycles(150);
    end
    drain(2000, "deskew");
    expect_clean("deskew");

    // One word more overflows on the early lanes
    foreach (overflow_starts[i]) begin
      clear_observations();
      random_setup(DESKEW_DEPTH - 2, 15);
      for (int n = 0; n < 16; n++) begin
        if (setup_skew[n] == 0) begin
          setup_skew[n] = 1;
        end
      end
      setup_skew[3 + i] = 0;
      setup_skew[12 - i] = 0;
      setup_skew[i] = DESKEW_DEPTH - 1;
      tx.stage(setup_skew, setup_shift, rng.below(16), overflow_starts[i]);
      restarts_before = tx.line_changes;
      retrain();
      while (tx.line_changes == restarts_before) begin
        @(posedge lclk);
      end

      // Keep the skew for one more attempt, then recover
      flat_setup(0, rng.below(16));
      tx.stage(setup_skew, setup_shift, rng.below(16), 0, 1);
      wait_run(3000, "deskew recovery");
      for (int n = 0; n < 16; n++) begin
        expected[n] = (n == 3 + i || n == 12 - i) ? 2 : 0;
      end
      expect_lane_errors(expected, $sformatf("deskew overflow, TS1 from %0d", overflow_starts[i]));
      $display("phase: skew of %0d words overflowed twice and retrained at cycle %0d",
               DESKEW_DEPTH - 1, cycle);
    end

    // TS1 errors after lock count, errors before lock do not
    clear_observations();
    for (int n = 0; n < 16; n++) begin
      expected[n] = 0;
    end
    tx.ts1_corrupt[2] = 1;
    tx.ts1_corrupt[7] = 2;
    tx.ts1_corrupt[13] = 3;
    expected[2] = 1;
    expected[7] = 2;
    expected[13] = 3;
    tx.ts1_corrupt_early = 16'h0210;
    random_setup(3, 15);
    tx.stage(setup_skew, setup_shift, 5, 0);
    retrain();
    wait (sts_state != 2'd2);
    wait_run(2000, "TS1 errors");
    tx.ts1_corrupt_early = '0;
    wait_cycles(300);
    expect_lane_errors(expected, "TS1 errors");
    $display("phase: TS1 errors counted on lanes 2, 7 and 13 at cycle %0d", cycle);
    drain(2000, "TS1 errors");
  endtask

  // Bit slip, reset in traffic, quiet lane, enable and retrain
  task automatic test_link_faults();
    longint trains_before;
    longint down_before;
    longint start;
    longint train_time;
    longint resets_before;
    int expected[16];
    watchdog_cycles = 12000 + 6 * RESET_MESSAGE_CYCLES + 5 * PARTNER_ACT_LIMIT;
    reset_dut(4);
    wait_run(1500 + RESET_MESSAGE_CYCLES, "faults");
    tx.load_percent = 80;
    switch_port.mode = CREDIT_RANDOM;
    switch_port.percent = 85;
    wait_cycles(300);

    // Bit slip on lane 7
    trains_before = trains;
    down_before = down_entries;
    tx.shift_bits[7] = tx.shift_bits[7] + 1;
    board.lenient_until = cycle + 2000;
    $display("phase: lane 7 slips one bit at cycle %0d", cycle);
    wait (trains == trains_before + 1);
    if (cycle - last_retry_cycle < 500) begin
      $display("note: link down %0d cycles after the last retry", cycle - last_retry_cycle);
    end
    wait_run(2000, "bit slip");
    board.lenient_until = cycle;
    if (down_entries != down_before + 1) begin
      bench_fail($sformatf("bit slip: link went down %0d times", down_entries - down_before));
    end
    wait_cycles(300);
    drain(3000, "bit slip");

    // Reset under full traffic: vs_valid is 0 from the first cycle of rst_n
    tx.load_percent = 100;
    switch_port.mode = CREDIT_FULL;
    wait_cycles(100);
    if (vs_valid !== 2'b11) begin
      bench_fail($sformatf("full traffic: vs_valid %b", vs_valid));
    end
    reset_dut(3);
    wait_run(1500 + RESET_MESSAGE_CYCLES, "reset in full traffic");
    switch_port.mode = CREDIT_RANDOM;

    // Reset in mid-traffic
    tx.load_percent = 90;
    wait_cycles(200);
    reset_dut(3);
    wait_run(1500 + RESET_MESSAGE_CYCLES, "reset in traffic");
    wait_cycles(300);
    drain(2000, "reset in traffic");
    expect_clean("reset in traffic");

    // Train message held: the link waits in down until it is taken
    trains_before = trains;
    message_hold = 300;
    retrain();
    wait (sts_state == 2'd0);
    start = cycle;
    wait_run(1500, "train message held");
    if (cycle - start < 300) begin
      bench_fail($sformatf("held train message: link trained %0d cycles after going down", cycle - start));
    end

    // Train message taken while ENABLE is 0: stay in down, ask again after ENABLE
    message_hold = 200;
    retrain();
    wait (trains == trains_before + 2);
    @(posedge lclk);
    enable_setting = 1'b0;
    while (message_hold > 0) begin
      @(posedge lclk);
    end
    wait_cycles(150);
    if (sts_state != 2'd0 || trains != trains_before + 2) begin
      bench_fail($sformatf("taken while disabled: state %0d, %0d train requests", sts_state,
                           trains - trains_before));
    end
    @(posedge lclk);
    enable_setting = 1'b1;
    wait_run(1500, "enable after a taken message");
    if (trains != trains_before + 3) begin
      bench_fail($sformatf("taken while disabled: %0d train requests, expected 3", trains - trains_before));
    end

    // Reset with the token port held: nothing is accepted before the train message after the reset message
    message_hold = 300;
    reset_dut(3);
    wait_cycles(250);
    if (sts_state != 2'd0 || accepted != 0) begin
      bench_fail($sformatf("reset with a held port: state %0d, %0d flits accepted", sts_state, accepted));
    end
    expect_down_until_train("reset with a held port");
    wait_run(1500 + RESET_MESSAGE_CYCLES, "reset with a held port");
    tx.load_percent = 80;
    wait_cycles(200);
    drain(2000, "held port");

    // Late partner: every restart comes 1,000 cycles after its message
    tx.act_delay = PARTNER_ACT_LIMIT;
    trains_before = trains;
    resets_before = reset_retrains;
    retrain();
    wait (sts_state == 2'd1);
    start = cycle;
    wait_run(1500 + PARTNER_ACT_LIMIT, "late partner after a retrain");
    if (cycle - start < PARTNER_ACT_LIMIT || trains != trains_before + 1) begin
      bench_fail($sformatf("late partner: trained %0d cycles after entering train, %0d train requests",
                           cycle - start, trains - trains_before));
    end

    // Reset in the partner's training: it keeps sending its TS1 symbols until it acts on the reset message
    retrain();
    wait (sts_state == 2'd1);
    while (tx.phase != PHASE_TS1) begin
      @(posedge lclk);
    end
    wait_cycles(20);
    reset_dut(3);
    expect_down_until_train("reset in a late partner's training");
    wait_run(1500 + PARTNER_ACT_LIMIT, "reset in a late partner's training");

    // Reset in traffic with ENABLE 0 across the end of the wait: the partner's old flits are never accepted
    tx.load_percent = 90;
    wait_cycles(300);
    reset_dut(3);
    wait (reset_retrain_due >= 0);
    while (cycle < reset_retrain_due - 10) begin
      @(posedge lclk);
    end
    enable_setting = 1'b0;
    wait_cycles(40);
    enable_setting = 1'b1;
    expect_down_until_train("reset in a late partner's traffic");
    wait_run(1500 + PARTNER_ACT_LIMIT, "reset in a late partner's traffic");
    if (reset_retrains != resets_before + 2 || tx.late_acts != 6) begin
      bench_fail($sformatf("late partner: %0d train requests after a reset message and %0d late restarts, expected 2 and 6",
                           reset_retrains - resets_before, tx.late_acts));
    end
    tx.act_delay = 0;
    wait_cycles(300);
    drain(2000, "late partner");

    // Quiet lane at the start of training seeds late, without a time-out
    @(posedge lclk);
    train_timeout_setting = 8'd1;
    clear_observations();
    tx.quiet_words[4] = 22;
    trains_before = trains;
    retrain();
    wait (sts_state == 2'd0);
    wait_run(800, "quiet lane");
    tx.quiet_words[4] = 0;
    if (trains != trains_before + 1) begin
      bench_fail($sformatf("quiet lane: %0d train requests, expected 1 for the retrain",
                           trains - trains_before));
    end
    expect_clean("quiet lane start");

    // Quiet lane for a whole attempt: the train time-out takes the link down
    trains_before = trains;
    retrain();
    wait (sts_state == 2'd0);
    tx.quiet_lanes[4] = 1'b1;
    wait (sts_state == 2'd1);
    start = cycle;
    lock_seen[4] = 1'b0;
    wait (sts_state == 2'd0);
    train_time = cycle - start;
    tx.quiet_lanes[4] = 1'b0;
    if (lock_seen[4]) begin
      bench_fail("quiet lane: lane 4 locked on constant zeros");
    end
    if (train_time < 511 || train_time > 513) begin
      bench_fail($sformatf("quiet lane: train time-out after %0d cycles, expected 512",
                           train_time));
    end
    $display("phase: train time-out after %0d cycles at cycle %0d", train_time, cycle);
    wait_run(1500, "quiet lane partner sends");
    expect_clean("quiet lane");
    wait_cycles(200);

    // ENABLE written 0 with RETRAIN: down, and held there
    switch_port.mode = CREDIT_STALL;
    wait_cycles(100);
    clear_observations();
    trains_before = trains;
    @(posedge lclk);
    enable_setting = 1'b0;
    retrain_request = 1'b1;
    wait (sts_state == 2'd0);
    switch_port.mode = CREDIT_FULL;
    wait_cycles(150);
    if (delivered_in_down == 0 || tokens_in_down == 0) begin
      bench_fail("disable: the buffer did not drain while the link was down");
    end
    retrain();
    wait_cycles(150);
    if (sts_state != 2'd0 || trains != trains_before || phy_lock != 16'h0000) begin
      bench_fail($sformatf("disable: state %0d, %0d train requests, phy_lock %h", sts_state,
                           trains - trains_before, phy_lock));
    end

    // Enable again: leaving down restarts the partner
    clear_observations();
    @(posedge lclk);
    enable_setting = 1'b1;
    wait_run(1500, "enable");
    if (trains != 1) begin
      bench_fail($sformatf("enable: %0d train requests on leaving down, expected 1", trains));
    end
    @(posedge lclk);
    train_timeout_setting = TRAIN_TIMEOUT_RESET;
    wait_cycles(200);
    drain(2000, "enable");
    expect_clean("enable");
  endtask

  // TS1 misses before bit lock, flit aligner hunt, unlock and hunt time-out
  task automatic test_flit_aligner();
    int pad;
    int losses;
    int parity_losses[2];
    longint start;
    longint hunt_cycles;
    watchdog_cycles = 40000 + RESET_MESSAGE_CYCLES;
    reset_dut(4);
    wait_run(1500 + RESET_MESSAGE_CYCLES, "aligner");
    tx.load_percent = 60;
    switch_port.mode = CREDIT_RANDOM;
    switch_port.percent = 90;

    // A TS1 miss before the fourth match restarts the count, and counts no error
    for (int word = 0; word < 4; word++) begin
      clear_observations();
      tx.ts1_corrupt_early = word[0] ? 16'hA5A5 : 16'h5A5A;
      tx.ts1_corrupt_early_word = word;
      random_setup(DESKEW_DEPTH - 2, 15);
      tx.stage(setup_skew, setup_shift, rng.below(16), rng.below(32));
      retrain();
      wait (sts_state != 2'd2);
      wait_run(1500, $sformatf("TS1 miss at word %0d", word));
      wait_cycles(100);
      expect_clean($sformatf("TS1 miss at word %0d", word));
    end
    tx.ts1_corrupt_early = '0;
    tx.ts1_corrupt_early_word = 1;
    $display("phase: lanes locked 4 matches after a TS1 miss at cycle %0d", cycle);

    // A header error while hunting moves the aligner on, whichever checked pair it hits
    pad = 3;
    random_setup(DESKEW_DEPTH - 2, 15);
    tx.stage(setup_skew, setup_shift, pad, 5);
    for (int k = 0; k < 64; k++) begin
      tx.corrupt_at_flit = k;
      retrain();
      wait (sts_state != 2'd2);
      wait_run(1500, $sformatf("header error in flit %0d of the hunt", k));
      check_offset(pad, $sformatf("header error in flit %0d of the hunt", k));
      wait_cycles(20);
    end
    tx.corrupt_at_flit = -1;
    wait_cycles(100);
    $display("phase: header errors in the first 64 flits after training at cycle %0d", cycle);

    // Seven failing flits in a row keep the lock, eight unlock at one of the two placements
    clear_observations();
    tx.corrupt_burst = 7;
    while (tx.corrupt_burst != 0) begin
      @(posedge lclk);
    end
    wait_cycles(60);
    while (sts_retry_pending) begin
      @(posedge lclk);
    end
    if (lock_losses != 0 || crc_errors != 7 || retries != 1) begin
      bench_fail($sformatf("7 failing flits: flit lock lost %0d times, %0d CRC errors, %0d retries",
                           lock_losses, crc_errors, retries));
    end
    for (int parity = 0; parity < 2; parity++) begin
      clear_observations();
      wait_cycles(50);
      tx.corrupt_parity = parity;
      tx.corrupt_burst = 8;
      while (tx.corrupt_burst != 0) begin
      @(posedge lclk);
    end
      tx.corrupt_parity = -1;
      wait_cycles(60);
      while (sts_retry_pending || !sts_flit_lock) begin
        @(posedge lclk);
      end
      // A replay asked for at the relock can meet the first replay and ask once more
      if (crc_errors != 8 || retries < 1 || lock_retries != lock_losses) begin
        bench_fail($sformatf("8 failing flits from parity %0d: %0d CRC errors, %0d retries, %0d lock retries for %0d unlocks",
                             parity, crc_errors, retries, lock_retries, lock_losses));
      end
      parity_losses[parity] = lock_losses;
    end
    if (parity_losses[0] + parity_losses[1] != 1) begin
      bench_fail($sformatf("8 failing flits: unlocked %0d and %0d times at the two placements, expected once",
                           parity_losses[0], parity_losses[1]));
    end
    $display("phase: 4 failing pairs in a row unlock, 3 do not, at cycle %0d", cycle);

    // Hunting for 512 cycles from the start of run takes the link down
    tx.blank_flits = 1'b1;
    retrain();
    wait (sts_state == 2'd1);
    wait (sts_state == 2'd2);
    start = cycle;
    wait (sts_state == 2'd0);
    hunt_cycles = cycle - start;
    tx.blank_flits = 1'b0;
    if (hunt_cycles != 512) begin
      bench_fail($sformatf("hunt from the start of run: down after %0d cycles, expected 512", hunt_cycles));
    end
    wait_run(1500, "after the hunt time-out");
    wait_cycles(100);

    // And from the loss of flit lock, with a fresh count
    tx.blank_flits = 1'b1;
    wait (!sts_flit_lock);
    start = cycle;
    wait (sts_state == 2'd0);
    hunt_cycles = cycle - start;
    tx.blank_flits = 1'b0;
    if (hunt_cycles != 512) begin
      bench_fail($sformatf("hunt after an unlock: down after %0d cycles, expected 512", hunt_cycles));
    end
    $display("phase: hunt time-out after exactly 512 cycles at cycle %0d", cycle);
    wait_run(1500, "after the second hunt time-out");
    wait_cycles(200);
    drain(2000, "aligner");
  endtask

  // Random mix of load, back-pressure, errors and retraining
  task automatic test_random();
    int action;
    int injected_total;
    watchdog_cycles = 30000 + RESET_MESSAGE_CYCLES;
    reset_dut(4);
    tx.preamble_flits = rng.below(200);
    wait_run(1500 + RESET_MESSAGE_CYCLES, "random");
    for (int step = 0; step < 80; step++) begin
      action = rng.below(12);
      case (action)
        0: begin
          switch_port.mode = CREDIT_STALL;
        end
        1: begin
          switch_port.mode = CREDIT_FULL;
        end
        2: begin
          switch_port.mode = CREDIT_RANDOM;
          switch_port.percent = 10 + rng.below(90);
        end
        3: begin
          tx.load_percent = rng.below(101);
        end
        4: begin
          tx.corrupt_null = 1;
        end
        5: begin
          tx.corrupt_data = 1;
        end
        6: begin
          if (rng.chance(30)) begin
            random_setup(DESKEW_DEPTH - 2, 15);
            tx.stage(setup_skew, setup_shift, rng.below(16), rng.below(32));
            retrain();
          end
        end
        7: begin
          tx.stale_flits = 1;
        end
        8: begin
          tx.lone_mode = rng.chance(50);
          tx.lone_gap = rng.below(6);
        end
        9: begin
          message_hold = rng.below(300);
        end
        10: begin
          if (rng.chance(40)) begin
            @(posedge lclk);
            enable_setting = 1'b0;
            wait_cycles(20 + rng.below(100));
            enable_setting = 1'b1;
          end
        end
        default: begin
          tx.load_percent = 100;
          switch_port.mode = CREDIT_FULL;
        end
      endcase
      wait_cycles(50 + rng.below(150));
      if (sts_state != 2'd2) begin
        wait_run(3000, "random");
      end
    end
    tx.lone_mode = 1'b0;
    drain(4000, "random");
    injected_total = tx.injected;
    $display("phase: random run delivered %0d flits with %0d header errors and %0d retries",
             board.delivered, injected_total, retries);
  endtask

  // Main sequence
  initial begin
    cycle = 0;
    seed = 1;
    watchdog_cycles = 5000;
    reset_left = 6;
    reset_cycles = 0;
    reset_driven = 1'b1;
    in_reset = 1'b1;
    rst_n = 1'b0;
    retrain_request = 1'b0;
    enable_setting = 1'b1;
    retry_timeout_setting = RETRY_TIMEOUT_RESET;
    train_timeout_setting = TRAIN_TIMEOUT_RESET;
    last_state = STATE_DOWN;
    state_cycles = 0;
    down_entries = 0;
    run_entries = 0;
    last_down_cycle = 0;
    last_train_cycle = 0;
    last_retry_cycle = 0;
    retry_gap = 0;
    last_request_cycle = -1000;
    timeout_watch = -1;
    timeout_changed_cycle = -1;
    last_pending = 1'b0;
    last_retry = 1'b0;
    train_entry_cycle = -1;
    lock_checks = 0;
    message_hold = 0;
    train_messages = 0;
    reset_retrains = 0;
    cfg_train_taken = 1'b0;
    last_flit_lock = 1'b0;
    last_phy_lock = '0;
    lock_retry_due = -1;
    pending_due = -1;
    last_plain_retry_cycle = -10;
    phy_rxd = '0;
    vs_credit = 2'b00;
    cfg_enable = 1'b1;
    cfg_retrain = 1'b0;
    cfg_retry_timeout = RETRY_TIMEOUT_RESET;
    cfg_train_timeout = TRAIN_TIMEOUT_RESET;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    board = new(0);
    switch_port = new(0, rng);
    tx = new(0, rng, board);
    reset_observations();
    $display("setup: test %s, seed %0d, deskew depth %0d", test_name, seed, DESKEW_DEPTH);
    wait_cycles(4);
    case (test_name)
      "workload": test_workload();
      "credit_loop": test_credit_loop();
      "latency": test_latency(0, 15);
      "latency_low": test_latency(0, 7);
      "latency_high": test_latency(8, 15);
      "full_buffer": test_full_buffer();
      "full_buffer_rate": test_full_buffer_rate();
      "retry": test_retry();
      "deskew": test_deskew();
      "link_faults": test_link_faults();
      "random": test_random();
      "flit_aligner": test_flit_aligner();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    $display("phase: %s done at cycle %0d, %0d flits delivered in the last epoch, %0d lane locks timed",
             test_name, cycle, board.delivered, lock_checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
