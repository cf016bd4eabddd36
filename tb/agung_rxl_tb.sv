// Agung-RXL testbench

module agung_rxl_tb;

  import rxl_tb_pkg::*;

  localparam int LINKS = 8;
  localparam int DESKEW_DEPTH = 6;
  localparam logic [31:0] ID_VALUE = 32'h5258_4C01;
  localparam logic [31:0] LCTRL_RESET = 32'h003F_1F01;
  localparam int LRST_MIN_CYCLES = 4;
  localparam int RRST_MIN_CYCLES = 4;
  localparam int RESET_EFFECT_CYCLES = 8;
  localparam int LOCK_DELAY = 3;
  localparam int LONG_TS1_WORDS = 1000;

  // Token return path: a register stage every two partitions each way, the arbiter's round and the skid buffer
  localparam int MESSAGE_CYCLES = 2 * (LINKS / 2 + 2) + LINKS;
  localparam int RESET_MESSAGE_CYCLES = RESET_RETRAIN_CYCLES + MESSAGE_CYCLES;

  logic          lclk;
  logic          rclk;
  logic          lrst_n;
  logic          rrst_n;
  logic [2047:0] phy_rxd;
  logic [127:0]  phy_lock;
  logic [2047:0] vs_flit;
  logic [15:0]   vs_valid;
  logic [15:0]   vs_credit;
  logic          tk_valid;
  logic          tk_ready;
  logic [2:0]    tk_link;
  logic [8:0]    tk_tokens;
  logic [7:0]    tk_rrp;
  logic          tk_retry;
  logic          tk_train;
  logic          rp_req;
  logic          rp_we;
  logic [15:0]   rp_addr;
  logic [31:0]   rp_wdata;
  logic          rp_ack;
  logic [31:0]   rp_rdata;
  logic [72:0]   scan_out;
  logic          test_mode;

  agung_rxl dut (
    .lclk      (lclk),
    .rclk      (rclk),
    .lrst_n    (lrst_n),
    .rrst_n    (rrst_n),
    .phy_rxd   (phy_rxd),
    .phy_lock  (phy_lock),
    .vs_flit   (vs_flit),
    .vs_valid  (vs_valid),
    .vs_credit (vs_credit),
    .tk_valid  (tk_valid),
    .tk_ready  (tk_ready),
    .tk_link   (tk_link),
    .tk_tokens (tk_tokens),
    .tk_rrp    (tk_rrp),
    .tk_retry  (tk_retry),
    .tk_train  (tk_train),
    .rp_req    (rp_req),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // Models
  Random rng;
  LinkScoreboard board[LINKS];
  SwitchPort switch_port[LINKS];
  LinkTransmitter tx[LINKS];

  // Test controls
  string test_name;
  longint seed;
  longint watchdog_cycles;
  real lclk_ns;
  real rclk_ns;
  int tk_ready_percent;
  int tk_ready_hold;
  logic credit_hold;
  logic lrst_glitch;

  // Observations
  longint cycle;
  longint rclk_cycle;
  logic lrst_low;
  longint lrst_fall_cycle;
  longint lrst_rise_cycle;
  logic rrst_low;
  longint rrst_fall_rclk;
  longint messages;
  longint retry_messages[LINKS];
  longint train_messages[LINKS];
  longint reset_messages[LINKS];
  longint tokens_messages[LINKS];
  longint retry_message_cycle[LINKS];
  longint retry_message_gap[LINKS];
  longint lock_checks;
  logic judging;
  logic [15:0] last_lock[LINKS];
  logic awaiting_reset[LINKS];
  logic reset_wait[LINKS];
  longint reset_taken_cycle[LINKS];
  logic reset_ready_held[LINKS];
  longint reset_gap_worst;
  logic flag_watch[LINKS];
  logic [1:0] watched_flags[LINKS];
  logic held_valid;
  logic [21:0] held_message;
  longint delivered_total;
  longint access_rclk_cycles;
  longint access_worst;
  realtime port_free_time;
  realtime last_ack_time;
  logic [LINKS-1:0] tally_links;
  longint last_new_sent[LINKS];
  logic last_single[LINKS];
  longint single_cycles[LINKS];
  longint single_gaps[LINKS];

  // Clocks: lclk from +period_ns, rclk at 8 ns
  initial begin
    int high_ps;
    int low_ps;
    lclk_ns = 0.941;
    void'($value$plusargs("period_ns=%f", lclk_ns));
    high_ps = int'(lclk_ns * 500.0);
    low_ps = int'(lclk_ns * 1000.0) - high_ps;
    lclk = 1'b0;
    #(1ns);
    forever begin
      lclk = 1'b1;
      #(high_ps * 1ps);
      lclk = 1'b0;
      #(low_ps * 1ps);
    end
  end

  initial begin
    int half_ps;
    rclk_ns = 8.0;
    void'($value$plusargs("rclk_ns=%f", rclk_ns));
    half_ps = int'(rclk_ns * 500.0);
    rclk = 1'b0;
    #(1337ps);
    forever begin
      rclk = 1'b1;
      #(half_ps * 1ps);
      rclk = 1'b0;
      #(half_ps * 1ps);
    end
  end

  always @(negedge rclk) begin
    rclk_cycle = rclk_cycle + 1;
  end

  // Count the cycles with a single new data flit, and those that the next cycle leaves without a partner
  always @(posedge lclk) begin
    longint sent_now;
    if (tx[LINKS - 1] != null) begin
      for (int l = 0; l < LINKS; l++) begin
        sent_now = tx[l].new_sent - last_new_sent[l];
        last_new_sent[l] = tx[l].new_sent;
        if (tally_links[l] && last_single[l] && sent_now == 0) begin
          single_gaps[l]++;
        end
        if (tally_links[l] && sent_now == 1) begin
          single_cycles[l]++;
        end
        last_single[l] = sent_now == 1;
      end
    end
  end

  // Watchdog
  always @(negedge lclk) begin
    if (tx[LINKS - 1] != null && cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog at cycle %0d in test %s", cycle, test_name));
    end
  end

  function automatic logic [15:0] link_base(int link);
    return 16'h0100 + 16'(link * 16'h0040);
  endfunction

  // Register port while rrst_n is in effect
  always @(negedge rclk) begin
    if (!rrst_n) begin
      if (!rrst_low) begin
        rrst_fall_rclk = rclk_cycle;
      end
      rrst_low = 1'b1;
      if (rclk_cycle > rrst_fall_rclk + 2 && rp_ack !== 1'b0) begin
        bench_fail($sformatf("rclk cycle %0d: rp_ack %b while rrst_n is low", rclk_cycle, rp_ack));
      end
    end else begin
      rrst_low = 1'b0;
    end
  end

  // Hold rp_ack from the end of the window after lrst_n falls until the reset has ended
  // The port can still acknowledge at the first two rclk edges after the fall, or three when lrst_n fell within a
  // setup time (20 ps here) of the first. The end of the reset is not seen at the ports, so only the edges up to the
  // rise of lrst_n are judged.
  localparam realtime WINDOW_SETUP = 20ps;

  realtime lrst_fall_time;
  realtime lrst_rise_time;
  realtime rclk_edge_time;
  realtime first_edge_gap;
  int edges_since_fall;
  int window_edges;
  logic fall_in_test_mode;
  logic last_rp_ack;

  always @(negedge lrst_n) begin
    lrst_fall_time = $realtime;
    edges_since_fall = 0;
    fall_in_test_mode = test_mode;
  end

  always @(posedge lrst_n) begin
    lrst_rise_time = $realtime;
  end

  always @(posedge rclk) begin
    rclk_edge_time = $realtime;
    edges_since_fall++;
    if (edges_since_fall == 1) begin
      first_edge_gap = rclk_edge_time - lrst_fall_time;
    end
  end

  always @(negedge rclk) begin
    window_edges = (first_edge_gap <= WINDOW_SETUP) ? 3 : 2;
    if (rp_ack === 1'b1 && last_rp_ack === 1'b0 && lrst_fall_time >= 0 && !fall_in_test_mode
        && rclk_edge_time > lrst_fall_time && edges_since_fall > window_edges
        && (lrst_rise_time < lrst_fall_time || rclk_edge_time <= lrst_rise_time)) begin
      bench_fail($sformatf("rclk cycle %0d: rp_ack rose %0d rclk edges after lrst_n fell at %0t, past the window of %0d and before the reset ended",
                           rclk_cycle, edges_since_fall, lrst_fall_time, window_edges));
    end
    last_rp_ack = rp_ack;
  end

  // Check the outputs of this cycle and step the models
  always @(negedge lclk) begin
    logic [127:0] flit;
    logic [21:0] message;
    int link;
    logic in_effect;
    if (tx[LINKS - 1] != null) begin
      cycle = cycle + 1;

      // Track lrst_n, with a pulse between two edges as one low cycle
      if (!lrst_n || lrst_glitch) begin
        lrst_glitch = 1'b0;
        if (!lrst_low) begin
          lrst_fall_cycle = cycle;
          $display("event: lrst_n low at cycle %0d", cycle);
          for (int l = 0; l < LINKS; l++) begin
            tx[l].link_down();
            tx[l].lock_watch = 1'b0;
            awaiting_reset[l] = 1'b1;
            reset_wait[l] = 1'b0;
          end
        end
        lrst_low = 1'b1;
      end else if (lrst_low) begin
        lrst_low = 1'b0;
        lrst_rise_cycle = cycle;
        $display("event: lrst_n high at cycle %0d", cycle);
      end
      in_effect = lrst_low && cycle >= lrst_fall_cycle + RESET_EFFECT_CYCLES;

      // Judge no output before the first reset has acted
      if (!judging && !lrst_low && lrst_rise_cycle > 0 && cycle >= lrst_fall_cycle + RESET_EFFECT_CYCLES) begin
        judging = 1'b1;
      end
      if (in_effect && (vs_valid !== '0 || tk_valid !== 1'b0 || phy_lock !== '0)) begin
        bench_fail($sformatf("cycle %0d: outputs active in lrst_n (vs_valid %h tk_valid %b phy_lock %h)",
                             cycle, vs_valid, tk_valid, phy_lock));
      end

      // Bit lock in exactly the cycle that the fourth TS1 match gives
      for (int l = 0; l < LINKS; l++) begin
        for (int n = 0; n < 16; n++) begin
          if (!judging) begin
            break;
          end
          if (reset_wait[l] && !in_effect && phy_lock[16 * l + n]) begin
            bench_fail($sformatf("cycle %0d: link %0d lane %0d locked %0d cycles after the reset message, before the train message",
                                 cycle, l, n, cycle - reset_taken_cycle[l]));
          end
          if (reset_wait[l]) begin
            continue;
          end
          if (phy_lock[16 * l + n] && !last_lock[l][n]) begin
            if (tx[l].lock_cycle[n] < 0 || cycle != tx[l].lock_cycle[n] + LOCK_DELAY) begin
              bench_fail($sformatf("cycle %0d: link %0d lane %0d locked, expected at cycle %0d from its TS1 symbols",
                                   cycle, l, n, tx[l].lock_cycle[n] < 0 ? -1 : tx[l].lock_cycle[n] + LOCK_DELAY));
            end
            lock_checks++;
          end else if (!phy_lock[16 * l + n] && tx[l].lock_watch && tx[l].lock_cycle[n] >= 0
                       && cycle == tx[l].lock_cycle[n] + LOCK_DELAY) begin
            bench_fail($sformatf("cycle %0d: link %0d lane %0d not locked four TS1 matches after its first",
                                 cycle, l, n));
          end
        end
      end

      // A link whose lanes all lose lock has gone down
      for (int l = 0; l < LINKS; l++) begin
        if (judging && !lrst_low && last_lock[l] != 16'h0000 && phy_lock[16 * l +: 16] == 16'h0000) begin
          tx[l].link_down();
        end
        last_lock[l] = phy_lock[16 * l +: 16];
      end

      // Flits at the switch
      for (int l = 0; l < LINKS; l++) begin
        tx[l].cycle_now = cycle;
        if (judging && !in_effect) begin
          switch_port[l].take(vs_valid[2 * l +: 2], cycle);
          for (int slot = 0; slot < 2; slot++) begin
            if (vs_valid[2 * l + slot]) begin
              flit = vs_flit[256 * l + 128 * slot +: 128];
              if (awaiting_reset[l] && cycle >= lrst_fall_cycle + RESET_EFFECT_CYCLES) begin
                bench_fail($sformatf("link %0d cycle %0d: flit delivered after lrst_n before the reset message was taken",
                                     l, cycle));
              end
              if (reset_wait[l]) begin
                bench_fail($sformatf("link %0d cycle %0d: flit delivered %0d cycles after the reset message, before the train message",
                                     l, cycle, cycle - reset_taken_cycle[l]));
              end
              board[l].deliver(flit, cycle, slot);
              delivered_total++;
              if (board[l].measure_latency) begin
                board[l].note_latency(int'(cycle - tx[l].arrival[flit[7:0]]));
              end
            end
          end
        end
      end

      // Ready for the next edge, which takes the message seen now
      if (tk_ready_hold > 0) begin
        tk_ready = 1'b0;
        tk_ready_hold--;
      end else begin
        tk_ready = rng.chance(tk_ready_percent);
      end

      // Token return messages
      if (!tk_ready) begin
        for (int l = 0; l < LINKS; l++) begin
          reset_ready_held[l] = 1'b0;
        end
      end
      message = {tk_link, tk_tokens, tk_rrp, tk_retry, tk_train};
      if (held_valid && (tk_valid !== 1'b1 || message !== held_message) && !lrst_low
          && cycle > lrst_rise_cycle + RESET_EFFECT_CYCLES) begin
        bench_fail($sformatf("cycle %0d: token message changed before it was taken (%h, then valid %b %h)",
                             cycle, held_message, tk_valid, message));
      end
      held_valid = 1'b0;
      if (judging && tk_valid === 1'b1 && !in_effect) begin
        if ($isunknown(message)) begin
          bench_fail($sformatf("cycle %0d: token message %h has unknown bits", cycle, message));
        end
        if (tk_ready) begin
          link = int'(tk_link);
          if (tk_tokens > 9'd256) begin
            bench_fail($sformatf("cycle %0d: link %0d message with %0d tokens", cycle, link, tk_tokens));
          end
          messages++;
          tokens_messages[link] = tokens_messages[link] + tk_tokens;
          if (flag_watch[link] && (tk_retry || tk_train)) begin
            watched_flags[link] = {tk_retry, tk_train};
            flag_watch[link] = 1'b0;
          end
          if (tk_retry && tk_train) begin
            awaiting_reset[link] = 1'b0;
            reset_wait[link] = 1'b1;
            reset_taken_cycle[link] = cycle;
            reset_ready_held[link] = 1'b1;
            reset_messages[link]++;
            $display("event: link %0d reset message at cycle %0d", link, cycle);
          end else if (reset_wait[link] && !tk_train) begin
            bench_fail($sformatf("cycle %0d: link %0d message retry %b train %b between its reset message and its train message",
                                 cycle, link, tk_retry, tk_train));
          end else if (tk_retry) begin
            retry_messages[link]++;
            retry_message_gap[link] = cycle - retry_message_cycle[link];
            retry_message_cycle[link] = cycle;
            $display("event: link %0d retry at cycle %0d (rrp %0d)", link, cycle, tk_rrp);
          end else if (tk_train) begin
            train_messages[link]++;
            $display("event: link %0d train at cycle %0d", link, cycle);
            if (reset_wait[link]) begin
              check_reset_gap(link);
            end
          end
          tx[link].message(int'(tk_tokens), tk_rrp, tk_retry, tk_train);
        end else begin
          held_valid = 1'b1;
          held_message = message;
        end
      end

      // Drive the next cycle
      if (lrst_low) begin
        credit_hold = 1'b1;
      end else if (credit_hold && cycle >= lrst_rise_cycle + RESET_EFFECT_CYCLES + 2) begin
        credit_hold = 1'b0;
        for (int l = 0; l < LINKS; l++) begin
          switch_port[l].outstanding = 0;
        end
      end
      for (int l = 0; l < LINKS; l++) begin
        phy_rxd[256 * l +: 256] = tx[l].step(cycle, phy_lock[16 * l +: 16]);
        vs_credit[2 * l +: 2] = credit_hold ? 2'b00 : switch_port[l].grant();
      end
    end
  end

  // Train message after the reset message: 2,050 cycles after it was taken, plus the path both ways
  // The upper bound holds only while tk_ready has stayed 1, since a held port delays the request as well.
  function automatic void check_reset_gap(int link);
    longint gap;
    gap = cycle - reset_taken_cycle[link];
    reset_wait[link] = 1'b0;
    if (gap > reset_gap_worst) begin
      reset_gap_worst = gap;
    end
    $display("event: link %0d train message %0d cycles after its reset message", link, gap);
    if (gap < RESET_RETRAIN_CYCLES || (reset_ready_held[link] && gap > RESET_RETRAIN_CYCLES + MESSAGE_CYCLES)) begin
      bench_fail($sformatf("cycle %0d: link %0d train message %0d cycles after its reset message, expected %0d to %0d",
                           cycle, link, gap, RESET_RETRAIN_CYCLES, RESET_RETRAIN_CYCLES + MESSAGE_CYCLES));
    end
  endfunction

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge lclk);
  endtask

  // Register access, four-phase on rclk
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    longint start;
    if (port_free_time != $realtime) begin
      @(negedge rclk);
    end
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1'b1;
    start = rclk_cycle;
    do begin
      @(negedge rclk);
      if (rclk_cycle - start > 400) begin
        bench_fail($sformatf("register %h: no acknowledge after 400 rclk cycles", address));
      end
    end while (rp_ack !== 1'b1);
    access_rclk_cycles = rclk_cycle - start;
    if (access_rclk_cycles > access_worst) begin
      access_worst = access_rclk_cycles;
    end
    read_data = rp_rdata;
    last_ack_time = $realtime;
    if (write && rp_rdata !== 32'h0) begin
      bench_fail($sformatf("register %h: rp_rdata %h after a write", address, rp_rdata));
    end
    rp_req = 1'b0;
    start = rclk_cycle;
    do begin
      @(negedge rclk);
      if (rclk_cycle - start > 400) begin
        bench_fail($sformatf("register %h: acknowledge held after the request fell", address));
      end
    end while (rp_ack !== 1'b0);
    port_free_time = $realtime;
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'hDEAD_BEEF, data);
  endtask

  task automatic register_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) begin
      bench_fail($sformatf("%s: register %h read %h, expected %h", what, address, data, expected));
    end
  endtask

  // Reset of lclk alone, for a length in lclk cycles
  task automatic pulse_lrst(int length, int offset_ps);
    @(posedge lclk);
    #(offset_ps * 1ps);
    lrst_n = 1'b0;
    repeat (length) @(posedge lclk);
    #(offset_ps * 1ps);
    lrst_n = 1'b1;
  endtask

  task automatic wait_run_all(int limit, string what);
    logic [31:0] status;
    logic done;
    longint start;
    start = cycle;
    for (int l = 0; l < LINKS; l++) begin
      done = 1'b0;
      while (!done) begin
        register_read(link_base(l) + 16'h01, status);
        done = status[1:0] == 2'd2 && status[2];
        if (!done && cycle - start > limit) begin
          bench_fail($sformatf("%s: link %0d not in run with flit lock after %0d cycles (LSTATUS %h)",
                               what, l, limit, status));
        end
      end
    end
    $display("phase: %s, every link trained by cycle %0d", what, cycle);
  endtask

  task automatic wait_run_link(int link, int limit, string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      register_read(link_base(link) + 16'h01, status);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: link %0d not in run after %0d cycles (LSTATUS %h)", what, link,
                             limit, status));
      end
    end while (!(status[1:0] == 2'd2 && status[2]));
    $display("phase: %s, link %0d trained by cycle %0d", what, link, cycle);
  endtask

  task automatic drain_all(int limit, string what);
    longint start;
    logic done;
    start = cycle;
    for (int l = 0; l < LINKS; l++) begin
      tx[l].new_limit = tx[l].next_new;
      tx[l].lone_mode = 1'b0;
      switch_port[l].mode = CREDIT_FULL;
    end
    tk_ready_percent = 100;
    done = 1'b0;
    while (!done) begin
      @(posedge lclk);
      done = 1'b1;
      for (int l = 0; l < LINKS; l++) begin
        if (!tx[l].drained()) begin
          done = 1'b0;
          if (cycle - start > limit) begin
            bench_fail($sformatf("%s: link %0d not drained after %0d cycles: %0d flits outstanding, %0d tokens, acknowledged %0d of %0d",
                                 what, l, limit, board[l].pending(), tx[l].tokens, tx[l].acked + 1,
                                 tx[l].next_new));
          end
        end
      end
    end
    for (int l = 0; l < LINKS; l++) begin
      tx[l].new_limit = -1;
    end
    $display("phase: %s drained at cycle %0d, %0d flits delivered in all", what, cycle,
             delivered_total);
  endtask

  task automatic expect_counters(int lane_expected[LINKS][16], int crc_expected[LINKS], string what,
                                 logic [LINKS-1:0] links = '1, logic lanes = 1'b1);
    logic [31:0] data;
    int count;
    count = 0;
    for (int l = 0; l < LINKS; l++) begin
      if (!links[l]) begin
        continue;
      end
      count++;
      register_read(link_base(l) + 16'h02, data);
      if (data !== 32'(crc_expected[l])) begin
        bench_fail($sformatf("%s: link %0d CRCERR %0d, expected %0d", what, l, data, crc_expected[l]));
      end
      for (int n = 0; n < 16 && lanes; n++) begin
        count++;
        register_read(link_base(l) + 16'h10 + 16'(n), data);
        if (data !== 32'(lane_expected[l][n])) begin
          bench_fail($sformatf("%s: link %0d LANEERR%0d %0d, expected %0d", what, l, n, data,
                               lane_expected[l][n]));
        end
      end
    end
    $display("phase: %s, %0d error counters read as expected by cycle %0d", what, count, cycle);
  endtask

  task automatic expect_no_errors(string what);
    int lane_expected[LINKS][16];
    int crc_expected[LINKS];
    for (int l = 0; l < LINKS; l++) begin
      crc_expected[l] = 0;
      for (int n = 0; n < 16; n++) begin
        lane_expected[l][n] = 0;
      end
    end
    expect_counters(lane_expected, crc_expected, what);
  endtask

  // Clear the counters that hold a count
  task automatic clear_counters(int lane_expected[LINKS][16], int crc_expected[LINKS]);
    for (int l = 0; l < LINKS; l++) begin
      if (crc_expected[l] != 0) begin
        register_write(link_base(l) + 16'h02, 32'hFFFF_FFFF);
      end
      for (int n = 0; n < 16; n++) begin
        if (lane_expected[l][n] != 0) begin
          register_write(link_base(l) + 16'h10 + 16'(n), 32'h0);
        end
      end
    end
  endtask

  // Line setups
  int setup_skew[16];
  int setup_shift[16];
  int setup_pad[LINKS];

  function automatic void random_setup(int max_skew);
    for (int n = 0; n < 16; n++) begin
      setup_skew[n] = rng.below(max_skew + 1);
      setup_shift[n] = rng.below(16);
    end
    setup_skew[rng.below(16)] = max_skew;
    setup_skew[rng.below(16)] = 0;
  endfunction

  function automatic void stage_random_all();
    for (int l = 0; l < LINKS; l++) begin
      random_setup(DESKEW_DEPTH - 2);
      setup_pad[l] = rng.below(16);
      tx[l].stage(setup_skew, setup_shift, setup_pad[l], rng.below(32));
    end
  endfunction

  task automatic check_status_run(string what);
    logic [31:0] status;
    for (int l = 0; l < LINKS; l++) begin
      register_read(link_base(l) + 16'h01, status);
      if (status[1:0] != 2'd2 || !status[2] || status[3] || status[31:16] != 16'hFFFF
          || status[15:8] != 8'h00 || int'(status[7:4]) % 8 != setup_pad[l] % 8) begin
        bench_fail($sformatf("%s: link %0d LSTATUS %h, padding %0d", what, l, status, setup_pad[l]));
      end
    end
  endtask

  task automatic check_messages(longint retries[LINKS], longint trains[LINKS],
                                longint resets[LINKS], string what);
    for (int l = 0; l < LINKS; l++) begin
      if (retry_messages[l] != retries[l] || train_messages[l] != trains[l] || reset_messages[l] != resets[l]) begin
        bench_fail($sformatf("%s: link %0d had %0d retry, %0d train and %0d reset messages, expected %0d, %0d and %0d",
                             what, l, retry_messages[l], train_messages[l], reset_messages[l],
                             retries[l], trains[l], resets[l]));
      end
    end
  endtask

  function automatic void clear_messages();
    for (int l = 0; l < LINKS; l++) begin
      retry_messages[l] = 0;
      train_messages[l] = 0;
      reset_messages[l] = 0;
    end
  endfunction

  task automatic expect_messages(int retries, int trains, int resets, string what);
    longint retry_count[LINKS];
    longint train_count[LINKS];
    longint reset_count[LINKS];
    for (int l = 0; l < LINKS; l++) begin
      retry_count[l] = retries;
      train_count[l] = trains;
      reset_count[l] = resets;
    end
    check_messages(retry_count, train_count, reset_count, what);
  endtask

  // Reset both domains and bring every link up
  task automatic start_links(string what);
    stage_random_all();
    clear_messages();
    lrst_n = 1'b0;
    rrst_n = 1'b0;
    wait_cycles(20);
    lrst_n = 1'b1;
    #(3ns);
    rrst_n = 1'b1;
    register_expect(16'h0000, ID_VALUE, what);
    wait_run_all(3000 + RESET_MESSAGE_CYCLES, what);
  endtask

  // Sustained full-rate traffic on every link
  task automatic test_workload();
    longint stall_start;
    longint window_start;
    longint delivered_start;
    real rate;
    watchdog_cycles = 30000 + RESET_MESSAGE_CYCLES;
    start_links("workload");
    for (int l = 0; l < LINKS; l++) begin
      register_expect(link_base(l), LCTRL_RESET, "workload");
    end
    check_status_run("workload");
    expect_messages(1, 1, 1, "workload training");

    // Full load on every link
    for (int l = 0; l < LINKS; l++) begin
      tx[l].load_percent = 100;
      switch_port[l].mode = CREDIT_FULL;
    end
    wait_cycles(300);
    window_start = cycle;
    delivered_start = delivered_total;
    wait_cycles(1500);
    rate = real'(delivered_total - delivered_start) / real'(cycle - window_start);
    $display("phase: steady window of %0d cycles from cycle %0d, %0d flits", cycle - window_start,
             window_start, delivered_total - delivered_start);
    $display("FIGURE flits_per_cycle %0.3f", rate);
    if (rate < 15.99) begin
      bench_fail($sformatf("workload: %0.3f flits per cycle, expected 16", rate));
    end

    // Mixed load, switch back-pressure and token stalls
    for (int l = 0; l < LINKS; l++) begin
      tx[l].load_percent = 70 + 4 * l;
      switch_port[l].mode = CREDIT_RANDOM;
      switch_port[l].percent = 60 + 5 * l;
    end
    tk_ready_percent = 80;
    wait_cycles(1200);

    // Switch stall: once the credits held are spent, every buffer fills to 256 flits
    for (int l = 0; l < LINKS; l++) begin
      switch_port[l].mode = CREDIT_STALL;
      tx[l].load_percent = 100;
    end
    stall_start = cycle;
    for (int l = 0; l < LINKS; l++) begin
      while (switch_port[l].outstanding != 0) begin
        @(posedge lclk);
        if (cycle - stall_start > 1000) begin
          bench_fail($sformatf("workload: link %0d did not spend its %0d credits", l,
                               switch_port[l].outstanding));
        end
      end
    end
    wait_cycles(250);
    for (int l = 0; l < LINKS; l++) begin
      if (tx[l].tokens != 0) begin
        bench_fail($sformatf("workload: link %0d holds %0d tokens behind a switch stall", l, tx[l].tokens));
      end
      switch_port[l].mode = CREDIT_RANDOM;
    end
    $display("phase: every buffer full behind a switch stall at cycle %0d", cycle);
    wait_cycles(300);
    drain_all(3000, "workload");
    expect_messages(1, 1, 1, "workload");

    // No lane or CRC error in flit traffic
    expect_no_errors("workload");
    check_status_run("workload");
  endtask

  // Latency of lone flits at every bit offset and flit offset
  task automatic test_latency();
    int worst;
    int round_worst[LINKS];
    int counts[LINKS];
    int index;
    logic done;
    watchdog_cycles = 25000 + 32 * RESET_MESSAGE_CYCLES;
    worst = 0;
    for (int l = 0; l < LINKS; l++) begin
      tx[l].lone_mode = 1'b1;
      tx[l].lone_gap = 24;
      tx[l].preamble_flits = 256;
      switch_port[l].mode = CREDIT_FULL;
    end
    for (int round = 0; round < 32; round++) begin
      for (int l = 0; l < LINKS; l++) begin
        index = 8 * round + l;
        for (int n = 0; n < 16; n++) begin
          setup_skew[n] = rng.below(3);
          setup_shift[n] = index / 16;
        end
        setup_pad[l] = index % 16;
        tx[l].stage(setup_skew, setup_shift, setup_pad[l], rng.below(32));
        board[l].measure_latency = 1'b0;
      end
      if (round == 0) begin
        lrst_n = 1'b0;
        rrst_n = 1'b0;
        wait_cycles(10);
        lrst_n = 1'b1;
        rrst_n = 1'b1;
      end else begin
        pulse_lrst(LRST_MIN_CYCLES, 100 + 23 * round);
      end
      wait_cycles(40);
      for (int l = 0; l < LINKS; l++) begin
        board[l].measure_latency = 1'b1;
        board[l].latency_worst = 0;
        counts[l] = board[l].latency_count;
      end
      done = 1'b0;
      while (!done) begin
        @(posedge lclk);
        done = 1'b1;
        for (int l = 0; l < LINKS; l++) begin
          if (board[l].latency_count < counts[l] + 4) begin
            done = 1'b0;
          end
        end
      end
      for (int l = 0; l < LINKS; l++) begin
        board[l].measure_latency = 1'b0;
        round_worst[l] = board[l].latency_worst;
        if (round_worst[l] > worst) begin
          worst = round_worst[l];
        end
      end
      $display("latency: bit offset %0d, flit offsets %0d to %0d: %0d %0d %0d %0d %0d %0d %0d %0d",
               (8 * round) / 16, (8 * round) % 16, (8 * round) % 16 + 7, round_worst[0],
               round_worst[1], round_worst[2], round_worst[3], round_worst[4], round_worst[5],
               round_worst[6], round_worst[7]);
    end
    for (int i = 0; i < 32; i++) begin
      int total;
      total = 0;
      for (int l = 0; l < LINKS; l++) begin
        total = total + board[l].latency_histogram[i];
      end
      if (total != 0) begin
        $display("latency: %0d cycles for %0d flits", i, total);
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 12) begin
      bench_fail($sformatf("latency: %0d cycles, above 12", worst));
    end
    drain_all(2000, "latency");
  endtask

  // Each reset alone in traffic, then both together
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] values[LINKS];
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint trains_before[LINKS];
    longint received_before[LINKS];
    longint transfer_lclk;
    realtime raised;
    realtime released;
    int lane_zero[LINKS][16];
    int crc_zero[LINKS];
    watchdog_cycles = 50000 + 4 * RESET_MESSAGE_CYCLES;
    start_links("resets");
    for (int l = 0; l < LINKS; l++) begin
      tx[l].load_percent = 80;
      switch_port[l].mode = CREDIT_RANDOM;
      switch_port[l].percent = 85;
    end
    wait_cycles(200);

    // Measure one register transfer
    raised = $realtime;
    register_read(link_base(3) + 16'h01, data);
    transfer_lclk = longint'(($realtime - raised) / (lclk_ns * 1ns)) + 2;
    $display("phase: a register read takes %0d rclk cycles, about %0d lclk cycles",
             access_rclk_cycles, transfer_lclk);

    // lrst_n alone at its minimum length in traffic, and a write acknowledged before it is lost
    register_write(link_base(2), 32'h0020_0701);
    register_expect(link_base(2), 32'h0020_0701, "write before lrst_n");
    clear_messages();
    pulse_lrst(LRST_MIN_CYCLES, 317);
    @(negedge rclk);
    port_free_time = $realtime;
    register_expect(link_base(2), LCTRL_RESET, "first access after lrst_n");
    register_expect(16'h0000, ID_VALUE, "after lrst_n");
    wait_run_all(3000 + RESET_MESSAGE_CYCLES, "after lrst_n");
    expect_messages(1, 1, 1, "lrst_n alone");
    wait_cycles(300);

    // A write raised while lrst_n is in effect waits for its end
    clear_messages();
    @(negedge rclk);
    #(1ns);
    lrst_n = 1'b0;
    repeat (RESET_EFFECT_CYCLES + 2) @(posedge lclk);
    @(negedge rclk);
    port_free_time = $realtime;
    fork
      register_write(link_base(5), 32'h0011_0201);
      begin
        repeat (30) @(posedge lclk);
        #(100ps);
        lrst_n = 1'b1;
        released = $realtime;
      end
    join
    if (last_ack_time < released) begin
      bench_fail("write during lrst_n: acknowledged before the reset ended");
    end
    register_expect(link_base(5), 32'h0011_0201, "write during lrst_n");
    register_write(link_base(5), LCTRL_RESET);
    wait_run_all(3000 + RESET_MESSAGE_CYCLES, "after a long lrst_n");
    expect_messages(1, 1, 1, "long lrst_n");
    wait_cycles(300);

    // rrst_n alone in traffic leaves the links and their configuration alone
    for (int l = 0; l < LINKS; l++) begin
      values[l] = {8'h00, 8'(8'h30 + l), 8'(8'h10 + l), 8'h01};
      register_write(link_base(l), values[l]);
      trains_before[l] = train_messages[l];
      received_before[l] = switch_port[l].received;
    end
    old_value = values[6];
    new_value = 32'h0044_0501;
    fork
      begin
        @(negedge rclk);
        rp_we = 1'b1;
        rp_addr = link_base(6);
        rp_wdata = new_value;
        rp_req = 1'b1;
        @(negedge rclk);
        #(2ns);
        rrst_n = 1'b0;
        rp_req = 1'b0;
        repeat (RRST_MIN_CYCLES) @(posedge rclk);
        #(1ns);
        rrst_n = 1'b1;
      end
    join
    @(negedge rclk);
    port_free_time = $realtime;
    for (int l = 0; l < LINKS; l++) begin
      register_read(link_base(l), data);
      if (l == 6) begin
        if (data !== old_value && data !== new_value) begin
          bench_fail($sformatf("rrst_n: LCTRL of link 6 %h, expected %h or %h", data, old_value,
                               new_value));
        end
        if (data === new_value) begin
          $display("phase: write cut by rrst_n carried out");
        end else begin
          $display("phase: write cut by rrst_n lost");
        end
      end else if (data !== values[l]) begin
        bench_fail($sformatf("rrst_n: LCTRL of link %0d %h after rrst_n, expected %h", l, data,
                             values[l]));
      end
    end

    // A request raised during rrst_n is carried out after it
    @(negedge rclk);
    #(1ns);
    rrst_n = 1'b0;
    repeat (2) @(negedge rclk);
    rp_we = 1'b0;
    rp_addr = link_base(4);
    rp_req = 1'b1;
    repeat (RRST_MIN_CYCLES) @(posedge rclk);
    #(1ns);
    rrst_n = 1'b1;
    raised = $realtime;
    while (rp_ack !== 1'b1) begin
      @(negedge rclk);
      if ($realtime - raised > 1000 * rclk_ns * 1ns) begin
        bench_fail("rrst_n: request raised during the reset never acknowledged");
      end
    end
    if (rp_rdata !== values[4]) begin
      bench_fail($sformatf("rrst_n: request raised during the reset read %h, expected %h", rp_rdata,
                           values[4]));
    end
    rp_req = 1'b0;
    while (rp_ack !== 1'b0) begin
      @(negedge rclk);
    end
    port_free_time = $realtime;

    wait_cycles(200);
    for (int l = 0; l < LINKS; l++) begin
      if (train_messages[l] != trains_before[l] || switch_port[l].received <= received_before[l]) begin
        bench_fail($sformatf("rrst_n: link %0d retrained or stopped delivering", l));
      end
      register_write(link_base(l), LCTRL_RESET);
    end
    check_status_run("after rrst_n");

    // Both resets at their minimum length, in each cycle of a register transfer
    for (int offset = 0; offset <= int'(transfer_lclk) + 2; offset++) begin
      @(negedge rclk);
      rp_we = offset[0];
      rp_addr = link_base(offset % LINKS);
      rp_wdata = 32'h0012_3401;
      rp_req = 1'b1;
      repeat (offset) @(posedge lclk);
      #(137ps);
      lrst_n = 1'b0;
      rrst_n = 1'b0;
      rp_req = 1'b0;
      fork
        begin
          repeat (LRST_MIN_CYCLES) @(posedge lclk);
          #(137ps);
          lrst_n = 1'b1;
        end
        begin
          repeat (RRST_MIN_CYCLES) @(posedge rclk);
          #(211ps);
          rrst_n = 1'b1;
        end
      join
      // A write still held in rclk may be carried out after lrst_n ends
      @(negedge rclk);
      port_free_time = $realtime;
      register_read(link_base(offset % LINKS), data);
      if (data !== LCTRL_RESET && !(offset[0] && data === 32'h0012_3401)) begin
        bench_fail($sformatf("both resets at %0d: LCTRL of link %0d %h", offset, offset % LINKS, data));
      end
      register_expect(link_base((offset + 1) % LINKS), LCTRL_RESET, $sformatf("both resets at %0d", offset));
      if (data !== LCTRL_RESET || offset % 4 == 0) begin
        register_write(link_base(offset % LINKS), LCTRL_RESET);
        register_expect(16'h0000, ID_VALUE, $sformatf("both resets at %0d", offset));
      end
    end
    $display("phase: both resets in %0d cycles of a register transfer done at cycle %0d",
             transfer_lclk + 3, cycle);
    for (int l = 0; l < LINKS; l++) begin
      register_expect(link_base(l), LCTRL_RESET, "after both resets");
    end

    // Both resets once more, then every link trains with one reset message
    clear_messages();
    @(posedge lclk);
    #(59ps);
    lrst_n = 1'b0;
    rrst_n = 1'b0;
    repeat (RRST_MIN_CYCLES) @(posedge rclk);
    lrst_n = 1'b1;
    rrst_n = 1'b1;
    wait_run_all(4000 + RESET_MESSAGE_CYCLES, "after both resets");
    expect_messages(1, 1, 1, "after both resets");
    wait_cycles(300);
    drain_all(3000, "resets");
    for (int l = 0; l < LINKS; l++) begin
      crc_zero[l] = 0;
      for (int n = 0; n < 16; n++) begin
        lane_zero[l][n] = 0;
      end
    end
    expect_counters(lane_zero, crc_zero, "resets", 8'b1000_0001);
  endtask

  // Both resets at their minimum length from the power-up state
  task automatic test_random_start();
    watchdog_cycles = 25000 + RESET_MESSAGE_CYCLES;
    stage_random_all();
    clear_messages();
    fork
      begin
        repeat (LRST_MIN_CYCLES) @(posedge lclk);
        #(200ps);
        lrst_n = 1'b1;
      end
      begin
        repeat (RRST_MIN_CYCLES) @(posedge rclk);
        #(300ps);
        rrst_n = 1'b1;
      end
    join
    wait_cycles(RESET_EFFECT_CYCLES + 2);
    @(negedge rclk);
    port_free_time = $realtime;
    register_expect(16'h0000, ID_VALUE, "random start");
    for (int l = 0; l < LINKS; l++) begin
      register_expect(link_base(l), LCTRL_RESET, "random start");
      register_expect(link_base(l) + 16'h02, 32'h0, "random start CRCERR");
    end
    wait_run_all(4000 + RESET_MESSAGE_CYCLES, "random start");
    expect_messages(1, 1, 1, "random start");
    check_status_run("random start");
    for (int l = 0; l < LINKS; l++) begin
      tx[l].load_percent = 90;
      switch_port[l].mode = CREDIT_RANDOM;
      switch_port[l].percent = 90;
    end
    wait_cycles(800);
    drain_all(3000, "random start");
    expect_no_errors("random start");
  endtask

  // TS1 errors, CRC errors under load, and deskew overflow, read from the counters
  task automatic test_errors();
    int lane_expected[LINKS][16];
    int lane_clear[LINKS][16];
    int crc_expected[LINKS];
    longint retries_expected[LINKS];
    longint trains_expected[LINKS];
    longint resets_expected[LINKS];
    int link;
    int injected_before;
    longint retry_base;
    longint start;
    logic [31:0] status;
    watchdog_cycles = 50000 + RESET_MESSAGE_CYCLES;

    // TS1 errors after lock on several lanes, and errors before lock
    for (int l = 0; l < LINKS; l++) begin
      crc_expected[l] = 0;
      for (int n = 0; n < 16; n++) begin
        lane_expected[l][n] = 0;
      end
      tx[l].ts1_min_words = 128;
      tx[l].ts1_corrupt[(l * 5) % 16] = 1 + l % 3;
      lane_expected[l][(l * 5) % 16] = 1 + l % 3;
      tx[l].ts1_corrupt[(l * 3 + 7) % 16] = 1;
      lane_expected[l][(l * 3 + 7) % 16] = lane_expected[l][(l * 3 + 7) % 16] + 1;
      tx[l].ts1_corrupt_early = 16'(1 << ((l + 2) % 16));

      // Quiet words are no seed, and a check failure after a good word counts on every lane
      // Clear the lanes with TS1 errors, and every lane of the links that the deskew step reads.
      tx[l].check_fault_lanes = 16'hFFFF;
      for (int n = 0; n < 16; n++) begin
        tx[l].quiet_words[n] = 16 + (l + n) % 6;
        lane_clear[l][n] = (l == 1 || l == 2 || l == 6) ? 1 : lane_expected[l][n];
        lane_expected[l][n]++;
      end
    end
    start_links("TS1 errors");
    for (int l = 0; l < LINKS; l++) begin
      tx[l].ts1_corrupt_early = '0;
      tx[l].check_fault_lanes = '0;
      for (int n = 0; n < 16; n++) begin
        // The partner also trains on the reset message, while the link waits in down and counts nothing
        if (tx[l].check_faults[n] != 2) begin
          bench_fail($sformatf("TS1 errors: %0d check failures made on link %0d lane %0d", tx[l].check_faults[n], l, n));
        end
        tx[l].quiet_words[n] = 0;
      end
    end
    expect_counters(lane_expected, crc_expected, "TS1 errors");
    check_status_run("TS1 errors");
    clear_counters(lane_clear, crc_expected);
    for (int l = 0; l < LINKS; l++) begin
      register_expect(link_base(l) + 16'h10 + 16'((l * 5) % 16), 32'h0, "counter cleared");
    end

    // CRC errors in NULL and data flits under load: one retry each
    for (int l = 0; l < LINKS; l++) begin
      for (int n = 0; n < 16; n++) begin
        lane_expected[l][n] = 0;
      end
      tx[l].load_percent = 70 + 3 * l;
      switch_port[l].mode = CREDIT_RANDOM;
      switch_port[l].percent = 90;
      retries_expected[l] = 1;
      trains_expected[l] = 1;
      resets_expected[l] = 1;
    end
    tk_ready_percent = 85;
    wait_cycles(200);
    for (int i = 0; i < 32; i++) begin
      link = (i * 3) % LINKS;
      injected_before = tx[link].injected;
      if ((i / 8) % 2 == 0) begin
        tx[link].corrupt_parity = i / 16;
        tx[link].corrupt_null = 1;
      end else begin
        tx[link].corrupt_data = 1;
      end
      while (tx[link].injected == injected_before) begin
        @(posedge lclk);
      end
      tx[link].corrupt_parity = -1;
      crc_expected[link]++;
      retries_expected[link]++;

      // Read the counter while it counts: the value before or after
      register_read(link_base(link) + 16'h02, status);
      if (status !== 32'(crc_expected[link]) && status !== 32'(crc_expected[link] - 1)) begin
        bench_fail($sformatf("CRC errors: CRCERR of link %0d read %0d while counting to %0d", link,
                             status, crc_expected[link]));
      end
      wait_cycles(rng.below(60));
    end
    wait_cycles(200);
    check_messages(retries_expected, trains_expected, resets_expected, "CRC errors");
    expect_counters(lane_expected, crc_expected, "CRC errors", '1, 1'b0);
    $display("phase: 32 header errors gave 32 retries by cycle %0d", cycle);
    clear_counters(lane_expected, crc_expected);

    // Retry time-out on each link alone, and CRC errors counted while retry-pending
    drain_all(3000, "before the time-outs");
    tk_ready_percent = 100;
    for (int l = 0; l < LINKS; l++) begin
      register_write(link_base(l), 32'h003F_0301);
      tx[l].load_percent = 0;
      switch_port[l].mode = CREDIT_FULL;
    end
    for (int l = 0; l < LINKS; l++) begin
      tx[l].load_percent = 50;
      wait_cycles(40);
      injected_before = tx[l].injected;
      retry_base = retry_messages[l];
      tx[l].corrupt_burst = 3;
      wait_cycles(100);
      if (tx[l].injected != injected_before + 3 || retry_messages[l] != retry_base + 1) begin
        bench_fail($sformatf("time-out: link %0d had %0d retries for 3 failing flits in a row", l,
                             retry_messages[l] - retry_base));
      end
      tx[l].corrupt_data = 1;
      tx[l].corrupt_mark = 1;
      start = cycle;
      while (retry_messages[l] < retry_base + 3) begin
        @(posedge lclk);
        if (cycle - start > 1000) begin
          bench_fail($sformatf("time-out: link %0d did not ask again after a corrupted replay", l));
        end
      end
      if (retry_message_gap[l] != 64) begin
        bench_fail($sformatf("time-out: link %0d asked again %0d cycles after its retry, expected 64",
                             l, retry_message_gap[l]));
      end
      wait_cycles(60);
      if (retry_messages[l] != retry_base + 3 || tx[l].corrupt_mark != 0) begin
        bench_fail($sformatf("time-out: link %0d had %0d retries for a corrupted replay", l,
                             retry_messages[l] - retry_base - 1));
      end
      tx[l].load_percent = 0;
      crc_expected[l] = 5;
    end
    $display("phase: every link asked again 64 cycles after a corrupted replay by cycle %0d", cycle);
    expect_counters(lane_expected, crc_expected, "CRC errors while retry-pending", '1, 1'b0);
    clear_counters(lane_expected, crc_expected);
    for (int l = 0; l < LINKS; l++) begin
      register_write(link_base(l), LCTRL_RESET);
    end

    // Flit lock lost on four failing pairs, with a marked flit accepted in the pair after them
    drain_all(3000, "before the lock loss");
    for (int l = 0; l < LINKS; l++) begin
      lose_flit_lock(l);
      crc_expected[l] = 9;
    end
    expect_counters(lane_expected, crc_expected, "lock loss", '1, 1'b0);
    clear_counters(lane_expected, crc_expected);
    for (int l = 0; l < LINKS; l++) begin
      crc_expected[l] = 0;
    end

    // Deskew overflow on links 1 and 6 at two arming times, the others at the limit
    for (int l = 0; l < LINKS; l++) begin
      crc_expected[l] = 0;
      for (int n = 0; n < 16; n++) begin
        lane_expected[l][n] = 0;
      end
      random_setup(DESKEW_DEPTH - 2);
      if (l == 1 || l == 6) begin
        for (int n = 0; n < 16; n++) begin
          if (setup_skew[n] == 0) begin
            setup_skew[n] = 1;
          end
        end
        setup_skew[l] = 0;
        setup_skew[l + 7] = 0;
        setup_skew[15 - l] = DESKEW_DEPTH - 1;
        lane_expected[l][l] = 2;
        lane_expected[l][l + 7] = 2;
      end
      setup_pad[l] = rng.below(16);
      tx[l].stage(setup_skew, setup_shift, setup_pad[l], 4 * l + 1);
    end
    fork
      for (int l = 0; l < LINKS; l++) begin
        register_write(link_base(l), LCTRL_RESET | 32'h2);
      end
      recover_after_overflow(1);
      recover_after_overflow(6);
    join
    wait_run_all(6000, "deskew");
    expect_counters(lane_expected, crc_expected, "deskew overflow", 8'b0100_0110);
    drain_all(3000, "errors");
  endtask

  // Fail four pairs on a locked link and check that it hunts again in retry-pending
  // The pair after the failing ones accepts a marked flit, which would otherwise end
  // retry-pending in the very cycle in which the aligner unlocks.
  task automatic lose_flit_lock(int link);
    logic [31:0] status;
    longint retry_base;
    longint start;
    int slot_parity;

    // Enter retry-pending on one failing NULL, and let the transmitter mark its next data flit
    retry_base = retry_messages[link];
    tx[link].corrupt_null = 1;
    start = cycle;
    while (retry_messages[link] == retry_base) begin
      @(posedge lclk);
      if (cycle - start > 500) begin
        bench_fail($sformatf("lock loss: link %0d asked for no retry after a failing NULL", link));
      end
    end
    register_read(link_base(link) + 16'h01, status);
    if (status[3:0] != 4'b1110 || !tx[link].mark_pending || tx[link].send_ptr != tx[link].next_new) begin
      bench_fail($sformatf("lock loss: link %0d LSTATUS %h before the failing pairs, expected run, flit lock and retry-pending",
                           link, status));
    end

    // Start the failing run at the flit that the locked offset puts in slot 0
    slot_parity = ((int'(status[7:4]) - tx[link].pad_bits) & 15) == 8 ? 1 : 0;
    tx[link].probe_parity = slot_parity;
    tx[link].probe_burst = 8;
    tx[link].probe_blank = 300;
    tx[link].probe_stage = PROBE_ARMED;
    start = cycle;
    while (tx[link].probe_stage != PROBE_BLANK) begin
      @(posedge lclk);
      if (cycle - start > 100) begin
        bench_fail($sformatf("lock loss: link %0d transmitter did not send the failing pairs", link));
      end
    end
    wait_cycles(30);

    // Check run, hunting and retry-pending on the zero flits
    register_read(link_base(link) + 16'h01, status);
    if (status[3:0] != 4'b1010) begin
      bench_fail($sformatf("lock loss: link %0d LSTATUS %h after four failing pairs, expected run, hunting and retry-pending",
                           link, status));
    end
    if (board[link].pending() != 0) begin
      bench_fail($sformatf("lock loss: link %0d did not deliver the marked flit %0d", link,
                           tx[link].probe_flit));
    end
    while (tx[link].probe_stage != PROBE_IDLE) begin
      @(posedge lclk);
    end
    wait_run_link(link, 600, "lock loss");
  endtask

  // Keep the overflowing setup for one more attempt, then recover
  task automatic recover_after_overflow(int link);
    int restarts_before;
    restarts_before = tx[link].line_changes;
    while (tx[link].line_changes == restarts_before) begin
      @(posedge lclk);
    end
    flat_good_setup(link);
  endtask

  function automatic void flat_good_setup(int link);
    for (int n = 0; n < 16; n++) begin
      setup_skew[n] = n % (DESKEW_DEPTH - 1);
      setup_shift[n] = rng.below(16);
    end
    setup_pad[link] = rng.below(16);
    tx[link].stage(setup_skew, setup_shift, setup_pad[link], 9, 1);
  endfunction

  // Bit slip on one link, quiet lane, and a long token stall
  task automatic test_link_faults();
    longint received_before[LINKS];
    longint trains_before[LINKS];
    logic [31:0] status;
    logic quiet_lock;
    int injected_before;
    watchdog_cycles = 16000 + 2 * RESET_MESSAGE_CYCLES;
    start_links("faults");
    for (int l = 0; l < LINKS; l++) begin
      tx[l].load_percent = 85;
      switch_port[l].mode = CREDIT_RANDOM;
      switch_port[l].percent = 90;
    end
    wait_cycles(300);

    // Bit slip on lane 9 of link 3: only link 3 goes down
    for (int l = 0; l < LINKS; l++) begin
      received_before[l] = switch_port[l].received;
      trains_before[l] = train_messages[l];
    end
    tx[3].shift_bits[9] = tx[3].shift_bits[9] + 1;
    board[3].lenient_until = cycle + 2000;
    $display("phase: link 3 lane 9 slips one bit at cycle %0d", cycle);
    while (train_messages[3] == trains_before[3]) begin
      @(posedge lclk);
    end
    for (int l = 0; l < LINKS; l++) begin
      if (l != 3 && (train_messages[l] != trains_before[l] || switch_port[l].received < received_before[l] + 500)) begin
        bench_fail($sformatf("bit slip: link %0d was disturbed by link 3", l));
      end
      received_before[l] = switch_port[l].received;
    end
    wait_run_link(3, 3000, "bit slip");
    board[3].lenient_until = cycle;
    wait_cycles(300);
    for (int l = 0; l < LINKS; l++) begin
      if (switch_port[l].received <= received_before[l]) begin
        bench_fail($sformatf("bit slip: link %0d stopped delivering", l));
      end
      if (l != 3 && train_messages[l] != trains_before[l]) begin
        bench_fail($sformatf("bit slip: link %0d retrained", l));
      end
    end

    // Token return held for 1,000 cycles under full load
    for (int l = 0; l < LINKS; l++) begin
      tx[l].load_percent = 100;
      switch_port[l].mode = CREDIT_FULL;
    end
    wait_cycles(100);
    tk_ready_hold = 1000;
    wait_cycles(1000);
    for (int l = 0; l < LINKS; l++) begin
      if (tx[l].tokens != 0 && tx[l].unacknowledged() != WINDOW) begin
        bench_fail($sformatf("token stall: link %0d holds %0d tokens with %0d flits unacknowledged",
                             l, tx[l].tokens, tx[l].unacknowledged()));
      end
    end
    $display("phase: token return released at cycle %0d", cycle);
    drain_all(3000, "token stall");

    // Train message held behind tk_ready: link 2 stays in down until it is taken
    for (int l = 0; l < LINKS; l++) begin
      tx[l].load_percent = 70;
    end
    tk_ready_hold = 700;
    register_write(link_base(2), LCTRL_RESET | 32'h2);
    for (int i = 0; i < 6; i++) begin
      register_read(link_base(2) + 16'h01, status);
      if (status[1:0] != 2'd0) begin
        bench_fail($sformatf("held train message: link 2 in state %0d before its message was taken",
                             status[1:0]));
      end
    end
    while (tk_ready_hold > 0) begin
      @(posedge lclk);
    end
    wait_run_link(2, 2000, "held train message");

    // Retry, then RETRAIN before the grant: a train message alone
    tk_ready_hold = 600;
    wait_cycles(20);
    injected_before = tx[4].injected;
    tx[4].corrupt_data = 1;
    while (tx[4].injected == injected_before) begin
      @(posedge lclk);
    end
    wait_cycles(30);
    flag_watch[4] = 1'b1;
    register_write(link_base(4), LCTRL_RESET | 32'h2);
    while (tk_ready_hold > 0) begin
      @(posedge lclk);
    end
    wait_run_link(4, 2000, "retry then retrain");
    if (watched_flags[4] != 2'b01) begin
      bench_fail($sformatf("retry then retrain: first flagged message of link 4 had retry %b train %b, expected a train alone",
                           watched_flags[4][1], watched_flags[4][0]));
    end

    // lrst_n with tk_ready low while link 6's partner trains: nothing accepted before the reset message
    register_write(link_base(6), LCTRL_RESET | 32'h2);
    wait_cycles(60);
    tk_ready_hold = 800;
    pulse_lrst(LRST_MIN_CYCLES, 211);
    wait_cycles(100);
    for (int l = 0; l < LINKS; l += 3) begin
      register_read(link_base(l) + 16'h01, status);
      if (status[1:0] != 2'd0) begin
        bench_fail($sformatf("lrst_n with tk_ready low: link %0d in state %0d before its reset message",
                             l, status[1:0]));
      end
    end
    while (tk_ready_hold > 0) begin
      @(posedge lclk);
    end
    wait_run_all(3000 + RESET_MESSAGE_CYCLES, "reset message held");
    for (int l = 0; l < LINKS; l++) begin
      tx[l].load_percent = 85;
    end

    // Quiet lane 0 of link 5 until the train time-out, then training again
    register_write(link_base(5), 32'h0001_1F01);
    trains_before[5] = train_messages[5];
    register_write(link_base(5), 32'h0001_1F03);
    tx[5].quiet_lanes[0] = 1'b1;
    quiet_lock = 1'b0;
    while (train_messages[5] < trains_before[5] + 2) begin
      register_read(link_base(5) + 16'h01, status);
      if (status[16] && status[1:0] != 2'd0) begin
        quiet_lock = 1'b1;
      end
      if (status[1:0] == 2'd2) begin
        bench_fail("quiet lane: link 5 in run with lane 0 quiet");
      end
    end
    tx[5].quiet_lanes[0] = 1'b0;
    if (quiet_lock) begin
      bench_fail("quiet lane: lane 0 of link 5 locked on constant zeros");
    end
    $display("phase: link 5 train time-out at cycle %0d", cycle);
    wait_run_link(5, 3000, "quiet lane");
    register_write(link_base(5), LCTRL_RESET);
    drain_all(3000, "faults");
  endtask

  // Two receive buffers filled behind withheld credits while traffic goes on, then released
  task automatic test_full_buffer();
    int filled[2];
    int loads[2];
    longint delivered_before[LINKS];
    longint received_before[LINKS];
    longint received_start[2];
    longint window_start;
    longint start;
    real rates[2];
    real worst;
    int link;
    watchdog_cycles = 12000 + RESET_MESSAGE_CYCLES;
    filled = '{4, 5};
    loads = '{55, 100};
    start_links("full buffer");
    tk_ready_percent = 100;
    for (int l = 0; l < LINKS; l++) begin
      delivered_before[l] = board[l].delivered;
      tx[l].load_percent = 60 + 5 * l;
      switch_port[l].mode = CREDIT_RANDOM;
      switch_port[l].percent = 80;
    end
    wait_cycles(200);

    // Withhold the credits of two links, one at light and one at full load
    foreach (filled[i]) begin
      link = filled[i];
      switch_port[link].mode = CREDIT_STALL;
      tx[link].load_percent = loads[i];
      tally_links[link] = 1'b1;
    end
    start = cycle;
    foreach (filled[i]) begin
      link = filled[i];
      while (switch_port[link].outstanding != 0) begin
        @(posedge lclk);
        if (cycle - start > 1500) begin
          bench_fail($sformatf("full buffer: link %0d did not spend its %0d credits", link,
                               switch_port[link].outstanding));
        end
      end
    end
    for (int l = 0; l < LINKS; l++) begin
      received_before[l] = switch_port[l].received;
    end

    // Wait until the far transmitters have spent every token
    foreach (filled[i]) begin
      link = filled[i];
      while (tx[link].tokens != 0) begin
        @(posedge lclk);
        if (cycle - start > 2500) begin
          bench_fail($sformatf("full buffer: link %0d transmitter still holds %0d tokens behind withheld credits",
                               link, tx[link].tokens));
        end
      end
    end
    wait_cycles(100);
    for (int l = 0; l < LINKS; l++) begin
      if (tally_links[l] && (switch_port[l].received != received_before[l] || board[l].pending() != TOKENS
                             || tx[l].tokens != 0)) begin
        bench_fail($sformatf("full buffer: link %0d delivered %0d flits with no credit and holds %0d, with %0d tokens left, expected none, 256 and none",
                             l, switch_port[l].received - received_before[l], board[l].pending(), tx[l].tokens));
      end
      if (!tally_links[l] && switch_port[l].received <= received_before[l]) begin
        bench_fail($sformatf("full buffer: link %0d stopped delivering beside the full buffers", l));
      end
    end
    $display("phase: links %0d and %0d hold 256 flits each at cycle %0d", filled[0], filled[1], cycle);

    // Trickle credits, so that the full buffers take flits in odd numbers as tokens come back
    foreach (filled[i]) begin
      switch_port[filled[i]].mode = CREDIT_RANDOM;
      switch_port[filled[i]].percent = 25;
    end
    wait_cycles(400);
    foreach (filled[i]) begin
      link = filled[i];
      $display("phase: link %0d had %0d cycles with a single new flit, %0d of them followed by a cycle with none",
               link, single_cycles[link], single_gaps[link]);
      if (single_gaps[link] < 8) begin
        bench_fail($sformatf("full buffer: link %0d had only %0d single flits left without a partner",
                             link, single_gaps[link]));
      end
      tally_links[link] = 1'b0;
    end

    // Release the credits at full load and measure once the token loop has settled
    foreach (filled[i]) begin
      switch_port[filled[i]].mode = CREDIT_FULL;
      tx[filled[i]].load_percent = 100;
    end
    wait_cycles(600);
    window_start = cycle;
    foreach (filled[i]) begin
      received_start[i] = switch_port[filled[i]].received;
    end
    wait_cycles(2000);
    worst = 2.0;
    foreach (filled[i]) begin
      link = filled[i];
      rates[i] = real'(switch_port[link].received - received_start[i]) / real'(cycle - window_start);
      $display("phase: link %0d after a full buffer, %0d flits in %0d cycles from cycle %0d, %0.3f flits per cycle",
               link, switch_port[link].received - received_start[i], cycle - window_start, window_start, rates[i]);
      if (rates[i] < worst) begin
        worst = rates[i];
      end
    end
    $display("FIGURE full_buffer_flits_per_cycle %0.3f", worst);
    if (worst < 1.99) begin
      bench_fail($sformatf("full buffer: %0.3f flits per cycle after a full buffer (link %0d %0.3f, link %0d %0.3f), expected 2",
                           worst, filled[0], rates[0], filled[1], rates[1]));
    end

    // Every flit delivered exactly once and in order, without a retry
    drain_all(3000, "full buffer");
    foreach (filled[i]) begin
      link = filled[i];
      $display("phase: link %0d delivered %0d flits in order in this test", link,
               board[link].delivered - delivered_before[link]);
    end
    expect_messages(1, 1, 1, "full buffer");
  endtask

  // Register map and requests that meet
  task automatic test_registers();
    logic [31:0] data;
    longint trains_before;
    longint received_before[LINKS];
    longint start;
    int long_reads;
    int ts1_words_before;
    int unmapped[7];
    watchdog_cycles = 20000 + 2 * RESET_MESSAGE_CYCLES;
    unmapped = '{16'h0001, 16'h00FF, 16'h0103, 16'h0120, 16'h013F, 16'h0300, 16'hFFFF};
    start_links("registers");

    // Map, reset values and unmapped addresses
    register_expect(16'h0000, ID_VALUE, "ID");
    register_write(16'h0000, 32'h1234_5678);
    register_expect(16'h0000, ID_VALUE, "ID after a write");
    foreach (unmapped[i]) begin
      register_write(16'(unmapped[i]), 32'hFFFF_FFFF);
      register_expect(16'(unmapped[i]), 32'h0, "unmapped");
    end
    for (int l = 0; l < LINKS; l++) begin
      register_write(link_base(l), 32'hFFFF_FFFD);
      register_expect(link_base(l), 32'h00FF_FF01, "LCTRL fields");
      register_write(link_base(l) + 16'h01, 32'h0);
      register_read(link_base(l) + 16'h01, data);
      if (data[1:0] != 2'd2) begin
        bench_fail($sformatf("LSTATUS of link %0d changed by a write: %h", l, data));
      end
      register_write(link_base(l), LCTRL_RESET);
    end

    // RETRAIN while down has no effect; ENABLE 0 with RETRAIN 1 holds the link down
    for (int l = 0; l < LINKS; l++) begin
      tx[l].load_percent = 60;
    end
    wait_cycles(200);
    trains_before = train_messages[2];
    register_write(link_base(2), 32'h0001_1F02);
    wait_cycles(100);
    register_read(link_base(2) + 16'h01, data);
    if ((data & 32'hFFFF_0007) != 32'h0) begin
      bench_fail($sformatf("disable: LSTATUS %h", data));
    end
    register_write(link_base(2), 32'h0001_1F02);
    wait_cycles(200);
    register_read(link_base(2) + 16'h01, data);
    if ((data & 32'hFFFF_0007) != 32'h0) begin
      bench_fail($sformatf("disable: LSTATUS %h after RETRAIN in down", data));
    end
    if (train_messages[2] != trains_before) begin
      bench_fail($sformatf("disable: %0d train messages while held down", train_messages[2] - trains_before));
    end
    register_write(link_base(2), 32'h0001_1F01);
    wait_run_link(2, 1500, "enable");
    if (train_messages[2] != trains_before + 1) begin
      bench_fail($sformatf("enable: %0d train messages, expected 1", train_messages[2] - trains_before));
    end
    register_write(link_base(2), LCTRL_RESET);

    // Hold a retrained link in train through TS1 symbols that outlast the hunting time-out
    ts1_words_before = tx[5].ts1_lock_words;
    tx[5].ts1_lock_words = LONG_TS1_WORDS;
    trains_before = train_messages[5];
    register_write(link_base(5), LCTRL_RESET | 32'h2);
    start = cycle;
    while (!(tx[5].phase == PHASE_TS1 && tx[5].lock == 16'hFFFF)) begin
      @(posedge lclk);
      if (cycle - start > 1500) begin
        bench_fail($sformatf("long training: link 5 lanes %h not locked after %0d cycles", tx[5].lock,
                             cycle - start));
      end
    end
    long_reads = 0;
    while (tx[5].phase == PHASE_TS1) begin
      register_read(link_base(5) + 16'h01, data);
      if (tx[5].phase != PHASE_TS1) begin
        break;
      end
      long_reads++;
      if (data[1:0] != 2'd1 || data[2] || data[31:16] != 16'hFFFF) begin
        bench_fail($sformatf("long training: link 5 LSTATUS %h while TS1 symbols are sent, expected train with every lane locked",
                             data));
      end
    end
    if (long_reads < 8) begin
      bench_fail($sformatf("long training: only %0d LSTATUS reads during the TS1 symbols", long_reads));
    end
    if (train_messages[5] != trains_before + 1) begin
      bench_fail($sformatf("long training: %0d train messages during training, expected 1",
                           train_messages[5] - trains_before));
    end
    wait_run_link(5, 1500, "long training");
    if (train_messages[5] != trains_before + 1) begin
      bench_fail($sformatf("long training: %0d train messages, expected 1", train_messages[5] - trains_before));
    end
    tx[5].ts1_lock_words = ts1_words_before;
    $display("phase: link 5 in train through %0d LSTATUS reads during TS1, in run by cycle %0d", long_reads, cycle);

    // Write a register in the first cycle after the previous acknowledge fell
    for (int i = 0; i < 16; i++) begin
      register_write(link_base(i % LINKS), {8'h00, 8'(i), 8'h1F, 8'h01});
      register_expect(link_base(i % LINKS), {8'h00, 8'(i), 8'h1F, 8'h01}, "back to back");
    end
    for (int l = 0; l < LINKS; l++) begin
      register_write(link_base(l), LCTRL_RESET);
    end
    $display("phase: worst register access %0d rclk cycles", access_worst);

    // A lone flit reaches an empty buffer with no credit held on every link
    for (int l = 0; l < LINKS; l++) begin
      switch_port[l].mode = CREDIT_STALL;
      tx[l].load_percent = 100;
    end
    start = cycle;
    for (int l = 0; l < LINKS; l++) begin
      while (switch_port[l].outstanding != 0) begin
        @(posedge lclk);
        if (cycle - start > 1000) begin
          bench_fail($sformatf("lone flit: link %0d did not spend its credits", l));
        end
      end
      tx[l].new_limit = tx[l].next_new;
    end
    wait_cycles(40);
    for (int l = 0; l < LINKS; l++) begin
      switch_port[l].budget = board[l].pending();
      switch_port[l].mode = CREDIT_FULL;
    end
    wait_cycles(150);
    for (int l = 0; l < LINKS; l++) begin
      if (board[l].pending() != 0 || switch_port[l].outstanding != 0) begin
        bench_fail($sformatf("lone flit: link %0d holds %0d flits and %0d credits", l, board[l].pending(),
                             switch_port[l].outstanding));
      end
      received_before[l] = switch_port[l].received;
      switch_port[l].mode = CREDIT_STALL;
      tx[l].new_limit = tx[l].next_new + 1;
    end
    wait_cycles(60);
    for (int l = 0; l < LINKS; l++) begin
      if (switch_port[l].received != received_before[l] || board[l].pending() != 1) begin
        bench_fail($sformatf("lone flit: link %0d delivered %0d flits, %0d waiting, with no credit",
                             l, switch_port[l].received - received_before[l], board[l].pending()));
      end
      switch_port[l].budget = 1;
      switch_port[l].mode = CREDIT_FULL;
    end
    wait_cycles(30);
    for (int l = 0; l < LINKS; l++) begin
      if (switch_port[l].received != received_before[l] + 1) begin
        bench_fail($sformatf("lone flit: link %0d delivered %0d flits on one credit", l,
                             switch_port[l].received - received_before[l]));
      end
      switch_port[l].budget = -1;
      switch_port[l].mode = CREDIT_RANDOM;
      switch_port[l].percent = 90;
      tx[l].new_limit = -1;
      tx[l].load_percent = 60;
    end
    $display("phase: lone flits held without a credit on every link by cycle %0d", cycle);

    // In test mode a pulse of lrst_n between two rising edges has no effect
    register_write(link_base(3), 32'h0020_0701);
    clear_messages();
    wait_cycles(50);
    for (int l = 0; l < LINKS; l++) begin
      received_before[l] = switch_port[l].received;
    end
    @(posedge lclk);
    #(100ps);
    test_mode = 1'b1;
    wait_cycles(3);
    pulse_lrst_between_edges();
    wait_cycles(3);
    #(100ps);
    test_mode = 1'b0;
    wait_cycles(100);
    register_expect(link_base(3), 32'h0020_0701, "lrst_n pulse in test mode");
    check_status_run("lrst_n pulse in test mode");
    expect_messages(0, 0, 0, "lrst_n pulse in test mode");
    for (int l = 0; l < LINKS; l++) begin
      if (switch_port[l].received <= received_before[l]) begin
        bench_fail($sformatf("lrst_n pulse in test mode: link %0d stopped delivering", l));
      end
    end
    $display("phase: lrst_n pulse in test mode ignored at cycle %0d", cycle);

    // Out of test mode the same pulse resets the lclk domain
    lrst_glitch = 1'b1;
    pulse_lrst_between_edges();
    wait_cycles(30);
    @(negedge rclk);
    port_free_time = $realtime;
    register_expect(link_base(3), LCTRL_RESET, "lrst_n pulse");
    wait_run_all(3000 + RESET_MESSAGE_CYCLES, "after an lrst_n pulse");
    expect_messages(1, 1, 1, "lrst_n pulse");
    drain_all(3000, "registers");
  endtask

  // Low pulse of lrst_n that spans no rising edge of lclk
  task automatic pulse_lrst_between_edges();
    int start_ps;
    int width_ps;
    start_ps = int'(lclk_ns * 150.0);
    width_ps = int'(lclk_ns * 300.0);
    @(posedge lclk);
    #(start_ps * 1ps);
    lrst_n = 1'b0;
    #(width_ps * 1ps);
    lrst_n = 1'b1;
  endtask

  // Main sequence
  initial begin
    cycle = 0;
    rclk_cycle = 0;
    seed = 1;
    watchdog_cycles = 5000;
    lrst_n = 1'b0;
    rrst_n = 1'b0;
    lrst_low = 1'b0;
    lrst_fall_cycle = 0;
    lrst_rise_cycle = 0;
    rrst_low = 1'b0;
    rrst_fall_rclk = 0;
    credit_hold = 1'b1;
    tk_ready_percent = 100;
    tk_ready_hold = 0;
    test_mode = 1'b0;
    lrst_glitch = 1'b0;
    tally_links = '0;
    lock_checks = 0;
    reset_gap_worst = 0;
    lrst_fall_time = -1.0;
    lrst_rise_time = -1.0;
    rclk_edge_time = 0;
    edges_since_fall = 0;
    fall_in_test_mode = 1'b0;
    last_rp_ack = 1'b0;
    tk_ready = 1'b1;
    messages = 0;
    held_valid = 1'b0;
    judging = 1'b0;
    last_ack_time = 0;
    held_message = '0;
    delivered_total = 0;
    access_rclk_cycles = 0;
    access_worst = 0;
    port_free_time = -1.0;
    phy_rxd = '0;
    vs_credit = '0;
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    for (int l = 0; l < LINKS; l++) begin
      retry_messages[l] = 0;
      train_messages[l] = 0;
      reset_messages[l] = 0;
      tokens_messages[l] = 0;
      retry_message_cycle[l] = 0;
      retry_message_gap[l] = 0;
      last_lock[l] = '0;
      awaiting_reset[l] = 1'b0;
      reset_wait[l] = 1'b0;
      reset_taken_cycle[l] = -1;
      reset_ready_held[l] = 1'b0;
      flag_watch[l] = 1'b0;
      watched_flags[l] = '0;
      last_new_sent[l] = 0;
      last_single[l] = 1'b0;
      single_cycles[l] = 0;
      single_gaps[l] = 0;
      board[l] = new(l);
      switch_port[l] = new(l, rng);
      tx[l] = new(l, rng, board[l]);
    end
    $display("setup: test %s, seed %0d, lclk %0.3f ns, rclk %0.3f ns", test_name, seed, lclk_ns,
             rclk_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": test_resets();
      "random_start": test_random_start();
      "errors": test_errors();
      "link_faults": test_link_faults();
      "registers": test_registers();
      "full_buffer": test_full_buffer();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    $display("phase: %s done at cycle %0d, %0d flits delivered, %0d lane locks timed", test_name, cycle,
             delivered_total, lock_checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
