// Register access across lrst_n

module agung_rxl_reset_access_tb;

  import rxl_tb_pkg::*;

  localparam logic [15:0] LCTRL_LINK2 = 16'h0180;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [31:0] ID_VALUE = 32'h5258_4C01;
  localparam logic [31:0] LCTRL_RESET = 32'h003F_1F01;
  localparam logic [31:0] OLD_VALUE = 32'h0011_2201;
  localparam logic [31:0] NEW_VALUE = 32'h0033_4401;
  localparam int RCLK_PS = 8013;
  localparam int ACCESS_LIMIT = 400;
  localparam int SETTLE_CYCLES = 24;
  localparam int PULSE_PS = 200;
  localparam int PULSE_STEP = 3;
  localparam int WINDOW_EDGES = 2;

  // Grant a third window edge when lrst_n falls at most 20 ps before the first rclk edge after it
  // The bench has no metastability, so this stands in for the synchronizer's setup time.
  localparam int SETUP_PS = 20;

  // Allow one rclk cycle over a normal access
  // The sweep's accesses acknowledged before lrst_n fell take 38 to 39 lclk cycles at 0.941 ns, which is the fifth
  // rclk edge after rp_req rises, at the rclk phase of every seed from 1 to 8.
  localparam int PULSE_ACK_LIMIT = 6;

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

  longint seed;
  real lclk_ns;
  int lclk_ps;
  int rclk_start_ps;
  longint cycle;
  longint rclk_cycle;

  // Trial observations
  realtime rclk_edge_time;
  longint rclk_edge_cycle;
  logic last_ack;
  realtime ack_rise_time;
  longint ack_rise_cycle;
  longint ack_rise_rclk;
  realtime fall_time;
  realtime rise_time;
  longint fall_edge_ps;
  int window_edges;
  longint fall_cycle_seen;
  longint rise_cycle_seen;
  logic access_timed_out;
  logic [31:0] access_data;

  // Acknowledge watch
  logic watch_ack;
  int ack_rises;
  int rises_at_request;
  string last_access;

  // Results
  int trials;
  int failures;
  int failed_trials;
  int acked_before;
  int acked_window;
  int acked_after;
  int write_trials;
  int read_trials;
  longint slowest_ack;
  string failure_list[$];

  // Clocks: lclk from +period_ns, rclk at 8.013 ns from a phase set by +seed
  initial begin
    int high_ps;
    int low_ps;
    lclk_ns = 0.941;
    void'($value$plusargs("period_ns=%f", lclk_ns));
    lclk_ps = int'(lclk_ns * 1000.0);
    high_ps = lclk_ps / 2;
    low_ps = lclk_ps - high_ps;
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
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rclk_start_ps = 1000 + int'((seed * 2719 + 577) % RCLK_PS);
    rclk = 1'b0;
    #(rclk_start_ps * 1ps);
    forever begin
      rclk = 1'b1;
      #((RCLK_PS / 2) * 1ps);
      rclk = 1'b0;
      #((RCLK_PS - RCLK_PS / 2) * 1ps);
    end
  end

  always @(posedge lclk) begin
    cycle = cycle + 1;
  end

  // Note the edge at which rp_ack rises
  always @(posedge rclk) begin
    rclk_edge_time = $realtime;
    rclk_edge_cycle = cycle;
    rclk_cycle = rclk_cycle + 1;
  end

  always @(negedge rclk) begin
    if (rp_ack === 1'b1 && last_ack !== 1'b1) begin
      ack_rise_time = rclk_edge_time;
      ack_rise_cycle = rclk_edge_cycle;
      ack_rise_rclk = rclk_cycle;
    end
    last_ack = rp_ack;
  end

  // Count every rise of rp_ack
  always @(posedge rp_ack) begin
    if (watch_ack) begin
      ack_rises++;
      if (rp_req !== 1'b1) begin
        note_failure($sformatf("rp_ack rose at %0.3f ns with rp_req 0, after %s", $realtime, last_access));
      end
      if ((to_ps($realtime) - rclk_start_ps) % RCLK_PS != 0) begin
        note_failure($sformatf("rp_ack rose at %0.3f ns, off the rising rclk edges, after %s", $realtime,
                               last_access));
      end
    end
  end

  // Keep the links quiet
  always @(negedge lclk) begin
    phy_rxd = '0;
    vs_credit = '0;
    tk_ready = 1'b1;
  end

  function automatic void note_failure(string reason);
    failures++;
    failure_list.push_back(reason);
    $display("error: %s", reason);
  endfunction

  // Convert a time to picoseconds
  function automatic longint to_ps(realtime at);
    return longint'(at / 1ps);
  endfunction

  // Find the first rising rclk edge at or after a time
  function automatic longint next_rclk_edge(longint at_ps);
    if (at_ps <= rclk_start_ps) begin
      return rclk_start_ps;
    end
    return rclk_start_ps + (at_ps - rclk_start_ps + RCLK_PS - 1) / RCLK_PS * RCLK_PS;
  endfunction

  // Number an rclk edge from the fall of lrst_n, 0 before it
  function automatic longint edge_after_fall(realtime edge_time);
    longint edge_ps;
    edge_ps = to_ps(edge_time);
    if (edge_ps < fall_edge_ps) begin
      return 0;
    end
    return (edge_ps - fall_edge_ps) / RCLK_PS + 1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge lclk);
  endtask

  // Raise a request at an rclk edge and hold it until rp_ack
  task automatic raise_request(logic write, logic [15:0] address, logic [31:0] data);
    @(negedge rclk);
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1'b1;
    rises_at_request = ack_rises;
  endtask

  // Hold rp_rdata for as long as rp_ack is 1
  function automatic void check_held_data(string what);
    if (rp_ack === 1'b1 && rp_rdata !== access_data) begin
      note_failure($sformatf("%s: rp_rdata changed from %h to %h while rp_ack was 1", what, access_data,
                             rp_rdata));
    end
  endfunction

  task automatic finish_request(string what);
    longint start;
    start = rclk_cycle;
    access_timed_out = 1'b0;
    last_access = what;
    while (rp_ack !== 1'b1) begin
      @(negedge rclk);
      if (rclk_cycle - start > ACCESS_LIMIT) begin
        access_timed_out = 1'b1;
        rp_req = 1'b0;
        note_failure($sformatf("%s: no rp_ack after %0d rclk cycles", what, ACCESS_LIMIT));
        return;
      end
    end
    access_data = rp_rdata;
    @(negedge rclk);
    check_held_data(what);
    rp_req = 1'b0;
    start = rclk_cycle;
    while (rp_ack !== 1'b0) begin
      @(negedge rclk);
      check_held_data(what);
      if (rclk_cycle - start > ACCESS_LIMIT) begin
        access_timed_out = 1'b1;
        note_failure($sformatf("%s: rp_ack still 1 %0d rclk cycles after rp_req fell", what,
                               ACCESS_LIMIT));
        return;
      end
    end

    // Expect one rise for the request
    if (ack_rises - rises_at_request != 1) begin
      note_failure($sformatf("%s: rp_ack rose %0d times for one request", what, ack_rises - rises_at_request));
    end
  endtask

  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data, string what);
    raise_request(write, address, data);
    @(negedge rclk);
    finish_request(what);
  endtask

  task automatic register_expect(logic [15:0] address, logic [31:0] expected, string what);
    register_access(1'b0, address, 32'h0, what);
    if (!access_timed_out && access_data !== expected) begin
      note_failure($sformatf("%s: register %h reads %h, expected %h", what, address, access_data,
                             expected));
    end
  endtask

  // Reset both domains after a port that stopped answering
  task automatic reset_all();
    rp_req = 1'b0;
    lrst_n = 1'b0;
    rrst_n = 1'b0;
    wait_cycles(20);
    lrst_n = 1'b1;
    #(3ns);
    rrst_n = 1'b1;
    wait_cycles(SETTLE_CYCLES);
  endtask

  // One access of LCTRL of link 2 that meets an lrst_n pulse
  task automatic run_trial(logic write, int fall_at, int low_cycles, int offset_ps);
    string what;
    string kind;
    string order;
    string timing;
    longint request_cycle;
    longint ack_cycle;
    longint ack_edge;
    logic done_before;
    logic [31:0] after_value;
    int failures_before;
    kind = write ? "write" : "read";
    failures_before = failures;
    what = $sformatf("trial %0d (%s, lrst_n falls in cycle %0d + %0d ps, low %0d cycles)", trials,
                     kind, fall_at, offset_ps, low_cycles);

    // Set the value from before
    register_access(1'b1, LCTRL_LINK2, OLD_VALUE, {what, ", setup write"});
    register_expect(LCTRL_LINK2, OLD_VALUE, {what, ", setup read"});
    if (access_timed_out) begin
      reset_all();
      failed_trials++;
      trials++;
      return;
    end

    // Start the access and the reset against it
    ack_rise_time = -1.0;
    ack_rise_cycle = -1;
    fall_time = -1.0;
    rise_time = -1.0;
    raise_request(write, LCTRL_LINK2, NEW_VALUE);
    request_cycle = cycle;
    fork
      begin
        repeat (fall_at) @(posedge lclk);
        #(offset_ps * 1ps);
        lrst_n = 1'b0;
        fall_time = $realtime;
        fall_cycle_seen = cycle;
        fall_edge_ps = next_rclk_edge(to_ps(fall_time));
        window_edges = fall_edge_ps - to_ps(fall_time) <= SETUP_PS ? WINDOW_EDGES + 1 : WINDOW_EDGES;
        repeat (low_cycles) @(posedge lclk);
        #(offset_ps * 1ps);
        lrst_n = 1'b1;
        rise_time = $realtime;
        rise_cycle_seen = cycle;
      end
      begin
        @(negedge rclk);
        finish_request(what);
      end
    join
    if (access_timed_out) begin
      reset_all();
      failed_trials++;
      trials++;
      return;
    end
    wait_cycles(SETTLE_CYCLES);

    // Place the acknowledge against the reset
    ack_cycle = ack_rise_cycle - request_cycle;
    ack_edge = edge_after_fall(ack_rise_time);
    if (ack_edge == 0) begin
      order = "before";
      timing = "before lrst_n fell";
      acked_before++;
    end else if (ack_edge <= window_edges) begin
      order = "window";
      timing = $sformatf("at rclk edge %0d of a window of %0d after lrst_n fell", ack_edge, window_edges);
      acked_window++;
    end else begin
      order = "after";
      if (ack_rise_time > rise_time) begin
        timing = $sformatf("%0d after lrst_n rose", ack_cycle + request_cycle - rise_cycle_seen);
      end else begin
        timing = $sformatf("at rclk edge %0d after lrst_n fell, while it was low", ack_edge);
      end
      acked_after++;
    end
    done_before = order != "after";

    // Fail a late acknowledge inside lrst_n
    if (order == "after" && ack_rise_time <= rise_time) begin
      note_failure($sformatf("%s: rp_ack rose at %0.3f ns in lclk cycle %0d, rclk edge %0d after lrst_n fell, past the window of %0d and inside lrst_n (low from cycle %0d to %0d)",
                             what, ack_rise_time, ack_cycle, ack_edge, window_edges,
                             fall_cycle_seen - request_cycle, rise_cycle_seen - request_cycle));
    end

    // Judge the data against the state that the access met
    if (write) begin
      write_trials++;
      if (access_data !== 32'h0) begin
        note_failure($sformatf("%s: rp_rdata %h after a write", what, access_data));
      end
      after_value = done_before ? LCTRL_RESET : NEW_VALUE;
      register_access(1'b0, LCTRL_LINK2, 32'h0, {what, ", check read"});
      if (!access_timed_out && access_data !== after_value) begin
        note_failure($sformatf("%s: LCTRL reads %h after the reset, expected %h (write acknowledged %s)",
                               what, access_data, after_value, timing));
      end
    end else begin
      read_trials++;
      after_value = done_before ? OLD_VALUE : LCTRL_RESET;
      if (access_data !== OLD_VALUE && access_data !== LCTRL_RESET) begin
        note_failure($sformatf("%s: read returned %h, neither the value from before (%h) nor the reset value (%h)",
                               what, access_data, OLD_VALUE, LCTRL_RESET));
      end else if (access_data !== after_value) begin
        note_failure($sformatf("%s: read returned %h, expected %h (acknowledged %s)", what,
                               access_data, after_value, timing));
      end
    end
    if (failures > failures_before) begin
      failed_trials++;
    end
    $display("trial %0d: %s, lrst_n cycles %0d to %0d, rp_ack in cycle %0d (%s: %s), value %h",
             trials, kind, fall_cycle_seen - request_cycle,
             rise_cycle_seen - request_cycle, ack_cycle, order, timing, access_data);
    trials++;
    if (access_timed_out) begin
      reset_all();
    end
  endtask

  // Time one undisturbed access in rclk and lclk cycles
  task automatic timed_access(logic write, logic [31:0] data, string what, output longint ack_rclk,
                              output longint ack_cycle);
    longint request_rclk;
    longint request_cycle;
    ack_rise_rclk = -1;
    ack_rise_cycle = -1;
    raise_request(write, LCTRL_LINK2, data);
    request_rclk = rclk_cycle;
    request_cycle = cycle;
    @(negedge rclk);
    finish_request(what);
    ack_rclk = ack_rise_rclk - request_rclk;
    ack_cycle = ack_rise_cycle - request_cycle;
    if (!access_timed_out && ack_rclk > PULSE_ACK_LIMIT) begin
      note_failure($sformatf("%s: rp_ack rose %0d rclk cycles after rp_req, limit %0d", what, ack_rclk,
                             PULSE_ACK_LIMIT));
    end
  endtask

  // One access of LCTRL of link 2 in test mode that meets a short lrst_n pulse
  task automatic run_pulse_trial(logic write, int fall_at, int offset_ps);
    string what;
    string kind;
    longint request_rclk;
    longint request_cycle;
    longint ack_rclk;
    longint ack_cycle;
    logic [31:0] expected;
    int failures_before;
    kind = write ? "write" : "read";
    failures_before = failures;
    what = $sformatf("test mode trial %0d (%s, lrst_n low %0d ps from cycle %0d + %0d ps)", trials, kind,
                     PULSE_PS, fall_at, offset_ps);

    // Set the value from before
    register_access(1'b1, LCTRL_LINK2, OLD_VALUE, {what, ", setup write"});
    register_expect(LCTRL_LINK2, OLD_VALUE, {what, ", setup read"});
    if (access_timed_out) begin
      reset_all();
      failed_trials++;
      trials++;
      return;
    end

    // Start the access and the pulse against it
    ack_rise_rclk = -1;
    ack_rise_cycle = -1;
    raise_request(write, LCTRL_LINK2, NEW_VALUE);
    request_rclk = rclk_cycle;
    request_cycle = cycle;
    fork
      begin
        repeat (fall_at) @(posedge lclk);
        #(offset_ps * 1ps);
        lrst_n = 1'b0;
        fall_cycle_seen = cycle;
        #(PULSE_PS * 1ps);
        lrst_n = 1'b1;
        rise_cycle_seen = cycle;
      end
      begin
        @(negedge rclk);
        finish_request(what);
      end
    join
    if (rise_cycle_seen != fall_cycle_seen) begin
      note_failure($sformatf("%s: the pulse spans a rising lclk edge", what));
    end
    if (access_timed_out) begin
      reset_all();
      failed_trials++;
      trials++;
      return;
    end

    // Judge the acknowledge time
    ack_rclk = ack_rise_rclk - request_rclk;
    ack_cycle = ack_rise_cycle - request_cycle;
    if (ack_rclk > slowest_ack) begin
      slowest_ack = ack_rclk;
    end
    if (ack_rclk > PULSE_ACK_LIMIT) begin
      note_failure($sformatf("%s: rp_ack rose %0d rclk cycles after rp_req, limit %0d", what, ack_rclk,
                             PULSE_ACK_LIMIT));
    end
    wait_cycles(SETTLE_CYCLES);

    // Judge the data, which the pulse must leave alone
    if (write) begin
      write_trials++;
      expected = NEW_VALUE;
      if (access_data !== 32'h0) begin
        note_failure($sformatf("%s: rp_rdata %h after a write", what, access_data));
      end
    end else begin
      read_trials++;
      expected = OLD_VALUE;
      if (access_data !== OLD_VALUE) begin
        note_failure($sformatf("%s: read returned %h, expected %h", what, access_data, OLD_VALUE));
      end
    end
    register_expect(LCTRL_LINK2, expected, {what, ", check read"});
    if (failures > failures_before) begin
      failed_trials++;
    end
    $display("trial %0d: %s, lrst_n low in cycle %0d + %0d ps, rp_ack %0d rclk cycles after rp_req (lclk cycle %0d), value %h",
             trials, kind, fall_cycle_seen - request_cycle, offset_ps, ack_rclk, ack_cycle, access_data);
    trials++;
    if (access_timed_out) begin
      reset_all();
    end
  endtask

  // Short lrst_n pulses in test mode, at several points of the access and of the lclk cycle
  task automatic run_pulse_case();
    longint write_rclk;
    longint write_cycle;
    longint read_rclk;
    longint read_cycle;
    int last_fall;
    int offsets[3];

    // Time the normal access in test mode
    timed_access(1'b1, OLD_VALUE, "test mode reference write", write_rclk, write_cycle);
    timed_access(1'b0, 32'h0, "test mode reference read", read_rclk, read_cycle);
    if (access_timed_out || failures > 0) begin
      return;
    end
    $display("reference: write acknowledged after %0d rclk cycles (lclk cycle %0d), read after %0d (lclk cycle %0d), limit %0d rclk cycles",
             write_rclk, write_cycle, read_rclk, read_cycle, PULSE_ACK_LIMIT);

    // Place the pulses up to the lclk cycle before rp_ack
    last_fall = int'(write_cycle < read_cycle ? write_cycle : read_cycle) - 1;
    offsets = '{lclk_ps / 10, (lclk_ps - PULSE_PS) / 2, lclk_ps - PULSE_PS - lclk_ps / 10};
    for (int fall_at = 1; fall_at <= last_fall; fall_at += PULSE_STEP) begin
      foreach (offsets[position]) begin
        for (int kind = 0; kind < 2; kind++) begin
          run_pulse_trial(kind == 0, fall_at, offsets[position]);
        end
      end
      $display("progress: pulses up to cycle %0d done, %0d trials, %0d failed", fall_at, trials, failed_trials);
    end
  endtask

  // Main sequence
  initial begin
    int first_fall;
    int last_fall;
    int lengths[4];
    int offset_ps;
    bit pulse_case;
    cycle = 0;
    rclk_cycle = 0;
    last_ack = 1'b0;
    trials = 0;
    failures = 0;
    failed_trials = 0;
    acked_before = 0;
    acked_window = 0;
    acked_after = 0;
    watch_ack = 1'b0;
    ack_rises = 0;
    rises_at_request = 0;
    last_access = "the start";
    write_trials = 0;
    read_trials = 0;
    slowest_ack = 0;
    pulse_case = $test$plusargs("test_mode_pulse");
    test_mode = pulse_case;
    lrst_n = 1'b0;
    rrst_n = 1'b0;
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    phy_rxd = '0;
    vs_credit = '0;
    tk_ready = 1'b1;
    first_fall = 15;
    last_fall = 44;
    void'($value$plusargs("first_fall=%d", first_fall));
    void'($value$plusargs("last_fall=%d", last_fall));
    lengths = '{4, 5, 6, 40};
    #(1ps);
    if (pulse_case) begin
      $display("setup: seed %0d, lclk %0d ps, rclk %0d ps from %0d ps, test mode, lrst_n pulses of %0d ps",
               seed, lclk_ps, RCLK_PS, rclk_start_ps, PULSE_PS);
      if (lclk_ps - PULSE_PS < lclk_ps / 5) begin
        $fatal(1, "lclk period %0d ps leaves no room for a %0d ps pulse", lclk_ps, PULSE_PS);
      end
    end else begin
      $display("setup: seed %0d, lclk %0d ps, rclk %0d ps from %0d ps, lrst_n falls in cycles %0d to %0d",
               seed, lclk_ps, RCLK_PS, rclk_start_ps, first_fall, last_fall);
    end

    // Start both domains
    reset_all();
    watch_ack = 1'b1;
    register_expect(ID_ADDRESS, ID_VALUE, "after start");
    register_expect(LCTRL_LINK2, LCTRL_RESET, "after start");

    // Run the test mode case in place of the sweep
    if (pulse_case) begin
      run_pulse_case();
      $display("summary: %0d test mode trials (%0d writes, %0d reads), slowest rp_ack %0d rclk cycles after rp_req, %0d trials failed",
               trials, write_trials, read_trials, slowest_ack, failed_trials);
      if (failures > 0) begin
        $display("BENCH FAIL %0d of %0d trials failed, first: %s", failed_trials, trials, failure_list[0]);
        $fatal(1, "register access across an lrst_n pulse in test mode failed");
      end
      $display("BENCH PASS");
      $finish;
    end

    // Sweep the fall of lrst_n, its length and the kind of access
    for (int fall_at = first_fall; fall_at <= last_fall; fall_at++) begin
      for (int length = 0; length < 4; length++) begin
        for (int kind = 0; kind < 2; kind++) begin
          offset_ps = int'((seed * 397 + longint'(trials) * 211) % (lclk_ps - 2)) + 1;
          run_trial(kind == 0, fall_at, lengths[length], offset_ps);
        end
      end
      $display("progress: falls up to cycle %0d done, %0d trials, %0d failed", fall_at, trials, failed_trials);
    end

    // Summary
    $display("summary: %0d trials (%0d writes, %0d reads), %0d acknowledged before lrst_n fell, %0d in the window after its fall, %0d after the reset, %0d trials failed",
             trials, write_trials, read_trials, acked_before, acked_window, acked_after, failed_trials);
    if (failures > 0) begin
      $display("BENCH FAIL %0d of %0d trials failed, first: %s", failed_trials, trials, failure_list[0]);
      $fatal(1, "register access across lrst_n failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(2ms);
    $display("BENCH FAIL watchdog at lclk cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

endmodule
