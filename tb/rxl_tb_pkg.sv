// Link bench models

package rxl_tb_pkg;

  localparam logic [15:0] TS1_BASE = 16'hB380;
  localparam logic [15:0] EOT_SYMBOL = 16'hC3A5;
  localparam int TOKENS = 256;
  localparam int WINDOW = 255;

  // Down after the reset message: ret_train again 2,050 cycles after its cfg_train_taken
  localparam int RESET_WAIT = 2048;
  localparam int RESET_RETRAIN_CYCLES = 2050;
  localparam int PARTNER_ACT_LIMIT = 1000;

  localparam int STATE_DOWN = 0;
  localparam int STATE_TRAIN = 1;
  localparam int STATE_RUN = 2;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_ZERO = 1;
  localparam int PHASE_TS1 = 2;
  localparam int PHASE_EOT = 3;
  localparam int PHASE_FLITS = 4;

  // Column tag of the last bit of the fifth EOT symbol
  localparam int FIFTH_EOT_END = -2;

  localparam int CREDIT_FULL = 0;
  localparam int CREDIT_STALL = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int CREDIT_POOL = 3;

  localparam int PROBE_IDLE = 0;
  localparam int PROBE_ARMED = 1;
  localparam int PROBE_FAIL = 2;
  localparam int PROBE_NEW = 3;
  localparam int PROBE_PAIR = 4;
  localparam int PROBE_BLANK = 5;

  // Report a failure and stop
  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  // Header CRC, MSB-first shift of flit bits 0 to 47
  function automatic logic [15:0] header_crc(logic [47:0] header);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 0; i < 48; i++) begin
      feedback = crc[15] ^ header[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [127:0] make_flit(logic [7:0] frp, logic data, logic mark,
                                             logic [37:0] tag, logic [63:0] payload);
    logic [47:0] header;
    header = {tag, mark, data, frp};
    return {payload, header_crc(header), header};
  endfunction

  function automatic logic [127:0] with_mark(logic [127:0] flit);
    return make_flit(flit[7:0], flit[8], 1'b1, flit[47:10], flit[127:64]);
  endfunction

  function automatic logic header_good(logic [127:0] flit);
    return flit[63:48] == header_crc(flit[47:0]);
  endfunction

  // Deterministic generator, so that gate runs repeat the stimulus
  class Random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 32'(limit));
    endfunction

    function logic chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [63:0] wide();
      logic [63:0] value;
      value[63:32] = next();
      value[31:0] = next();
      return value;
    endfunction
  endclass

  // Expected data flits of one link, in FRP order
  class LinkScoreboard;
    int link;
    logic [127:0] expected[$];
    longint delivered;
    longint pushed;
    logic measure_latency;
    longint lenient_until;
    int lenient_flits;
    int latency_worst;
    int latency_count;
    int latency_histogram[32];

    function new(int link_number);
      link = link_number;
      delivered = 0;
      pushed = 0;
      measure_latency = 1'b0;
      lenient_until = -1;
      lenient_flits = 0;
      latency_worst = 0;
      latency_count = 0;
      for (int i = 0; i < 32; i++) begin
        latency_histogram[i] = 0;
      end
    endfunction

    function void push(logic [127:0] flit);
      expected.push_back(flit);
      pushed++;
    endfunction

    function void flush();
      expected.delete();
      delivered = 0;
    endfunction

    function int pending();
      return expected.size();
    endfunction

    // Compare every field but MARK, which a replay may set, and CRC, which follows MARK.
    // The CRC covers only the header, so after a lane fault a flit with a corrupt payload
    // can be accepted. Until lenient_until only the header fields are compared.
    function void deliver(logic [127:0] flit, longint cycle, int slot);
      logic [127:0] want;
      if (expected.size() == 0) begin
        bench_fail($sformatf("link %0d cycle %0d slot %0d: flit %h delivered, none expected",
                             link, cycle, slot, flit));
      end
      want = expected.pop_front();
      if (!header_good(flit)) begin
        bench_fail($sformatf("link %0d cycle %0d slot %0d: delivered flit %h has a bad header CRC",
                             link, cycle, slot, flit));
      end
      if (flit[8] !== 1'b1) begin
        bench_fail($sformatf("link %0d cycle %0d slot %0d: NULL flit %h delivered", link, cycle,
                             slot, flit));
      end
      if (cycle <= lenient_until && {flit[47:10], flit[8:0]} === {want[47:10], want[8:0]}
          && flit[127:64] !== want[127:64]) begin
        lenient_flits++;
        $display("note: link %0d cycle %0d: flit %0d accepted with a corrupt payload after a lane fault",
                 link, cycle, want[7:0]);
      end else if ({flit[127:64], flit[47:10], flit[8:0]} !== {want[127:64], want[47:10], want[8:0]}) begin
        bench_fail($sformatf("link %0d cycle %0d slot %0d: flit %h delivered, expected %h (FRP %0d, %0d flits delivered before)",
                             link, cycle, slot, flit, want, want[7:0], delivered));
      end
      delivered++;
    endfunction

    function void note_latency(int cycles);
      latency_count++;
      if (cycles > latency_worst) begin
        latency_worst = cycles;
      end
      if (cycles >= 0 && cycles < 32) begin
        latency_histogram[cycles]++;
      end
    endfunction
  endclass

  // Vault switch port of one link
  class SwitchPort;
    int link;
    int mode;
    int percent;
    int outstanding;
    int limit;
    int budget;
    longint received;
    longint given;
    Random rng;

    // Pool mode: a fixed pool, each credit back return_delay cycles after its flit
    int pool;
    int pool_free;
    int return_delay;
    int returning[8];

    function new(int link_number, Random generator);
      link = link_number;
      rng = generator;
      mode = CREDIT_FULL;
      percent = 100;
      limit = TOKENS;
      budget = -1;
      pool = 8;
      return_delay = 1;
      clear();
    endfunction

    function void clear();
      outstanding = 0;
      received = 0;
      given = 0;
      pool_free = pool;
      for (int i = 0; i < 8; i++) begin
        returning[i] = 0;
      end
    endfunction

    // Credits for the next cycle, never more than 256 unspent
    function logic [1:0] grant();
      logic [1:0] credit;

      // Take back the credits of the flits that arrived return_delay cycles ago
      pool_free = pool_free + returning[0];
      for (int i = 0; i < 7; i++) begin
        returning[i] = returning[i + 1];
      end
      returning[7] = 0;

      credit = 2'b00;
      case (mode)
        CREDIT_FULL: credit = 2'b11;
        CREDIT_RANDOM: begin
          credit[0] = rng.chance(percent);
          credit[1] = rng.chance(percent);
        end
        CREDIT_POOL: begin
          credit[0] = pool_free >= 1;
          credit[1] = pool_free >= 2;
        end
        default: credit = 2'b00;
      endcase
      for (int i = 0; i < 2; i++) begin
        if (credit[i] && (outstanding >= limit || budget == 0)) begin
          credit[i] = 1'b0;
        end
        if (credit[i]) begin
          outstanding++;
          given++;
          pool_free--;
          if (budget > 0) begin
            budget--;
          end
        end
      end
      return credit;
    endfunction

    function void take(logic [1:0] valid, longint cycle);
      int count;
      if (valid === 2'b10) begin
        bench_fail($sformatf("link %0d cycle %0d: vs_valid is 2'b10", link, cycle));
      end
      if ($isunknown(valid)) begin
        bench_fail($sformatf("link %0d cycle %0d: vs_valid is unknown", link, cycle));
      end
      count = int'(valid[0]) + int'(valid[1]);
      if (count > outstanding) begin
        bench_fail($sformatf("link %0d cycle %0d: %0d flits sent against %0d credits held",
                             link, cycle, count, outstanding));
      end
      outstanding = outstanding - count;
      received = received + count;
      returning[return_delay] = returning[return_delay] + count;
    endfunction
  endclass

  // Far transmitter of one link: training, flits, go-back-N replay, tokens
  class LinkTransmitter;
    int link;
    Random rng;
    LinkScoreboard board;

    // Line: word skew and bit shift per lane, after scrambling
    int skew_words[16];
    int shift_bits[16];
    int quiet_words[16];
    logic [15:0] quiet_lanes;
    logic [511:0] history[16];
    logic [511:0] plain_history[16];
    logic [14:0] scrambler[16];

    // Line setup applied when the link is next down
    logic staged;
    int staged_hold;
    int line_changes;
    int staged_skew[16];
    int staged_shift[16];
    int staged_pad;
    logic [4:0] staged_start;

    // Training
    int phase;
    int phase_words;
    int lock_words;
    logic [4:0] ts1_sequence;
    logic [15:0] lock;
    int zero_words;
    int ts1_min_words;
    int ts1_lock_words;
    logic [4:0] ts1_start;
    int pad_bits;
    int preamble_flits;
    int preamble_left;
    int restarts;
    int restart_words;
    int ts1_corrupt[16];
    int ts1_corrupted[16];
    logic [15:0] ts1_corrupt_early;
    int ts1_corrupt_early_word;
    longint training_done_cycle;
    longint restart_cycle;
    longint eot_ready;

    // Late partner: acts on a train or reset message act_delay cycles after taking it
    int act_delay;
    longint act_cycle;
    logic act_reset;
    longint late_acts;

    // Descrambler check failure two words after the first seed behind the quiet words
    logic [15:0] check_fault_lanes;
    int check_fault_seed[16];
    int check_faults[16];

    // Bit lock of every lane as the specification gives it, from the unscrambled line
    logic [15:0] model_older[16];
    int model_candidate[16];
    int model_count[16];
    logic [15:0] model_locked;
    longint model_from;
    longint model_until;
    longint lock_cycle[16];
    logic lock_watch;

    // Bit-time columns, one bit per lane, with the flit that ends on each
    logic [15:0] columns[$];
    int column_flits[$];

    // Flits and replay
    int tokens;
    longint next_new;
    longint acked;
    longint send_ptr;
    logic mark_pending;
    logic [127:0] window[256];
    longint arrival[256];
    int epoch;
    int load_percent;
    logic lone_mode;
    int lone_gap;
    int lone_countdown;
    longint new_limit;
    int corrupt_null;
    int corrupt_data;
    int corrupt_mark;
    int stale_flits;
    int injected;
    int corrupt_parity;
    int corrupt_burst;
    logic burst_started;
    longint corrupt_at_flit;
    longint flit_index;
    logic blank_flits;
    longint cycle_now;

    // Failing run of the flit lock test
    int probe_stage;
    int probe_parity;
    int probe_burst;
    int probe_blank;
    longint probe_flit;

    // Counts
    longint new_sent;
    longint replay_sent;
    longint retry_messages;
    longint train_messages;
    longint reset_messages;
    longint tokens_back;
    longint last_retry_cycle;

    function new(int link_number, Random generator, LinkScoreboard scoreboard);
      link = link_number;
      rng = generator;
      board = scoreboard;
      for (int n = 0; n < 16; n++) begin
        skew_words[n] = 0;
        shift_bits[n] = 0;
        quiet_words[n] = 0;
        history[n] = '0;
        plain_history[n] = '0;
        model_older[n] = '0;
        model_candidate[n] = 0;
        model_count[n] = 0;
        lock_cycle[n] = -1;
        check_fault_seed[n] = -1;
        check_faults[n] = 0;
        scrambler[n] = 15'(rng.next());
        if (scrambler[n] == 0) begin
          scrambler[n] = 15'h1;
        end
        ts1_corrupt[n] = 0;
        ts1_corrupted[n] = 0;
        staged_skew[n] = 0;
        staged_shift[n] = 0;
      end
      quiet_lanes = '0;
      staged = 1'b0;
      staged_hold = 0;
      line_changes = 0;
      staged_pad = 0;
      staged_start = '0;
      zero_words = 32;
      ts1_min_words = 96;
      ts1_lock_words = 64;
      ts1_start = '0;
      pad_bits = 0;
      preamble_flits = 128;
      ts1_corrupt_early = '0;
      ts1_corrupt_early_word = 1;
      check_fault_lanes = '0;
      model_locked = '0;
      model_from = -1;
      model_until = -1;
      lock_watch = 1'b0;
      restart_cycle = -1;
      act_delay = 0;
      act_cycle = -1;
      act_reset = 1'b0;
      late_acts = 0;
      corrupt_parity = -1;
      corrupt_burst = 0;
      burst_started = 1'b0;
      corrupt_at_flit = -1;
      flit_index = 0;
      blank_flits = 1'b0;
      probe_stage = PROBE_IDLE;
      probe_parity = 0;
      probe_burst = 0;
      probe_blank = 0;
      probe_flit = -1;
      load_percent = 100;
      lone_mode = 1'b0;
      lone_gap = 30;
      lone_countdown = 0;
      new_limit = -1;
      corrupt_null = 0;
      corrupt_data = 0;
      corrupt_mark = 0;
      stale_flits = 0;
      injected = 0;
      epoch = 0;
      restarts = 0;
      cycle_now = 0;
      lock = '0;
      new_sent = 0;
      replay_sent = 0;
      retry_messages = 0;
      train_messages = 0;
      reset_messages = 0;
      tokens_back = 0;
      last_retry_cycle = 0;
      training_done_cycle = -1;
      eot_ready = -1;
      for (int i = 0; i < 256; i++) begin
        window[i] = '0;
        arrival[i] = 0;
      end
      tokens = TOKENS;
      next_new = 0;
      acked = -1;
      send_ptr = 0;
      mark_pending = 1'b1;
      phase = PHASE_IDLE;
      phase_words = 0;
      lock_words = 0;
      ts1_sequence = '0;
      preamble_left = 0;
      restart_words = 0;
    endfunction

    // Stage a line setup for a later down state of the link
    function void stage(int skew[16], int shift[16], int pad, int start, int hold = 0);
      staged = 1'b1;
      staged_hold = hold;
      for (int n = 0; n < 16; n++) begin
        staged_skew[n] = skew[n];
        staged_shift[n] = shift[n];
      end
      staged_pad = pad;
      staged_start = 5'(start);
    endfunction

    // A lane's delay changes only while the link is down, never under a running descrambler
    function void link_down();
      if (staged && staged_hold > 0) begin
        staged_hold--;
      end else if (staged) begin
        for (int n = 0; n < 16; n++) begin
          skew_words[n] = staged_skew[n];
          shift_bits[n] = staged_shift[n];
        end
        pad_bits = staged_pad;
        ts1_start = staged_start;
        staged = 1'b0;
        line_changes++;
      end
    endfunction

    function void restart_training();
      phase = PHASE_ZERO;
      phase_words = 0;
      lock_words = 0;
      restart_words = 0;
      columns.delete();
      column_flits.delete();
      send_ptr = acked + 1;
      mark_pending = 1'b1;
      preamble_left = preamble_flits;
      ts1_sequence = ts1_start;
      restarts++;
      training_done_cycle = -1;
      eot_ready = -1;
      restart_cycle = cycle_now;
      flit_index = 0;
      burst_started = 1'b0;
      probe_stage = PROBE_IDLE;

      // Old line bits of the slowest lane have passed after 12 words
      model_from = cycle_now + 12;
      model_until = -1;
      model_locked = '0;
      lock_watch = 1'b1;
      for (int n = 0; n < 16; n++) begin
        model_count[n] = 0;
        lock_cycle[n] = -1;
        check_fault_seed[n] = -1;
      end
    endfunction

    // Reset message: 256 tokens, FRP 0, empty window
    function void reset_link();
      epoch++;
      tokens = TOKENS;
      next_new = 0;
      acked = -1;
      send_ptr = 0;
      board.flush();
      restart_training();
    endfunction

    // Act on the message taken act_delay cycles ago
    function void act();
      if (act_reset) begin
        reset_link();
      end else begin
        restart_training();
      end
      act_cycle = -1;
      act_reset = 1'b0;
      late_acts++;
    endfunction

    // Put off the restart, acting first on a message still waiting
    function void defer(logic reset);
      if (act_cycle >= 0) begin
        act();
      end
      act_cycle = cycle_now + act_delay;
      act_reset = reset;
    endfunction

    function int unacknowledged();
      return int'(next_new - acked - 1);
    endfunction

    function void message(int message_tokens, logic [7:0] rrp, logic retry, logic train);
      longint delta;
      longint new_acked;
      if (retry && train) begin
        if (message_tokens != 0) begin
          bench_fail($sformatf("link %0d cycle %0d: reset message carries %0d tokens", link,
                               cycle_now, message_tokens));
        end
        reset_messages++;
        if (act_delay > 0) begin
          defer(1'b1);
        end else begin
          reset_link();
        end
        return;
      end
      tokens = tokens + message_tokens;
      tokens_back = tokens_back + message_tokens;
      if (tokens > TOKENS) begin
        bench_fail($sformatf("link %0d cycle %0d: token count %0d above 256 after a return of %0d",
                             link, cycle_now, tokens, message_tokens));
      end
      delta = longint'(8'(rrp - 8'(acked)));
      new_acked = acked + delta;
      if (new_acked > next_new - 1) begin
        bench_fail($sformatf("link %0d cycle %0d: FRP %0d acknowledges a flit not yet sent (last acknowledged %0d, next %0d)",
                             link, cycle_now, rrp, acked, next_new));
      end
      acked = new_acked;
      if (send_ptr < acked + 1) begin
        send_ptr = acked + 1;
      end
      if (retry) begin
        retry_messages++;
        last_retry_cycle = cycle_now;
        send_ptr = acked + 1;
        mark_pending = 1'b1;
      end
      if (train) begin
        train_messages++;
        if (act_delay > 0) begin
          defer(1'b0);
        end else begin
          restart_training();
        end
      end
    endfunction

    function logic [127:0] null_flit();
      logic [63:0] bits;
      bits = rng.wide();
      return make_flit(8'(next_new), 1'b0, 1'b0, bits[37:0], rng.wide());
    endfunction

    function logic want_new();
      if (tokens <= 0 || unacknowledged() >= WINDOW) begin
        return 1'b0;
      end
      if (new_limit >= 0 && next_new >= new_limit) begin
        return 1'b0;
      end
      if (lone_mode) begin
        if (lone_countdown > 0) begin
          return 1'b0;
        end
        return 1'b1;
      end
      return rng.chance(load_percent);
    endfunction

    // Next flit in the stream, with its sequence number in flit_seq (-1 for none)
    function logic [127:0] next_flit(output longint flit_seq);
      logic [127:0] flit;
      logic [63:0] bits;
      logic data;
      logic replay;
      logic stale_now;
      flit_seq = -1;
      data = 1'b0;
      replay = 1'b0;
      if (lone_mode && lone_countdown > 0) begin
        lone_countdown--;
      end

      // Step the flit lock probe
      if (probe_stage == PROBE_ARMED && flit_index[0] == probe_parity[0]) begin
        probe_stage = PROBE_FAIL;
      end
      if (probe_stage == PROBE_FAIL) begin
        flit = null_flit();
        flit[23] = ~flit[23];
        probe_burst--;
        if (probe_burst <= 0) begin
          probe_stage = PROBE_NEW;
        end
        flit_index++;
        return flit;
      end
      if (probe_stage == PROBE_BLANK) begin
        probe_blank--;
        if (probe_blank <= 0) begin
          probe_stage = PROBE_IDLE;
        end
        flit_index++;
        return '0;
      end
      if (probe_stage == PROBE_PAIR) begin
        probe_stage = PROBE_BLANK;
      end

      // Hold a stale copy back while the window is full. The receiver may then have taken
      // all 255 flits and expect the next new FRP, which equals the stale flit's FRP.
      stale_now = stale_flits > 0 && acked >= 0 && send_ptr == next_new && unacknowledged() < WINDOW;

      if (preamble_left > 0) begin
        preamble_left--;
        flit = null_flit();
      end else if (stale_now) begin
        stale_flits--;
        flit = window[acked[7:0]];
        data = 1'b1;
      end else if (send_ptr < next_new) begin
        flit = window[send_ptr[7:0]];
        if (mark_pending) begin
          flit = with_mark(flit);
        end
        mark_pending = 1'b0;
        flit_seq = send_ptr;
        send_ptr++;
        replay_sent++;
        data = 1'b1;
        replay = 1'b1;
      end else if ((probe_stage == PROBE_NEW && tokens > 0) || want_new()) begin
        if (probe_stage == PROBE_NEW) begin
          probe_stage = PROBE_PAIR;
          probe_flit = next_new;
        end
        bits = rng.wide();
        flit = make_flit(8'(next_new), 1'b1, 1'b0, bits[37:0],
                         {8'(link), 8'(epoch), bits[53:38], 32'(next_new)});
        window[next_new[7:0]] = flit;
        board.push(flit);
        if (mark_pending) begin
          flit = with_mark(flit);
        end
        mark_pending = 1'b0;
        flit_seq = next_new;
        next_new++;
        send_ptr++;
        tokens--;
        new_sent++;
        data = 1'b1;
        if (lone_mode) begin
          lone_countdown = lone_gap + int'(next_new[0]);
        end
      end else begin
        flit = null_flit();
      end

      // Inject header errors
      if (corrupt_burst > 0 && (burst_started || corrupt_parity < 0 || flit_index[0] == corrupt_parity[0])) begin
        corrupt_burst--;
        burst_started = corrupt_burst > 0;
        injected++;
        flit[23] = ~flit[23];
      end else if (flit_index == corrupt_at_flit) begin
        injected++;
        flit[24] = ~flit[24];
      end else if (!data && corrupt_null > 0 && (corrupt_parity < 0 || flit_index[0] == corrupt_parity[0])) begin
        corrupt_null--;
        injected++;
        flit[20] = ~flit[20];
      end else if (data && !replay && flit_seq >= 0 && corrupt_data > 0) begin
        corrupt_data--;
        injected++;
        flit[21] = ~flit[21];
      end else if (data && flit[9] && corrupt_mark > 0) begin
        corrupt_mark--;
        injected++;
        flit[22] = ~flit[22];
      end
      flit_index++;
      return flit;
    endfunction

    function void push_symbols(logic [15:0] symbol[16]);
      logic [15:0] column;
      for (int b = 0; b < 16; b++) begin
        for (int n = 0; n < 16; n++) begin
          column[n] = symbol[n][b];
        end
        columns.push_back(column);
        column_flits.push_back(-1);
      end
    endfunction

    function void push_same(logic [15:0] value);
      logic [15:0] symbol[16];
      for (int n = 0; n < 16; n++) begin
        symbol[n] = value;
      end
      push_symbols(symbol);
    endfunction

    function void produce();
      logic [15:0] symbol[16];
      logic [127:0] flit;
      longint flit_seq;
      logic pending;
      case (phase)
        PHASE_IDLE: push_same(16'h0000);
        PHASE_ZERO: begin
          push_same(16'h0000);
          phase_words++;
          if (phase_words >= zero_words) begin
            phase = PHASE_TS1;
            phase_words = 0;
          end
        end
        PHASE_TS1: begin
          pending = 1'b0;
          for (int n = 0; n < 16; n++) begin
            symbol[n] = TS1_BASE | 16'(ts1_sequence);
            if (phase_words == ts1_corrupt_early_word && ts1_corrupt_early[n]) begin
              symbol[n][10] = ~symbol[n][10];
            end
            if (ts1_corrupt[n] > 0 && lock[n] && ts1_sequence >= 2 && ts1_sequence <= 10 && !ts1_sequence[0]) begin
              symbol[n][11] = ~symbol[n][11];
              ts1_corrupt[n]--;
              ts1_corrupted[n]++;
            end
            if (ts1_corrupt[n] > 0) begin
              pending = 1'b1;
            end
          end
          push_symbols(symbol);
          ts1_sequence++;
          phase_words++;
          if (lock == 16'hFFFF) begin
            lock_words++;
          end
          if (phase_words >= ts1_min_words && lock == 16'hFFFF && lock_words >= ts1_lock_words && !pending) begin
            phase = PHASE_EOT;
            phase_words = 0;
          end
        end
        PHASE_EOT: begin
          push_same(EOT_SYMBOL);
          phase_words++;
          if (phase_words == 5) begin
            column_flits[column_flits.size() - 1] = FIFTH_EOT_END;
          end
          if (phase_words >= 8) begin
            for (int b = 0; b < pad_bits; b++) begin
              columns.push_back(16'h0000);
              column_flits.push_back(-1);
            end
            phase = PHASE_FLITS;
            training_done_cycle = cycle_now;
            model_until = cycle_now + 24;
          end
        end
        default: begin
          if (blank_flits) begin
            flit = '0;
            flit_seq = -1;
            flit_index++;
          end else begin
            flit = next_flit(flit_seq);
          end
          for (int t = 0; t < 8; t++) begin
            columns.push_back(flit[16 * t +: 16]);
            column_flits.push_back(t == 7 && flit_seq >= 0 ? int'(flit_seq[7:0]) : -1);
          end
        end
      endcase
    endfunction

    function int lane_delay(int n);
      return 16 * skew_words[n] + shift_bits[n];
    endfunction

    // Lock after 4 cycles in a row in which the same offset, the lowest, matches TS1
    function void model_lane(int n, logic [15:0] word, longint cycle);
      logic [31:0] window;
      int lowest;
      window = {word, model_older[n]};
      lowest = -1;
      for (int o = 15; o >= 0; o--) begin
        if (window[o + 5 +: 11] == TS1_BASE[15:5]) begin
          lowest = o;
        end
      end
      if (lowest < 0) begin
        model_count[n] = 0;
      end else if (model_count[n] > 0 && lowest == model_candidate[n]) begin
        model_count[n]++;
      end else begin
        model_candidate[n] = lowest;
        model_count[n] = 1;
      end
      if (model_count[n] == 4) begin
        model_locked[n] = 1'b1;
        lock_cycle[n] = cycle;
      end
    endfunction

    // Line word of every lane for this cycle
    function logic [255:0] step(longint cycle, logic [15:0] lane_lock);
      logic [15:0] data_word[16];
      logic [15:0] plain_word;
      logic [15:0] column;
      logic [255:0] line;
      logic [15:0] line_word;
      logic scramble_bit;
      int flit_index;
      longint last_word;
      int delay;
      cycle_now = cycle;
      lock = lane_lock;
      if (act_cycle >= 0 && cycle >= act_cycle) begin
        act();
      end
      while (columns.size() < 16) begin
        produce();
      end
      for (int j = 0; j < 16; j++) begin
        column = columns.pop_front();
        flit_index = column_flits.pop_front();
        for (int n = 0; n < 16; n++) begin
          data_word[n][j] = column[n];
        end
        if (flit_index >= 0) begin
          last_word = 0;
          for (int n = 0; n < 16; n++) begin
            delay = (j + lane_delay(n)) / 16;
            if (delay > last_word) begin
              last_word = delay;
            end
          end
          arrival[flit_index] = cycle + last_word;
        end

        // A symbol that fills a whole line word is selected one cycle later, from the older word
        if (flit_index == FIFTH_EOT_END) begin
          last_word = 0;
          for (int n = 0; n < 16; n++) begin
            delay = (j + 1 + lane_delay(n)) / 16;
            if (delay > last_word) begin
              last_word = delay;
            end
          end
          eot_ready = cycle + last_word;
        end
      end

      // Scramble, delay and drive every lane
      for (int n = 0; n < 16; n++) begin
        plain_history[n] = {data_word[n], plain_history[n][511:16]};
        for (int b = 0; b < 16; b++) begin
          scramble_bit = scrambler[n][13] ^ scrambler[n][14];
          data_word[n][b] = data_word[n][b] ^ scramble_bit;
          scrambler[n] = {scrambler[n][13:0], scramble_bit};
        end
        history[n] = {data_word[n], history[n][511:16]};
        line_word = history[n][496 - lane_delay(n) +: 16];
        plain_word = plain_history[n][496 - lane_delay(n) +: 16];
        if (quiet_lanes[n] || restart_words < quiet_words[n]) begin
          line_word = 16'h0000;
          plain_word = 16'h0000;
        end else if (check_fault_lanes[n] && phase == PHASE_ZERO && check_fault_seed[n] < 0
                     && line_word[15:1] != 15'h0000) begin
          check_fault_seed[n] = restart_words;
        end else if (check_fault_lanes[n] && phase == PHASE_ZERO && restart_words == check_fault_seed[n] + 2) begin
          line_word[7] = ~line_word[7];
          plain_word[7] = ~plain_word[7];
          check_faults[n]++;
        end
        if (cycle >= model_from && model_from >= 0 && (model_until < 0 || cycle <= model_until)
            && !model_locked[n]) begin
          model_lane(n, plain_word, cycle);
        end
        model_older[n] = plain_word;
        line[16 * n +: 16] = line_word;
      end
      restart_words++;
      return line;
    endfunction

    function logic drained();
      return board.pending() == 0 && tokens == TOKENS && acked == next_new - 1;
    endfunction
  endclass

endpackage
