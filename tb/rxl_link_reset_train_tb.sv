// Link partition reset and retraining testbench

module rxl_link_reset_train_tb;

  import rxl_tb_pkg::*;

  localparam int MESSAGE_DELAY = 3;
  localparam int TAKEN_DELAY = 2;
  localparam int REQUEST_NONE = 0;
  localparam int REQUEST_RETRY = 1;
  localparam int REQUEST_TRAIN = 2;
  localparam int REQUEST_RESET = 3;
  localparam logic [7:0] RETRY_TIMEOUT_RESET = 8'h1F;
  localparam logic [7:0] TRAIN_TIMEOUT_RESET = 8'h3F;
  localparam int DOWN_ASK_CYCLE = 16;
  localparam int RESET_WAIT_CYCLES = 2050;
  localparam int RESET_LENGTH = 4;
  localparam int FIRST_TRAFFIC = 256;
  localparam int ZERO_WORDS = 120;
  localparam int PREAMBLE_FLITS = 400;
  localparam int TRAINING_BOUND = 1000;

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

  // Settings
  longint seed;
  int act_delay;
  int reset_at;
  int new_flits;
  longint watchdog_cycles;

  // Test controls, written at posedge and applied at negedge
  int reset_left;
  logic reset_driven;
  logic in_reset;
  logic retrain_request;

  // The top's accumulator for this link
  int message_tokens[MESSAGE_DELAY];
  logic [7:0] message_rrp[MESSAGE_DELAY];
  logic message_retry[MESSAGE_DELAY];
  logic message_train[MESSAGE_DELAY];
  logic message_valid[MESSAGE_DELAY];
  int held_tokens;
  logic [7:0] held_rrp;
  logic held_accept;
  int held_request;
  logic held_armed;
  logic taken_pipe[TAKEN_DELAY];
  int taken_kind[TAKEN_DELAY];

  // Messages that the partner has taken and not yet acted on
  longint due_cycle[$];
  int due_tokens[$];
  logic [7:0] due_rrp[$];
  logic due_retry[$];
  logic due_train[$];

  // Observations
  longint cycle;
  int last_state;
  longint train_due;
  string train_due_reason;
  logic train_outstanding;
  longint down_hold_until;
  longint last_taken_cycle;
  int last_taken_kind;
  longint reset_taken_cycle;
  longint partner_reset_cycle;
  longint partner_train_cycle;
  longint release_cycle;
  int trains_seen;
  int failures;
  string first_failure;
  logic release_on_train;
  logic new_limit_on_reset;

  // After the reset of the test
  logic after_reset;
  int reset_epoch;
  longint delivered_after;
  longint new_delivered;
  longint old_delivered;
  longint tokens_after;
  longint first_new_cycle;
  longint last_new_cycle;
  logic first_checked;
  logic token_excess;

  // Clock from +period_ns
  initial begin
    real period_ns;
    int high_ps;
    int low_ps;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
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
      bench_fail($sformatf("watchdog at cycle %0d", cycle));
    end
  end

  function automatic void note_failure(string reason);
    if (failures == 0) begin
      first_failure = reason;
    end
    failures++;
    $display("error: %s", reason);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      REQUEST_RESET: return "reset";
      REQUEST_TRAIN: return "train";
      REQUEST_RETRY: return "retry";
      default: return "tokens";
    endcase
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
      taken_kind[i] = REQUEST_NONE;
    end
    held_tokens = 0;
    held_rrp = 8'hFF;
    held_accept = 1'b0;
    held_request = REQUEST_RESET;
    held_armed = 1'b0;
    train_outstanding = 1'b0;
  endfunction

  // Act on the messages whose delay has passed
  function automatic void partner_act();
    logic retry;
    logic train;
    while (due_cycle.size() > 0 && due_cycle[0] <= cycle) begin
      void'(due_cycle.pop_front());
      retry = due_retry.pop_front();
      train = due_train.pop_front();
      if (retry && train) begin
        partner_reset_cycle = cycle;
        $display("event: partner acts on the reset message at cycle %0d", cycle);
      end else if (train) begin
        partner_train_cycle = cycle;
        $display("event: partner acts on a train message at cycle %0d", cycle);
      end
      tx.message(due_tokens.pop_front(), due_rrp.pop_front(), retry, train);
      if (retry && train) begin
        if (new_limit_on_reset) begin
          tx.new_limit = new_flits;
          new_limit_on_reset = 1'b0;
        end
      end else if (train && release_on_train) begin
        tx.new_limit = -1;
        release_on_train = 1'b0;
      end
    end
  endfunction

  // Check a flit that leaves after the reset of the test
  function automatic void deliver_after_reset(logic [127:0] flit, int slot);
    int epoch;
    epoch = int'(flit[119:112]);
    delivered_after++;
    if (partner_reset_cycle < 0 || epoch != reset_epoch) begin
      old_delivered++;
      if (old_delivered > 8) begin
        return;
      end
      note_failure($sformatf("cycle %0d slot %0d: flit FRP %0d of epoch %0d left on vs_flit after the reset, sent before the partner acted on the reset message (%s)",
                             cycle, slot, flit[7:0], epoch,
                             partner_reset_cycle < 0 ? "not yet acted" :
                             $sformatf("acted at cycle %0d", partner_reset_cycle)));
      return;
    end
    if (!first_checked) begin
      first_checked = 1'b1;
      first_new_cycle = cycle;
      if (flit[7:0] != 8'd0) begin
        note_failure($sformatf("cycle %0d: first flit after the reset has FRP %0d, expected the partner's new FRP 0",
                               cycle, flit[7:0]));
      end
      $display("event: first flit after the reset at cycle %0d (FRP %0d, epoch %0d)", cycle, flit[7:0], epoch);
    end
    board.deliver(flit, cycle, slot);
    new_delivered++;
    last_new_cycle = cycle;
  endfunction

  // Check the outputs of this cycle and step the models
  always @(negedge lclk) begin
    int state;
    if (tx != null) begin
      cycle = cycle + 1;
      tx.cycle_now = cycle;

      if (!in_reset) begin

        // Flits at the switch
        switch_port.take(vs_valid, cycle);
        for (int slot = 0; slot < 2; slot++) begin
          if (vs_valid[slot]) begin
            if (after_reset) begin
              deliver_after_reset(vs_flit[128 * slot +: 128], slot);
            end else begin
              board.deliver(vs_flit[128 * slot +: 128], cycle, slot);
            end
          end
        end
        if (after_reset) begin
          tokens_after = tokens_after + ret_tokens;
          if (tokens_after > delivered_after && !token_excess) begin
            token_excess = 1'b1;
            note_failure($sformatf("cycle %0d: %0d tokens returned after the reset for %0d flits delivered",
                                   cycle, tokens_after, delivered_after));
          end
        end

        // Link state and the cycle of each train request
        state = int'(sts_state);
        if (state != last_state) begin
          $display("state: %0d at cycle %0d", state, cycle);
          if (state == STATE_DOWN) begin
            tx.link_down();
            train_due = cycle + DOWN_ASK_CYCLE;
            train_due_reason = $sformatf("17th cycle of the down that began in cycle %0d", cycle);
          end
          if (state != STATE_DOWN && cycle < down_hold_until) begin
            note_failure($sformatf("cycle %0d: link left down %0d cycles after the reset message was taken, expected %0d or more",
                                   cycle, cycle - reset_taken_cycle, RESET_WAIT_CYCLES));
            down_hold_until = -1;
          end
          if (state == STATE_TRAIN && train_outstanding) begin
            note_failure($sformatf("cycle %0d: link left down before its train message was taken", cycle));
          end
        end
        last_state = state;

        if (ret_train) begin
          trains_seen++;
          $display("event: ret_train at cycle %0d", cycle);
          if (state != STATE_DOWN) begin
            note_failure($sformatf("cycle %0d: ret_train in state %0d", cycle, state));
          end
          if (train_outstanding) begin
            note_failure($sformatf("cycle %0d: second ret_train before the first was answered", cycle));
          end
          if (train_due >= 0 && cycle != train_due) begin
            note_failure($sformatf("cycle %0d: ret_train, expected in cycle %0d (%s)", cycle, train_due,
                                   train_due_reason));
          end
          train_due = -1;
          train_outstanding = 1'b1;
        end else if (train_due >= 0 && cycle > train_due) begin
          note_failure($sformatf("cycle %0d: no ret_train in cycle %0d (%s)", cycle, train_due, train_due_reason));
          train_due = -1;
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
        taken_kind[i] = taken_kind[i + 1];
      end
      taken_pipe[TAKEN_DELAY - 1] = 1'b0;
      taken_kind[TAKEN_DELAY - 1] = REQUEST_NONE;
      if (held_armed && (held_tokens != 0 || held_accept || held_request != REQUEST_NONE)) begin
        due_cycle.push_back(cycle + act_delay);
        due_tokens.push_back(held_tokens);
        due_rrp.push_back(held_rrp);
        due_retry.push_back(held_request == REQUEST_RETRY || held_request == REQUEST_RESET);
        due_train.push_back(held_request == REQUEST_TRAIN || held_request == REQUEST_RESET);
        if (held_request == REQUEST_TRAIN || held_request == REQUEST_RESET) begin
          taken_pipe[TAKEN_DELAY - 1] = 1'b1;
          taken_kind[TAKEN_DELAY - 1] = held_request;
          $display("event: %s message taken by the partner at cycle %0d", kind_name(held_request), cycle);
        end
        held_tokens = 0;
        held_accept = 1'b0;
        held_request = REQUEST_NONE;
      end
      partner_act();

      // Drive the next cycle
      if (reset_left > 0) begin
        tx.link_down();
        tx.lock_watch = 1'b0;
        rst_n = 1'b0;
        reset_left--;
        in_reset = 1'b1;
        reset_driven = 1'b1;
        reset_return_path();
        switch_port.clear();
        last_state = STATE_DOWN;
        train_due = -1;
        down_hold_until = -1;
      end else if (reset_driven) begin
        rst_n = 1'b1;
        in_reset = 1'b1;
        reset_driven = 1'b0;
        release_cycle = cycle;
        train_due = cycle + DOWN_ASK_CYCLE;
        train_due_reason = $sformatf("17th cycle of down, counted from cycle %0d in which rst_n is first 1", cycle);
        reset_return_path();
      end else begin
        in_reset = 1'b0;
      end
      phy_rxd = tx.step(cycle, phy_lock);
      vs_credit = (reset_left > 0 || reset_driven) ? 2'b00 : switch_port.grant();
      cfg_retrain = retrain_request;
      retrain_request = 1'b0;
      cfg_train_taken = taken_pipe[0];
      if (taken_pipe[0]) begin
        train_outstanding = 1'b0;
        last_taken_cycle = cycle;
        last_taken_kind = taken_kind[0];
        $display("event: cfg_train_taken for the %s message in cycle %0d", kind_name(taken_kind[0]), cycle);
        if (taken_kind[0] == REQUEST_RESET) begin
          reset_taken_cycle = cycle;
          train_due = cycle + RESET_WAIT_CYCLES;
          train_due_reason = $sformatf("%0d cycles after the reset message's cfg_train_taken in cycle %0d",
                                       RESET_WAIT_CYCLES, cycle);
          down_hold_until = cycle + RESET_WAIT_CYCLES;
        end
      end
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
    $display("phase: %s, link in run at cycle %0d", what, cycle);
  endtask

  task automatic wait_drained(int limit, string what);
    longint start;
    start = cycle;
    while (!tx.drained()) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: not drained after %0d cycles: %0d flits outstanding, %0d tokens, acknowledged %0d of %0d",
                             what, limit, board.pending(), tx.tokens, tx.acked + 1, tx.next_new));
      end
    end
    $display("phase: %s drained at cycle %0d, %0d flits sent", what, cycle, tx.next_new);
  endtask

  // Main sequence
  initial begin
    longint cycle_zero;
    longint retrain_cycle;
    longint bound;
    cycle = 0;
    reset_left = 6;
    reset_driven = 1'b1;
    in_reset = 1'b1;
    rst_n = 1'b0;
    retrain_request = 1'b0;
    last_state = STATE_DOWN;
    train_due = -1;
    train_due_reason = "";
    down_hold_until = -1;
    last_taken_cycle = -1;
    last_taken_kind = REQUEST_NONE;
    reset_taken_cycle = -1;
    partner_reset_cycle = -1;
    partner_train_cycle = -1;
    release_cycle = -1;
    trains_seen = 0;
    failures = 0;
    first_failure = "";
    release_on_train = 1'b0;
    new_limit_on_reset = 1'b0;
    after_reset = 1'b0;
    reset_epoch = -1;
    delivered_after = 0;
    new_delivered = 0;
    old_delivered = 0;
    tokens_after = 0;
    first_new_cycle = -1;
    last_new_cycle = -1;
    first_checked = 1'b0;
    token_excess = 1'b0;
    phy_rxd = '0;
    vs_credit = 2'b00;
    cfg_enable = 1'b1;
    cfg_retrain = 1'b0;
    cfg_train_taken = 1'b0;
    cfg_retry_timeout = RETRY_TIMEOUT_RESET;
    cfg_train_timeout = TRAIN_TIMEOUT_RESET;
    seed = 1;
    act_delay = 800;
    new_flits = 300;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("delay=%d", act_delay));
    void'($value$plusargs("new_flits=%d", new_flits));
    reset_at = act_delay + 5;
    void'($value$plusargs("reset_at=%d", reset_at));
    watchdog_cycles = 20000 + 6 * longint'(act_delay);
    rng = new(seed);
    board = new(0);
    switch_port = new(0, rng);
    tx = new(0, rng, board);
    tx.zero_words = ZERO_WORDS;
    tx.preamble_flits = PREAMBLE_FLITS;
    tx.new_limit = 0;
    reset_return_path();
    $display("setup: partner acts %0d cycles after taking a message, rst_n low %0d cycles from cycle %0d, %0d new flits, seed %0d",
             act_delay, RESET_LENGTH, reset_at, new_flits, seed);

    // Bring the link up
    wait_run(6000 + 3 * act_delay, "start");

    // Send 256 flits so that the partner's FRP wraps once, then NULLs
    tx.new_limit = FIRST_TRAFFIC;
    bound = cycle + 3000 + 2 * act_delay;
    while (tx.next_new < FIRST_TRAFFIC) begin
      @(posedge lclk);
      if (cycle > bound) begin
        bench_fail($sformatf("first traffic: %0d of %0d flits sent by cycle %0d", tx.next_new, FIRST_TRAFFIC, bound));
      end
    end
    wait_drained(6000 + 4 * act_delay, "first traffic");
    if (board.delivered != FIRST_TRAFFIC) begin
      bench_fail($sformatf("first traffic: %0d flits delivered, expected %0d", board.delivered, FIRST_TRAFFIC));
    end

    // Retrain, and reset the link while the partner still trains for that message
    @(posedge lclk);
    retrain_request = 1'b1;
    release_on_train = 1'b1;
    retrain_cycle = cycle;
    wait (last_taken_kind == REQUEST_TRAIN && last_taken_cycle > retrain_cycle);
    cycle_zero = last_taken_cycle;
    $display("phase: retrain answered, cycle 0 is cycle %0d", cycle_zero);
    wait_until(cycle_zero + reset_at - 1);
    new_limit_on_reset = 1'b1;
    reset_taken_cycle = -1;
    partner_reset_cycle = -1;
    reset_left = RESET_LENGTH;
    wait (!reset_driven && reset_left == 0);
    after_reset = 1'b1;
    board.flush();
    reset_epoch = tx.epoch + 1;
    $display("phase: rst_n low in cycles %0d to %0d (%0d to %0d after cycle 0)", release_cycle - RESET_LENGTH,
             release_cycle - 1, release_cycle - RESET_LENGTH - cycle_zero, release_cycle - 1 - cycle_zero);

    // Wait for the reset message, the partner's new training and the new flits
    while (reset_taken_cycle < 0) begin
      @(posedge lclk);
      if (cycle > release_cycle + 200) begin
        bench_fail("no reset message taken within 200 cycles of the reset");
      end
    end
    $display("phase: reset message answered in cycle %0d (%0d after cycle 0)", reset_taken_cycle,
             reset_taken_cycle - cycle_zero);
    bound = reset_taken_cycle + RESET_WAIT_CYCLES + act_delay + TRAINING_BOUND;
    while (new_delivered == 0 && cycle <= bound) begin
      @(posedge lclk);
    end
    if (new_delivered == 0) begin
      note_failure($sformatf("no new flit on vs_flit by cycle %0d, %0d + %0d + %0d cycles after the reset message was taken",
                             bound, RESET_WAIT_CYCLES, act_delay, TRAINING_BOUND));
    end else begin
      $display("phase: first new flit %0d cycles after the reset message was taken (bound %0d)",
               first_new_cycle - reset_taken_cycle, bound - reset_taken_cycle);
    end
    bound = cycle + 4 * act_delay + 4000;
    while (new_delivered < new_flits && cycle <= bound) begin
      @(posedge lclk);
    end
    if (new_delivered < new_flits) begin
      note_failure($sformatf("%0d of %0d new flits delivered by cycle %0d", new_delivered, new_flits, bound));
    end else begin
      wait_drained(4 * act_delay + 2000, "new flits");
      wait_cycles(8);
    end

    // Tokens after the reset must match the new flits
    if (tokens_after != new_delivered || old_delivered != 0) begin
      note_failure($sformatf("%0d tokens returned after the reset for %0d new flits and %0d old flits",
                             tokens_after, new_delivered, old_delivered));
    end
    $display("summary: partner delay %0d, reset message answered in cycle %0d and acted on by the partner in cycle %0d after cycle 0",
             act_delay, reset_taken_cycle - cycle_zero, partner_reset_cycle - cycle_zero);
    $display("summary: %0d flits after the reset (%0d new, %0d old), %0d tokens, %0d train requests, %0d failures",
             delivered_after, new_delivered, old_delivered, tokens_after, trains_seen, failures);
    if (failures > 0) begin
      $display("BENCH FAIL %0d failures, first: %s", failures, first_failure);
      $fatal(1, "reset and retraining failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
