module im2c_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import im2c_tb_map_pkg::*;
  import im2c_tb_model_pkg::*;
  import im2c_tb_scoreboard_pkg::*;

  localparam int COLUMNS           = 2;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int TX_RESET_CYCLES   = 8;
  localparam int RX_RESET_CYCLES   = 8;
  localparam int TX_PERIOD_PS      = 8138;
  localparam int RX_PERIOD_PS      = 16276;
  localparam int LATENCY_LIMIT     = 10;
  localparam int GRID              = 4096;
  localparam int POLL_PS           = 400000;
  localparam int STATUS_WORDS      = 19;

  // CLOCKS
  int   core_period_ps;
  int   tx_period_ps;
  int   rx_period_ps;
  int   core_phase_ps;
  int   tx_phase_ps;
  int   rx_phase_ps;
  logic clk_core;
  logic clk_tx;
  logic clk_rx;

  im2c_tb_clock u_core_clock (.period_ps(core_period_ps), .phase_ps(core_phase_ps), .clk(clk_core));
  im2c_tb_clock u_tx_clock   (.period_ps(tx_period_ps),   .phase_ps(tx_phase_ps),   .clk(clk_tx));
  im2c_tb_clock u_rx_clock   (.period_ps(rx_period_ps),   .phase_ps(rx_phase_ps),   .clk(clk_rx));

  // PORTS
  logic        rst_core_n;
  logic        rst_tx_n;
  logic        rst_rx_n;
  logic        tx_tvalid;
  logic [63:0] tx_tdata;
  logic        rx_in_tvalid;
  logic [31:0] rx_in_tdata;
  logic        rx_out_tvalid;
  logic [31:0] rx_out_tdata;
  logic        msg_in_tvalid;
  logic        msg_in_tready;
  logic [31:0] msg_in_tdata;
  logic        msg_in_tlast;
  logic        msg_out_tvalid;
  logic        msg_out_tready;
  logic [31:0] msg_out_tdata;
  logic        msg_out_tlast;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  im2c dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_tx        (clk_tx),
    .rst_tx_n      (rst_tx_n),
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_n),
    .tx_tvalid     (tx_tvalid),
    .tx_tdata      (tx_tdata),
    .rx_in_tvalid  (rx_in_tvalid),
    .rx_in_tdata   (rx_in_tdata),
    .rx_out_tvalid (rx_out_tvalid),
    .rx_out_tdata  (rx_out_tdata),
    .msg_in_tvalid (msg_in_tvalid),
    .msg_in_tready (msg_in_tready),
    .msg_in_tdata  (msg_in_tdata),
    .msg_in_tlast  (msg_in_tlast),
    .msg_out_tvalid(msg_out_tvalid),
    .msg_out_tready(msg_out_tready),
    .msg_out_tdata (msg_out_tdata),
    .msg_out_tlast (msg_out_tlast),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  im2c_tb_stream_source #(.WIDTH(64)) u_tx (
    .clk   (clk_tx),
    .rst_n (rst_tx_n),
    .tvalid(tx_tvalid),
    .tdata (tx_tdata)
  );

  im2c_tb_stream_source #(.WIDTH(32)) u_rx (
    .clk   (clk_rx),
    .rst_n (rst_rx_n),
    .tvalid(rx_in_tvalid),
    .tdata (rx_in_tdata)
  );

  im2c_tb_stream_sink #(.WIDTH(32)) u_out (
    .clk   (clk_rx),
    .rst_n (rst_rx_n),
    .tvalid(rx_out_tvalid),
    .tdata (rx_out_tdata)
  );

  im2c_tb_msg_port u_msg (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .msg_in_tvalid (msg_in_tvalid),
    .msg_in_tready (msg_in_tready),
    .msg_in_tdata  (msg_in_tdata),
    .msg_in_tlast  (msg_in_tlast),
    .msg_out_tvalid(msg_out_tvalid),
    .msg_out_tready(msg_out_tready),
    .msg_out_tdata (msg_out_tdata),
    .msg_out_tlast (msg_out_tlast)
  );

  // RUN STATE
  string  run;
  int     errors;
  longint watchdog_ps;
  bit     finished;
  bit     started;

  function automatic void miss(string text);
    if (errors < 40)
      $display("MISS t=%0t ns %s: %s", $time / 1000, run, text);
    errors++;
  endfunction

  function automatic void expect_value(string what, longint expected, longint actual);
    if (expected != actual)
      miss($sformatf("%s: expected %0d (0x%0h), got %0d (0x%0h)", what, expected, expected, actual, actual));
  endfunction

  function automatic void note(string text);
    $display("NOTE t=%0t ns %s: %s", $time / 1000, run, text);
  endfunction

  // VECTORS
  logic [63:0] vector_tx [0:32767];
  logic [31:0] vector_rx [0:16383];
  logic [31:0] vector_rx_out [0:16383];
  logic [31:0] vector_estimate [0:16383];
  logic [31:0] vector_commits [0:15];
  logic [31:0] vector_live [0:575];
  logic [32:0] vector_msg [0:255];
  logic [31:0] vector_params [0:15];
  int          vector_tx_count;
  int          vector_rx_count;

  // STIMULUS
  localparam int RX_RANDOM  = 0;
  localparam int RX_LEAKAGE = 1;
  localparam int RX_VECTOR  = 2;
  localparam int TX_RANDOM  = 0;
  localparam int TX_VECTOR  = 1;

  bit                  tx_feed;
  bit                  rx_feed;
  int                  tx_mode;
  int                  rx_mode;
  int                  tx_amplitude [2];
  longint              rx_serial;
  logic [63:0]         tx_made [$];       // every TX beat generated, in order
  longint              tx_next;
  longint              rx_next;
  im2c_tb_stream_model truth;             // leakage scene for RX_LEAKAGE
  int                  truth_lag;
  int                  noise_amplitude;

  function automatic logic [15:0] random_part(int amplitude);
    int value;
    if (amplitude == 0)
      return 16'h0;
    value = $urandom_range(2 * amplitude) - amplitude;
    return value[15:0];
  endfunction

  function automatic void make_tx_upto(longint index);
    while (tx_made.size() <= index) begin
      logic [63:0] beat;
      beat = {random_part(tx_amplitude[1]), random_part(tx_amplitude[1]),
              random_part(tx_amplitude[0]), random_part(tx_amplitude[0])};
      if (tx_mode == TX_VECTOR)
        beat = (tx_made.size() < vector_tx_count) ? vector_tx[tx_made.size()] : 64'h0;
      tx_made.push_back(beat);
    end
  endfunction

  // RX samples carry a serial in Q, so that each sample can be found again by value.
  function automatic logic [31:0] make_rx();
    logic [31:0] value;
    logic [15:0] serial;
    if (rx_mode == RX_VECTOR) begin
      value = (rx_next < vector_rx_count) ? vector_rx[rx_next] : 32'h0;
    end else if (rx_mode == RX_LEAKAGE) begin
      logic [31:0] estimate;
      while (truth.pair.size() <= 2 * rx_next + 1) begin
        longint index;
        index = truth.pair.size() - truth_lag;
        if (index < 0) begin
          truth.pair.push_back(64'h0);
        end else begin
          make_tx_upto(index);
          truth.pair.push_back(tx_made[index]);
        end
      end
      void'(truth.estimate(int'(rx_next), estimate));
      value = pack(saturate(part_i(estimate) + $signed(random_part(noise_amplitude)), 16),
                   saturate(part_q(estimate) + $signed(random_part(noise_amplitude)), 16));
    end else begin
      serial = 16'(rx_serial * 40503);
      value = {serial, random_part(24000)};
      rx_serial++;
    end
    rx_next++;
    return value;
  endfunction

  always @(posedge clk_tx)
    if (tx_feed)
      while (u_tx.pending.size() < 3 && (tx_mode != TX_VECTOR || tx_next < vector_tx_count)) begin
        make_tx_upto(tx_next);
        u_tx.pending.push_back(tx_made[tx_next]);
        tx_next++;
      end

  always @(posedge clk_rx)
    if (rx_feed)
      while (u_rx.pending.size() < 3 && (rx_mode != RX_VECTOR || rx_next < vector_rx_count))
        u_rx.pending.push_back(make_rx());

  // BENCH VIEW OF THE BLOCK
  im2c_tb_scoreboard board;
  im2c_tb_coef_set   live;
  im2c_tb_coef_set   shadow;
  im2c_tb_coef_set   pending_before;     // live set before a commit that came ahead of pairing
  int                pending_from;
  logic [31:0]       control;
  int                delay;
  int                known_restarts;
  int                expected_restarts;
  bit                allow_restarts;
  int                known_commits;
  bit                engine_commits;     // commits come from adaptation, so read them back
  bit                regime_open;
  int                start_epoch;        // start events counted by the polls, never cleared
  int                regime_epoch [$];   // start_epoch of each regime on the board
  int                polled_epochs [$];  // start_epoch at the end of each poll that moved it
  int                commit_bound;       // latest grid of a commit seen but not yet placed
  bit                polled_pairing;     // STATUS.pairing of the last poll
  int                poll_out_mark;      // outputs seen when the previous poll started
  int                poll_out_older;     // and when the one before it started
  int                out_offset;         // RX out n is RX in n + out_offset in the logs
  int                rx_base;            // log position of RX port index 0
  int                tx_base;            // log position of TX port index 0
  bit                tx_base_unknown;    // TX beats were lost in a core flush
  int                tx_search_low;
  int                tx_base_before;     // bases before the last core reset
  int                rx_base_before;
  int                tx_search_high;
  im2c_tb_coef_set   snapshots [$];      // live set read after each adaptation commit
  logic [31:0]       st [$];             // last status read, from 0x0010
  int                commit_index_log [$];

  function automatic bit kernel_streams(logic [31:0] value);
    return (value[CTRL_TX0] || value[CTRL_TX1]) && (value[CTRL_CANCEL] || value[CTRL_ADAPT]);
  endfunction

  function automatic bit wants_regime(logic [31:0] value);
    return value[CTRL_CANCEL] && (value[CTRL_TX0] || value[CTRL_TX1]);
  endfunction

  function automatic int status_word(logic [15:0] address);
    return st[address - A_STATUS];
  endfunction

  task automatic forget_block();
    live = new();
    shadow = new();
    pending_before = null;
    pending_from = 0;
    control = 0;
    delay = 0;
    known_restarts = 0;
    expected_restarts = 0;
    known_commits = 0;
    regime_open = 0;
    polled_pairing = 0;
    commit_bound = -1;
  endtask

  // RESETS
  // A raw pin changes well inside a cycle of its own clock, never near an edge.
  task automatic mid_cycle(input int domain);
    case (domain)
      0: begin @(posedge clk_core); #(core_period_ps / 4 + $urandom_range(core_period_ps / 2)); end
      1: begin @(posedge clk_tx); #(tx_period_ps / 4 + $urandom_range(tx_period_ps / 2)); end
      default: begin @(posedge clk_rx); #(rx_period_ps / 4 + $urandom_range(rx_period_ps / 2)); end
    endcase
  endtask

  task automatic drive_reset(input int domain, input logic value);
    case (domain)
      0: rst_core_n = value;
      1: rst_tx_n = value;
      default: rst_rx_n = value;
    endcase
  endtask

  int reset_cycles [3] = '{CORE_RESET_CYCLES, TX_RESET_CYCLES, RX_RESET_CYCLES};

  function automatic int reset_length_ps(int domain);
    case (domain)
      0: return reset_cycles[0] * core_period_ps;
      1: return reset_cycles[1] * tx_period_ps;
      default: return reset_cycles[2] * rx_period_ps;
    endcase
  endfunction

  // Holds the pin low for exactly reset_cycles rising edges of its clock.
  task automatic pulse_reset(input int domain, input bit aligned);
    if (!aligned)
      mid_cycle(domain);
    drive_reset(domain, 1'b0);
    #(reset_length_ps(domain));
    drive_reset(domain, 1'b1);
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_rx_n = 1'b0;
    fork
      begin repeat (CORE_RESET_CYCLES + 1) @(posedge clk_core); mid_cycle(0); rst_core_n = 1'b1; end
      begin repeat (TX_RESET_CYCLES + 1) @(posedge clk_tx); mid_cycle(1); rst_tx_n = 1'b1; end
      begin repeat (RX_RESET_CYCLES + 1) @(posedge clk_rx); mid_cycle(2); rst_rx_n = 1'b1; end
    join
    wait_core_ready();
    forget_block();

    // Resets released together may lose the first beats while the flushes end, so the streams
    // start well after the last release.
    repeat (20) @(posedge clk_rx);
  endtask

  task automatic wait_core_ready();
    while (u_msg.sync_reset !== 1'b0)
      @(posedge clk_core);
    repeat (4) @(posedge clk_core);
  endtask

  // STREAMS
  task automatic start_streams();
    tx_feed = 1;
    rx_feed = 1;
  endtask

  task automatic wait_rx(input int samples);
    repeat (samples) @(posedge clk_rx);
  endtask

  // MESSAGE HELPERS
  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    u_msg.write(address, data);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    u_msg.read(address, data);
  endtask

  task automatic write_set(input im2c_tb_coef_set coefficients, input logic [3:0] expected);
    logic [31:0] words [$];
    logic [3:0] status;
    for (int part = 0; part < 4; part++) begin
      words.delete();
      for (int index = 0; index < 36; index++)
        if ((index < 12 && part == 0) || (index >= 12 && index < 24 && part == 1)
            || (index >= 24 && index < 30 && part == 2) || (index >= 30 && part == 3))
          words.push_back(coefficients.word(index));
      u_msg.write_words(snapshot_address(part == 0 ? 0 : part == 1 ? 12 : part == 2 ? 24 : 30), words,
                        expected, status);
    end
    if (expected == ST_OK)
      shadow = coefficients.copy();
  endtask

  task automatic read_set(output im2c_tb_coef_set coefficients);
    logic [31:0] words [$];
    coefficients = new();
    u_msg.read_words(A_TAP0, 12, ST_OK, words);
    foreach (words[i])
      coefficients.set_word(i, words[i]);
    u_msg.read_words(A_TAP1, 12, ST_OK, words);
    foreach (words[i])
      coefficients.set_word(12 + i, words[i]);
    u_msg.read_words(A_WEIGHT_I, 6, ST_OK, words);
    foreach (words[i])
      coefficients.set_word(24 + i, words[i]);
    u_msg.read_words(A_WEIGHT_Q, 6, ST_OK, words);
    foreach (words[i])
      coefficients.set_word(30 + i, words[i]);
  endtask

  task automatic take_snapshot(output im2c_tb_coef_set coefficients);
    logic [31:0] words [$];
    coefficients = new();
    u_msg.snapshot(words);
    foreach (words[i])
      coefficients.set_word(i, words[i]);
  endtask

  function automatic void compare_sets(string what, im2c_tb_coef_set expected, im2c_tb_coef_set actual);
    int shown = 0;
    for (int index = 0; index < 36; index++)
      if (expected.word(index) !== actual.word(index)) begin
        if (shown < 4)
          miss($sformatf("%s word %0d (0x%04h): expected 0x%08h, got 0x%08h", what, index,
                         snapshot_address(index), expected.word(index), actual.word(index)));
        shown++;
      end
  endfunction

  function automatic im2c_tb_coef_set random_set(int tap_range, int weight_range);
    im2c_tb_coef_set coefficients;
    coefficients = new();
    for (int half = 0; half < 2; half++)
      for (int k = 0; k < 12; k++)
        coefficients.tap[half][k] = {random_part(tap_range), random_part(tap_range)};
    for (int k = 0; k < 6; k++) begin
      coefficients.weight_i[k] = $urandom_range(2 * weight_range) - weight_range;
      coefficients.weight_q[k] = $urandom_range(2 * weight_range) - weight_range;
    end
    return coefficients;
  endfunction

  // REGIMES
  task automatic open_regime();
    im2c_tb_stream_model model;
    im2c_tb_regime item;
    int first_pair;
    int first_rx;
    im2c_tb_coef_set first_set;
    bit on0;
    bit on1;
    first_set = (pending_before != null) ? pending_before : live;
    on0 = control[CTRL_TX0];
    on1 = control[CTRL_TX1];
    model = new(first_set, on0, on1, -100, -100);
    if (pending_before != null)
      model.add_set(pending_from, live);
    pending_before = null;
    first_pair = status_word(A_START_PAIR) + tx_base;
    first_rx = status_word(A_START_RX) + rx_base;
    item = new(model, first_pair, first_rx, delay);
    board.add(item);
    regime_epoch.push_back(start_epoch);
    regime_open = 1;
    note($sformatf("pairing %0d: START_PAIR %0d, START_RX %0d, DELAY %0d, CONTROL 0x%0h", board.regime.size() - 1,
                   status_word(A_START_PAIR), status_word(A_START_RX), delay, control));
  endtask

  // Closes the open regime at a start event or a return to bypass that the bench caused.
  task automatic close_regime(input int out_mark, input int in_mark);
    if (regime_open)
      board.close(out_mark + out_offset, in_mark);
    regime_open = 0;
  endtask

  task automatic poll();
    int out_mark;
    int in_mark;
    int restarts;
    int commits;
    bit settled;
    out_mark = u_out.seen.size();
    u_msg.read_words(A_STATUS, STATUS_WORDS, ST_OK, st);
    in_mark = u_rx.taken.size();
    restarts = status_word(A_RESTARTS);
    settled = (restarts == known_restarts);
    // STATUS.pairing falls with RESTARTS, at one edge, and a pairing keeps its start words. Both
    // are judged between polls whose STATUS words are known to follow the last start event.
    if (settled && polled_pairing && !st[0][STATUS_PAIRING])
      miss($sformatf("STATUS.pairing fell with RESTARTS still %0d", restarts));
    if (settled && regime_open && (status_word(A_START_PAIR) + tx_base != board.regime[$].start_pair
                                   || status_word(A_START_RX) + rx_base != board.regime[$].start_rx))
      miss($sformatf("START_PAIR %0d, START_RX %0d with RESTARTS still %0d, recorded %0d, %0d", status_word(A_START_PAIR),
                     status_word(A_START_RX), restarts, board.regime[$].start_pair - tx_base,
                     board.regime[$].start_rx - rx_base));
    if (restarts != known_restarts) begin
      int delta;
      delta = restarts - known_restarts;
      if (delta > expected_restarts) begin
        if (!allow_restarts)
          miss($sformatf("%0d start event(s) that the bench did not cause (RESTARTS %0d)",
                         delta - expected_restarts, restarts));
        // The counter can move a little after the output has returned to bypass, so the window
        // reaches back two polls.
        if (regime_open)
          board.close(poll_out_older + out_offset, in_mark);
        regime_open = 0;
      end
      expected_restarts = (delta > expected_restarts) ? 0 : expected_restarts - delta;
      known_restarts = restarts;
      start_epoch += delta;
      pending_before = null;
    end
    commits = status_word(A_COMMIT_COUNT);
    if (commits != known_commits && commit_bound < 0)
      commit_bound = start_epoch;
    if (commits != known_commits) begin
      im2c_tb_coef_set previous;
      logic [31:0] again [$];
      int index;
      int epoch;

      // COMMIT_INDEX is read a beat before COMMIT_COUNT, so it is read again after a commit, up to
      // RESTARTS. While RESTARTS stays, PAIR_INDEX of the poll counts the pairs since the last
      // start event, and a commit with a larger index came before it, in the last grid that a
      // poll saw (one with a grid point of its own lives longer than a poll). A commit never lies
      // in a grid after the one current when COMMIT_COUNT first showed it.
      u_msg.read_words(A_COMMIT_INDEX, A_RESTARTS - A_COMMIT_INDEX + 1, ST_OK, again);
      if (again[A_RESTARTS - A_COMMIT_INDEX] == restarts) begin
        index = again[0];
        st[A_COMMIT_INDEX - A_STATUS] = index;
        if (again[1] != commits)
          miss($sformatf("COMMIT_COUNT moved from %0d to %0d within one poll", commits, again[1]));
        previous = live;
        if (commits != known_commits + 1)
          miss($sformatf("COMMIT_COUNT moved from %0d to %0d between two polls", known_commits, commits));
        if (engine_commits) begin
          take_snapshot(live);
          snapshots.push_back(live.copy());
          if (status_word(A_COMMIT_COUNT) != commits)
            miss("a second commit came before the snapshot of the first");
        end
        commit_index_log.push_back(index);
        epoch = start_epoch;
        if (index > status_word(A_PAIR_INDEX)) begin
          epoch = start_epoch - 1;
          foreach (polled_epochs[k])
            if (polled_epochs[k] < start_epoch)
              epoch = polled_epochs[k];
        end
        if (epoch > commit_bound)
          epoch = commit_bound;
        commit_bound = -1;
        if (regime_epoch.size() != board.regime.size())
          miss($sformatf("%0d grids kept for %0d pairings", regime_epoch.size(), board.regime.size()));
        foreach (board.regime[r])
          if (regime_epoch[r] == epoch)
            board.regime[r].model.add_set(index, live);
          else if (regime_epoch[r] > epoch)
            board.regime[r].model.add_set(0, live);
        if (epoch == start_epoch && (regime_epoch.size() == 0 || regime_epoch[$] != start_epoch)) begin
          pending_before = previous;
          pending_from = index;
        end
        known_commits = commits;
      end
    end
    // STATUS may come from before the start event that RESTARTS counts, so a pairing is taken from
    // STATUS to START_RX only when RESTARTS has not moved since the last poll or reads the same again.
    if (!regime_open && expected_restarts == 0 && wants_regime(control) && !settled) begin
      logic [31:0] again [$];
      u_msg.read_words(A_STATUS, A_RESTARTS - A_STATUS + 1, ST_OK, again);
      if (again[A_RESTARTS - A_STATUS] == restarts) begin
        foreach (again[k])
          st[k] = again[k];
        settled = 1;
      end
    end
    if (!regime_open && expected_restarts == 0 && wants_regime(control) && settled && st[0][STATUS_PAIRING])
      open_regime();
    if (polled_epochs.size() == 0 || polled_epochs[$] != start_epoch)
      polled_epochs.push_back(start_epoch);
    polled_pairing = settled && st[0][STATUS_PAIRING];
    poll_out_older = poll_out_mark;
    poll_out_mark = out_mark;
  endtask

  // POLL PROCESS
  // Every poll runs in this one process, so its code exists once however many places ask for one.
  longint poll_asked;
  longint poll_served;

  initial begin
    longint target;
    poll_asked = 0;
    poll_served = 0;
    forever begin
      wait (poll_asked > poll_served);
      target = poll_asked;
      poll();
      poll_served = target;
    end
  end

  task automatic poll_now();
    longint ticket;
    poll_asked++;
    ticket = poll_asked;
    wait (poll_served >= ticket);
  endtask

  task automatic run_for(input longint duration_ps);
    longint stop;
    stop = $time + duration_ps;
    while ($time < stop) begin
      poll_now();
      #(POLL_PS);
    end
  endtask

  task automatic wait_pairing(input longint limit_ps);
    longint stop;
    stop = $time + limit_ps;
    poll_now();
    while ($time < stop && !(regime_open || !wants_regime(control))) begin
      #(POLL_PS / 4);
      poll_now();
    end
    if (wants_regime(control) && !regime_open)
      miss($sformatf("pairing did not begin (STATUS 0x%02h, RESTARTS %0d, %0d start events awaited)",
                     st[0], status_word(A_RESTARTS), expected_restarts));
  endtask

  task automatic check_outputs();
    foreach (board.regime[r])
      board.regime[r].fill(u_tx.taken);
    board.check(u_rx.taken, u_out.seen, out_offset, u_out.seen.size());
  endtask

  // CONTROL
  // A transmitter change inside a regime is made while both streams pause, so that it falls on a
  // known pair: the first one after the pause.
  task automatic set_control(input logic [31:0] value);
    logic [31:0] previous;
    int out_mark;
    int in_mark;
    int resume;
    previous = control;
    if (regime_open && wants_regime(value) && value[1:0] != previous[1:0]) begin
      longint resume_at;
      longint rx_hold_at;
      bit rx_held;
      resume_at = $time + 12 * rx_period_ps;
      rx_hold_at = $time;
      rx_held = 0;
      u_tx.hold = 1;
      // RX pauses after the sample before the last estimate that the held pairs complete, and
      // for as long as TX, so that the estimate queue keeps its occupancy. Both streams held at
      // one instant leave the estimates in flight in the queue, which the drift check can take for
      // a start event. The delay line moves with the TX reads, so DELAY does not count here.
      fork
        begin
          int last_pair;
          @(posedge clk_tx);
          #1;
          last_pair = u_tx.taken.size() - 1 - board.regime[$].start_pair;
          while (u_rx.taken.size() < board.regime[$].start_rx + (last_pair - 1) / 2 && $time < resume_at)
            @(posedge clk_rx);
          #1;
          u_rx.hold = 1;
          rx_hold_at = $time - rx_hold_at;
          rx_held = 1;
        end
      join_none
      #(4 * rx_period_ps);
      write_reg(A_CONTROL, value);
      if ($time > resume_at)
        miss("the CONTROL write took longer than the pause around it");
      #(resume_at - $time);
      if (!rx_held)
        miss("RX did not reach the sample before the last estimate within the pause");
      wait (rx_held);
      resume = u_tx.taken.size();
      u_tx.hold = 0;
      #(rx_hold_at);
      u_rx.hold = 0;
      control = value;
      board.regime[$].model.add_mask(resume - board.regime[$].start_pair, value[CTRL_TX0], value[CTRL_TX1]);
      return;
    end
    out_mark = u_out.seen.size();
    if ((value[CTRL_CANCEL] && !previous[CTRL_CANCEL]) || (kernel_streams(value) && !kernel_streams(previous)))
      expected_restarts++;
    write_reg(A_CONTROL, value);
    in_mark = u_rx.taken.size();
    control = value;
    if (regime_open && (!wants_regime(value) || expected_restarts > 0))
      close_regime(out_mark, in_mark);
  endtask

  task automatic command_restart();
    int out_mark;
    out_mark = u_out.seen.size();
    expected_restarts++;
    write_reg(A_COMMAND, CMD_RESTART);
    close_regime(out_mark, u_rx.taken.size());
  endtask

  task automatic host_commit();
    logic [31:0] index;
    write_reg(A_COMMAND, CMD_COMMIT);
    read_reg(A_COMMIT_INDEX, index);
    live = shadow.copy();
    known_commits++;
    commit_index_log.push_back(index);
    if (regime_open)
      board.regime[$].model.add_set(index, live);
  endtask

  task automatic set_delay(input int value);
    write_reg(A_DELAY, value);
    delay = value;
  endtask

  task automatic clear_counters();
    write_reg(A_COMMAND, CMD_CLEAR);
    known_restarts = 0;
    known_commits = 0;
  endtask

  // Latency of every output against its input, in clk_rx cycles.
  task automatic latency_range(input int first_out, input int last_out, output int low, output int high);
    low = 1000;
    high = 0;
    for (int n = first_out; n < last_out && n < u_out.seen.size(); n++) begin
      int k;
      int cycles;
      k = n + out_offset;
      if (k < 0 || k >= u_rx.taken.size())
        continue;
      cycles = int'(u_out.seen_cycle[n] - u_rx.taken_cycle[k]);
      if (cycles < low)
        low = cycles;
      if (cycles > high)
        high = cycles;
    end
  endtask

  // Tries every pair of TX and RX bases (log positions of port index 0) on the first 40 outputs of
  // the open regime.
  task automatic match_alignment(input int tx_choice [$], input int rx_choice [$], output int hits,
                                 output int chosen_tx, output int chosen_rx);
    im2c_tb_regime item;
    int start_pair_port;
    int start_rx_port;
    item = board.regime[$];
    start_pair_port = item.start_pair - tx_base;
    start_rx_port = item.start_rx - rx_base;
    foreach (rx_choice[r])
      while (u_out.seen.size() < start_rx_port + rx_choice[r] - out_offset + 40)
        @(posedge clk_rx);
    hits = 0;
    chosen_tx = -1;
    chosen_rx = -1;
    foreach (rx_choice[r])
      foreach (tx_choice[t]) begin
        im2c_tb_stream_model model;
        im2c_tb_regime trial;
        bit good;
        int first_rx;
        int first_out;
        first_rx = start_rx_port + rx_choice[r];
        first_out = first_rx - out_offset;
        model = new(live, control[CTRL_TX0], control[CTRL_TX1], -100, -100);
        trial = new(model, start_pair_port + tx_choice[t], first_rx, item.delay);
        trial.fill(u_tx.taken);
        good = 1;
        for (int m = 0; m < 40 && good; m++) begin
          logic [31:0] estimate;
          if (!trial.model.estimate(m, estimate))
            good = 0;
          else if (cancel(u_rx.taken[first_rx + m], estimate) !== u_out.seen[first_out + m])
            good = 0;
        end
        if (good) begin
          hits++;
          chosen_tx = tx_choice[t];
          chosen_rx = rx_choice[r];
        end
      end
  endtask

  // Moves the open regime to the chosen bases and lets the model refill from them.
  task automatic adopt_alignment(input int chosen_tx, input int chosen_rx);
    im2c_tb_regime item;
    item = board.regime[$];
    item.start_pair = item.start_pair - tx_base + chosen_tx;
    item.start_rx = item.start_rx - rx_base + chosen_rx;
    item.model.pair.delete();
    item.model.power.delete();
    item.model.power_set.delete();
    item.model.regressor.delete();
    item.model.regressor_set.delete();
    tx_base = chosen_tx;
    rx_base = chosen_rx;
  endtask

  // After a core reset the TX beats lost in the flush are not seen at the ports, so TX port index 0
  // is found from the cancelled output, and exactly one candidate must match. The TX index starts
  // again at every flush of the TX FIFO and the RX index only at an RX reset; a block that breaks
  // either rule is reported once and then followed, so that the rest of the run still checks the
  // arithmetic.
  task automatic find_alignment(input int low, input int high, input string tx_alternative);
    int tx_choice [$];
    int rx_choice [$];
    int start_pair_port;
    int start_rx_port;
    int hits;
    int chosen_tx;
    int chosen_rx;
    start_pair_port = board.regime[$].start_pair - tx_base;
    start_rx_port = board.regime[$].start_rx - rx_base;
    tx_choice = '{tx_base_before};
    for (int base = low; base <= high; base++)
      tx_choice.push_back(base);
    rx_choice = '{rx_base};
    if (rx_base_before != rx_base)
      rx_choice.push_back(rx_base_before);
    match_alignment(tx_choice, rx_choice, hits, chosen_tx, chosen_rx);
    if (hits != 1) begin
      miss($sformatf("%0d TX and RX alignments match the output, expected 1", hits));
      return;
    end
    if (chosen_rx != rx_base_before)
      miss($sformatf("START_RX %0d restarts at the core flush (RX sample %0d), not at the RX reset (RX sample %0d)",
                     start_rx_port, start_rx_port + chosen_rx, start_rx_port + rx_base_before));
    if (chosen_tx < low || chosen_tx > high)
      miss($sformatf("START_PAIR %0d %s: it is TX beat %0d, expected TX beat %0d to %0d",
                     start_pair_port, tx_alternative, start_pair_port + chosen_tx, start_pair_port + low,
                     start_pair_port + high));
    adopt_alignment(chosen_tx, chosen_rx);
  endtask

  // A TX reset shorter than the flush may lose the first beats after its release edge, up to one
  // for each cycle that it falls short of the 4 that the flush needs. Every later beat must reach
  // the filter once and in order, so exactly one of those losses must match the output.
  task automatic find_short_reset_loss(input int cycles);
    int tx_choice [$];
    int hits;
    int chosen_tx;
    int chosen_rx;
    for (int lost = 0; lost <= 4 - cycles; lost++)
      tx_choice.push_back(lost);
    match_alignment(tx_choice, '{rx_base}, hits, chosen_tx, chosen_rx);
    if (hits != 1) begin
      miss($sformatf("after a TX reset of %0d cycles %0d of the losses 0 to %0d match the output, expected 1",
                     cycles, hits, 4 - cycles));
      return;
    end
    note($sformatf("a TX reset of %0d cycles lost the first %0d beats after its release", cycles, chosen_tx));
    adopt_alignment(chosen_tx, chosen_rx);
  endtask

  // RUNS
  // LATENCY RUN
  task automatic run_latency();
    im2c_tb_coef_set coefficients;
    int bypass_low;
    int bypass_high;
    int cancel_low;
    int cancel_high;
    int first;
    int figure;
    watchdog_ps = 64'd60_000_000;
    power_up();
    start_streams();
    wait_rx(200);
    check_outputs();
    latency_range(0, u_out.seen.size(), bypass_low, bypass_high);
    note($sformatf("bypass latency %0d to %0d clk_rx cycles over %0d samples", bypass_low, bypass_high,
                   u_out.seen.size()));

    coefficients = random_set(6000, 60000);
    write_set(coefficients, ST_OK);
    host_commit();
    set_control(32'h3);
    set_control(32'h7);
    wait_pairing(64'd10_000_000);
    first = u_out.seen.size();
    run_for(300 * rx_period_ps);
    check_outputs();
    latency_range(first, u_out.seen.size(), cancel_low, cancel_high);
    note($sformatf("cancel latency %0d to %0d clk_rx cycles over %0d samples", cancel_low, cancel_high,
                   u_out.seen.size() - first));
    if (board.cancelled < 250)
      miss($sformatf("only %0d cancelled samples seen", board.cancelled));
    figure = (bypass_high > cancel_high) ? bypass_high : cancel_high;
    $display("FIGURE rx_latency_cycles %0d", figure);
    if (figure > LATENCY_LIMIT)
      miss($sformatf("RX latency %0d clk_rx cycles, limit %0d", figure, LATENCY_LIMIT));
    if (cancel_high > bypass_high + 1 || bypass_high > cancel_high + 1)
      miss($sformatf("bypass latency up to %0d and cancel latency up to %0d differ", bypass_high, cancel_high));
  endtask

  // BURST RUN
  task automatic run_burst();
    logic [31:0] first [$];
    logic [31:0] last [$];
    logic [31:0] total [$];
    int taken_at_clear;
    real figure;
    watchdog_ps = 64'd60_000_000;
    power_up();
    start_streams();
    set_control(32'h3);
    wait_rx(100);

    // TX at 5.2 ns gives a pair every 4.7 core cycles, faster than the filter, for 400 pairs.
    u_tx.hold = 1;
    #(64'd2_000_000);
    clear_counters();
    taken_at_clear = u_tx.taken.size();
    tx_period_ps = 5200;
    u_tx.hold = 0;
    #(100 * 5200);
    u_msg.read_words(A_FILTER_PAIRS, 2, ST_OK, first);
    #(300 * 5200);
    u_msg.read_words(A_FILTER_PAIRS, 2, ST_OK, last);
    tx_period_ps = TX_PERIOD_PS;
    if (last[0] - first[0] < 200)
      miss($sformatf("only %0d pairs filtered during the burst", last[0] - first[0]));
    figure = real'(last[1] - first[1]) / real'(last[0] - first[0]);
    $display("FIGURE stream_cycles_per_pair %0.2f", figure);
    if (figure > 7.0)
      miss($sformatf("%0.2f core cycles per pair, limit 7", figure));

    // DRAIN
    u_tx.hold = 1;
    #(64'd6_000_000);
    u_msg.read_words(A_FILTER_PAIRS, 4, ST_OK, total);
    expect_value("FILTER_PAIRS after the burst", u_tx.taken.size() - taken_at_clear, total[0]);
    expect_value("TX_FIFO_DROPS after a burst that fits the FIFO", 0, total[3]);
    u_tx.hold = 0;
    wait_rx(50);
    check_outputs();
  endtask

  // MESSAGE HELPERS FOR MALFORMED PACKETS
  task automatic raw_request(input logic [31:0] words [$], input int last_at, output logic [31:0] response [$]);
    bit ok;
    u_msg.transact(words, last_at, 0, 0, response, ok);
    if (!ok)
      miss($sformatf("no response to malformed request 0x%08h", words[0]));
  endtask

  task automatic expect_response(string what, logic [31:0] response [$], int length, logic [31:0] head);
    if (response.size() != length)
      miss($sformatf("%s: response of %0d words, expected %0d", what, response.size(), length));
    else if (response[0] !== head)
      miss($sformatf("%s: response header 0x%08h, expected 0x%08h", what, response[0], head));
  endtask

  task automatic expect_register(string what, logic [15:0] address, logic [31:0] expected);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected)
      miss($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // SNAPSHOT AND COMMIT RUN
  task automatic run_snapshot_commit();
    logic [31:0] words [$];
    logic [31:0] response [$];
    logic [31:0] value;
    logic [3:0] status;
    im2c_tb_coef_set coefficients;
    im2c_tb_coef_set previous;
    im2c_tb_coef_set stalled;
    im2c_tb_coef_set readback;
    int write_errors;
    int j;
    int last_pair;
    int commit_index;
    watchdog_ps = 64'd120_000_000;
    power_up();
    u_msg.ready_percent = 40;

    // RESET VALUES
    expect_register("ID", A_ID, ID_VALUE);
    expect_register("CONTROL after reset", A_CONTROL, 32'h0);
    expect_register("STEP_SIZE after reset", A_STEP_SIZE, 32'h0100);
    expect_register("FORGET after reset", A_FORGET, 32'h3F5C3);
    expect_register("INIT_DIAG after reset", A_INIT_DIAG, 32'h0001_0000);
    expect_register("CAPTURE_PERIOD after reset", A_CAPTURE_PERIOD, 32'd4096);
    read_set(readback);
    compare_sets("live set after reset", live, readback);

    // BAD LENGTH
    words = '{header(OP_WRITE, 2, A_DELAY)};
    raw_request(words, 0, response);
    expect_response("WRITE of 2 words ending on its header", response, 1, {OP_WRITE, 8'd0, ST_BAD_LENGTH, A_DELAY});
    expect_register("DELAY after a WRITE with no data", A_DELAY, 32'h0);
    words = '{header(OP_WRITE, 1, A_DELAY), 32'h15, 32'h33, 32'h44};
    raw_request(words, 3, response);
    expect_response("WRITE of 1 word with 3 data words", response, 1, {OP_WRITE, 8'd1, ST_BAD_LENGTH, A_DELAY});
    expect_register("DELAY after a long WRITE", A_DELAY, 32'h15);
    expect_register("STEP_SIZE after a long WRITE to DELAY", A_STEP_SIZE, 32'h0100);
    words = '{header(OP_READ, 1, A_ID), 32'h1234, 32'h5678};
    raw_request(words, 2, response);
    expect_response("READ header without tlast", response, 2, {OP_READ, 8'd1, ST_BAD_LENGTH, A_ID});
    if (response.size() == 2 && response[1] !== ID_VALUE)
      miss($sformatf("READ header without tlast: data 0x%08h, expected the ID", response[1]));
    words = '{header(OP_SNAPSHOT, 0, 16'h0), 32'h0};
    raw_request(words, 1, response);
    expect_response("SNAPSHOT header without tlast", response, 37, {OP_SNAPSHOT, 8'd36, ST_BAD_LENGTH, 16'h0100});

    // BAD OPCODE
    words = '{{4'h0, 8'd1, 4'h0, A_DELAY}, 32'h7F};
    raw_request(words, 1, response);
    expect_response("opcode 0", response, 1, {4'h0, 8'd0, ST_BAD_OPCODE, A_DELAY});
    words = '{{4'h4, 8'd0, 4'h0, A_CONTROL}};
    raw_request(words, 0, response);
    expect_response("opcode 4", response, 1, {4'h4, 8'd0, ST_BAD_OPCODE, A_CONTROL});
    words = '{{4'hF, 8'd2, 4'h0, A_DELAY}, 32'h1, 32'h2};
    raw_request(words, 2, response);
    expect_response("opcode 15", response, 1, {4'hF, 8'd0, ST_BAD_OPCODE, A_DELAY});
    expect_register("DELAY after bad opcodes", A_DELAY, 32'h15);

    // BAD ADDRESS AND READ-ONLY
    write_errors = 0;
    u_msg.read_words(16'h0008, 1, ST_BAD_ADDRESS, words);
    if (words[0] !== 32'h0)
      miss($sformatf("READ of 0x0008 returns 0x%08h, expected 0", words[0]));
    u_msg.read_words(A_WRITE_ERRORS, 5, ST_BAD_ADDRESS, words);
    if (words[3] !== 32'h0 || words[4] !== 32'h0)
      miss("READ past PAIR_INDEX returns non-zero words");
    u_msg.read_words(A_TAP0 + 16'd10, 4, ST_BAD_ADDRESS, words);
    if (words[0] !== live.word(10) || words[1] !== live.word(11) || words[2] !== 32'h0 || words[3] !== 32'h0)
      miss("READ across the end of TAP0 returns wrong words");
    u_msg.write_counted(16'h0050, '{32'h1}, ST_BAD_ADDRESS, 0);
    write_errors++;
    u_msg.write_counted(A_ID, '{32'h1}, ST_REFUSED, 0);
    write_errors++;
    u_msg.write_counted(A_STATUS, '{32'h1}, ST_REFUSED, 0);
    write_errors++;
    words = '{32'h2000, 32'h0, 32'h5};
    u_msg.write_counted(A_CAPTURE_PERIOD, words, ST_BAD_ADDRESS, 2);
    write_errors++;
    expect_register("CAPTURE_PERIOD after a WRITE that runs into a hole", A_CAPTURE_PERIOD, 32'h2000);
    expect_register("COMMAND reads", A_COMMAND, 32'h0);
    write_reg(A_CAPTURE_PERIOD, 32'd100);
    expect_register("CAPTURE_PERIOD written below the minimum", A_CAPTURE_PERIOD, 32'd4096);
    write_reg(A_CAPTURE_PERIOD, 32'd5001);
    expect_register("CAPTURE_PERIOD written odd", A_CAPTURE_PERIOD, 32'd5000);
    write_reg(A_CAPTURE_PERIOD, 32'd4096);
    write_reg(A_DELAY, 32'h0);

    // WRITE WITH IDLE CYCLES
    begin
      bit ok;
      words = '{header(OP_WRITE, 2, A_STEP_SIZE), 32'h0180, 32'h3F000};
      u_msg.transact(words, -1, 60, 0, response, ok);
      expect_response("WRITE with idle cycles", response, 1, {OP_WRITE, 8'd2, ST_OK, A_STEP_SIZE});
      expect_register("STEP_SIZE", A_STEP_SIZE, 32'h0180);
      expect_register("FORGET", A_FORGET, 32'h3F000);
      write_reg(A_STEP_SIZE, 32'h0100);
      write_reg(A_FORGET, 32'h3F5C3);
    end

    // SHADOW SET AND HOST COMMIT
    coefficients = random_set(5000, 50000);
    write_set(coefficients, ST_OK);
    read_set(readback);
    compare_sets("live set before the commit", live, readback);
    host_commit();
    take_snapshot(readback);
    compare_sets("snapshot after the host commit", coefficients, readback);

    // REFUSED WHILE ADAPT IS ON
    set_control(32'h8);
    u_msg.write_counted(A_TAP0 + 16'd3, '{32'h1234}, ST_REFUSED, 0);
    write_errors++;
    words = '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6};
    u_msg.write_counted(A_WEIGHT_I, words, ST_REFUSED, 0);
    write_errors += 6;
    u_msg.write_counted(A_COMMAND, '{CMD_COMMIT}, ST_REFUSED, 0);
    write_errors++;
    read_reg(A_WRITE_ERRORS, value);
    expect_value("WRITE_ERRORS", write_errors, value);
    set_control(32'h0);
    take_snapshot(readback);
    compare_sets("live set after refused writes", live, readback);
    u_msg.ready_percent = 100;

    // SNAPSHOT STALLED ACROSS AN ADAPTATION COMMIT
    start_streams();
    engine_commits = 1;
    set_control(32'hF);
    wait_pairing(64'd10_000_000);
    j = 0;
    while (j < GRID - 160) begin
      #(POLL_PS);
      poll_now();
      j = status_word(A_PAIR_INDEX);
    end
    if (st[0][STATUS_UPDATE] || !st[0][STATUS_COMMIT])
      miss($sformatf("at pair %0d update 0 should be done with its commit pending, STATUS 0x%02h", j, st[0]));
    previous = live.copy();
    u_msg.ready_low_until = u_msg.cycle + 2700;
    take_snapshot(stalled);
    last_pair = u_tx.taken.size() - board.regime[$].start_pair;
    compare_sets("snapshot held across the grid point", previous, stalled);
    #(3 * tx_period_ps);
    poll_now();
    if (known_commits != 2)
      miss($sformatf("COMMIT_COUNT %0d after the stalled snapshot, expected 2", known_commits));
    commit_index = status_word(A_COMMIT_INDEX);
    if (commit_index <= GRID || commit_index < last_pair - 4 || commit_index > last_pair + 3)
      miss($sformatf("COMMIT_INDEX %0d, expected the first pair after the snapshot (about %0d)", commit_index,
                     last_pair));
    expect_value("LATE_UPDATES after a commit held by a snapshot", 1, status_word(A_LATE_UPDATES));
    if (live.equals(previous))
      miss("the adaptation commit left every tap and weight unchanged");
    run_for(300 * rx_period_ps);
    check_outputs();
    if (board.cancelled < 2000)
      miss($sformatf("only %0d cancelled samples checked", board.cancelled));
  endtask

  // GATED WRITES RUN
  task automatic run_gated_writes();
    im2c_tb_coef_set first;
    im2c_tb_coef_set second;
    im2c_tb_coef_set third;
    im2c_tb_coef_set readback;
    watchdog_ps = 64'd60_000_000;
    power_up();

    // BOTH TRANSMITTERS OFF
    first = random_set(7000, 80000);
    write_set(first, ST_OK);
    read_set(readback);
    compare_sets("live set read before the commit", live, readback);
    host_commit();
    read_set(readback);
    compare_sets("taps and weights read after a commit with every gate closed", first, readback);
    take_snapshot(readback);
    compare_sets("snapshot after a commit with every gate closed", first, readback);

    // COMMIT WHILE TX1 IS OFF
    start_streams();
    set_control(32'h1);
    wait_rx(20);
    second = random_set(7000, 80000);
    write_set(second, ST_OK);
    host_commit();
    read_set(readback);
    compare_sets("taps and weights after a commit with TX1 off", second, readback);
    set_control(32'h3);
    set_control(32'h7);
    wait_pairing(64'd10_000_000);
    run_for(200 * rx_period_ps);
    check_outputs();

    // COMMIT WHILE STREAMING WITH TX1 OFF
    set_control(32'h5);
    run_for(60 * rx_period_ps);
    third = random_set(7000, 80000);
    write_set(third, ST_OK);
    host_commit();
    run_for(100 * rx_period_ps);
    set_control(32'h7);
    run_for(200 * rx_period_ps);

    // PARTIAL WRITE KEEPS THE REST OF THE SHADOW SET
    write_reg(A_TAP1 + 16'd3, 32'h0123_0456);
    shadow.tap[1][3] = 32'h0123_0456;
    host_commit();
    run_for(150 * rx_period_ps);
    take_snapshot(readback);
    compare_sets("snapshot after a partial write and commit", live, readback);
    check_outputs();
    if (board.cancelled < 600)
      miss($sformatf("only %0d cancelled samples checked", board.cancelled));
  endtask

  // TX SWITCH RUN
  task automatic run_tx_switch();
    im2c_tb_coef_set coefficients;
    logic [31:0] value;
    int j;
    watchdog_ps = 64'd80_000_000;
    power_up();
    coefficients = random_set(6000, 70000);
    write_set(coefficients, ST_OK);
    host_commit();
    start_streams();

    // ONE TRANSMITTER OFF AND ON
    set_control(32'h3);
    set_control(32'h7);
    wait_pairing(64'd10_000_000);
    run_for(150 * rx_period_ps);
    set_control(32'h5);
    run_for(150 * rx_period_ps);
    set_control(32'h7);
    run_for(150 * rx_period_ps);
    set_control(32'h6);
    run_for(150 * rx_period_ps);
    set_control(32'h7);
    run_for(100 * rx_period_ps);
    check_outputs();

    // BOTH OFF DURING A CAPTURE, THEN ONE ON
    set_control(32'h0);
    wait_rx(20);
    engine_commits = 1;
    set_control(32'hF);
    wait_pairing(64'd10_000_000);
    j = 0;
    while (j < 150) begin
      #(POLL_PS / 4);
      poll_now();
      j = status_word(A_PAIR_INDEX);
    end
    if (!st[0][STATUS_CAPTURE])
      miss($sformatf("no capture busy at pair %0d with adapt on, STATUS 0x%02h", j, st[0]));
    set_control(32'hC);
    run_for(40 * rx_period_ps);
    check_outputs();
    set_control(32'hD);
    wait_pairing(64'd10_000_000);
    run_for(400 * rx_period_ps);
    read_reg(A_CAPTURE_COUNT, value);
    expect_value("CAPTURE_COUNT after an aborted capture and a full one", 1, value);
    check_outputs();

    // CANCELLING OFF AND ON
    // The write that turns cancelling on steps through one RX period in eight places.
    for (int step = 0; step < 8; step++) begin
      set_control(32'h9);
      run_for(30 * rx_period_ps);
      @(posedge clk_rx);
      #(step * rx_period_ps / 8);
      set_control(32'hD);
      wait_pairing(64'd10_000_000);
      run_for(40 * rx_period_ps);
    end
    check_outputs();
    if (board.cancelled < 1200)
      miss($sformatf("only %0d cancelled samples checked", board.cancelled));
  endtask

  // RESETS IN TRAFFIC
  // After a core reset, outputs up to two clk_rx edges past the core release edge may still be old
  // samples. Every later one must be a sample taken after the flush began, and the first of them is
  // RX port index 0.
  task automatic resync_rx(input longint release_edge, input int search_from);
    int n;
    int found;
    for (int wait_cycles = 0; wait_cycles < 400 && (u_out.seen.size() == 0 || u_out.seen_cycle[$] <= release_edge + 2);
         wait_cycles++)
      @(posedge clk_rx);
    n = u_out.seen.size();
    while (n > 0 && u_out.seen_cycle[n - 1] > release_edge + 2)
      n--;
    if (n >= u_out.seen.size()) begin
      miss("no RX output after the core reset");
      return;
    end
    foreach (board.regime[r])
      board.regime[r].fill(u_tx.taken);
    board.check(u_rx.taken, u_out.seen, out_offset, n);
    found = -1;
    for (int k = search_from; k < u_rx.taken.size(); k++)
      if (u_rx.taken[k] === u_out.seen[n]) begin
        found = k;
        break;
      end
    if (found < 0) begin
      int earlier_k;
      earlier_k = -1;
      for (int k = 0; k < search_from && k < u_rx.taken.size(); k++)
        if (u_rx.taken[k] === u_out.seen[n])
          earlier_k = k;
      miss($sformatf("RX out %0d (0x%08h, rx edge %0d) after the core reset is RX in %0d, taken before the flush began at RX in %0d",
                     n, u_out.seen[n], u_out.seen_cycle[n], earlier_k, search_from));
      return;
    end
    board.next_out = n;
    note($sformatf("after the core reset RX out %0d (rx edge %0d, old samples up to edge %0d) is RX in %0d (rx edge %0d); the flush began at RX in %0d",
                   n, u_out.seen_cycle[n], release_edge + 2, found, u_rx.taken_cycle[found], search_from));
    out_offset = found - n;
    rx_base = found;
  endtask

  // The first request after a core reset is presented in the first cycle after the release edge.
  task automatic first_access();
    logic [31:0] words [$];
    logic [31:0] response [$];
    longint release_cycle;
    bit ok;
    while (u_msg.sync_reset !== 1'b0)
      @(negedge clk_core);
    release_cycle = u_msg.cycle;
    if (msg_in_tready !== 1'b0)
      miss("msg_in_tready high in the cycle of the release edge");
    words = '{header(OP_READ, 1, A_ID)};
    u_msg.transact(words, -1, 0, 1, response, ok);
    if (u_msg.first_beat_edge - release_cycle != 2)
      miss($sformatf("first request taken at edge %0d after the release edge, expected 2 (msg_in_tready high from the cycle after it)",
                     u_msg.first_beat_edge - release_cycle));
    if (!ok || response.size() != 2 || response[1] !== ID_VALUE)
      miss("the first request after the core reset was not answered with the ID");
  endtask

  // mask: bit 0 core, 1 tx, 2 rx. Each pin is asserted start_ps[domain] after the call, for
  // exactly its minimum length.
  task automatic reset_in_traffic(input bit [2:0] mask, input int start_ps [3]);
    int out_mark;
    int in_mark;
    int tx_mark;
    int tx_high;
    logic [31:0] value;
    logic [31:0] counts [$];
    int counts_before [3];
    int core_assert_in;
    longint core_release_edge;
    longint core_assert_edge;
    check_outputs();
    out_mark = u_out.seen.size();
    in_mark = u_rx.taken.size();
    tx_mark = u_tx.taken.size();
    if (!mask[0]) begin
      poll_now();
      counts_before[0] = status_word(A_UNDERRUNS);
      counts_before[1] = status_word(A_OVERRUNS);
      counts_before[2] = status_word(A_RESTARTS);
    end
    u_msg.quiet = 1;
    fork
      if (mask[0]) begin
        #(start_ps[0]);
        core_assert_in = u_rx.taken.size();
        core_assert_edge = u_out.cycle;
        pulse_reset(0, 1);
        core_release_edge = u_out.cycle;
        u_msg.ready_low_until = 0;
        first_access();
      end
      if (mask[1]) begin #(start_ps[1]); pulse_reset(1, 1); end
      if (mask[2]) begin #(start_ps[2]); pulse_reset(2, 1); end
    join
    u_msg.quiet = 0;

    // The source moves its log to previous at the first edge that finds its copy of the
    // synchronized reset high. A pin low for fewer than 3 cycles is released before that edge,
    // so the log is taken only once it has moved.
    if (mask[1]) begin
      while (tx_mark > 0 && u_tx.taken.size() >= tx_mark)
        @(posedge clk_tx);
      foreach (board.regime[r]) begin
        board.regime[r].fill(u_tx.previous);
        board.regime[r].frozen = 1;
      end
    end
    tx_high = u_tx.taken.size() + 40;
    #(64'd1_500_000);

    if (mask[2]) begin
      board.reset_epoch();
      regime_epoch.delete();
      out_offset = 0;
      rx_base = 0;
      in_mark = 0;
      out_mark = 0;
    end else begin
      close_regime(out_mark, u_rx.taken.size());
    end
    regime_open = 0;
    if (mask[1])
      tx_base = 0;

    if (mask[0]) begin
      tx_base_before = mask[1] ? 0 : tx_base;
      rx_base_before = mask[2] ? 0 : rx_base;
      forget_block();
      take_snapshot(live);
      compare_sets("live set after the core reset", shadow, live);
      live = new();
      read_reg(A_CONTROL, value);
      expect_value("CONTROL after the core reset", 0, value);
      read_reg(A_COMMIT_COUNT, value);
      expect_value("COMMIT_COUNT after the core reset", 0, value);
      // The RX side of the egress FIFO sees the flush through its synchronizer, so old samples
      // leave up to the fourth clk_rx edge after the pin falls, and none after it. A reset shorter
      // than three RX periods releases before that edge.
      resync_rx(core_assert_edge + 2, mask[2] ? 0 : core_assert_in);
      tx_base_unknown = 1;
      tx_search_low = mask[1] ? 0 : tx_mark;
      tx_search_high = tx_high;
    end

    // A stream reset restarts once. The stream stops at the assertion edge, so the queue can also
    // drift once before the flush arrives, queue faults add their own restarts, and restarts that
    // meet are merged, so the count lies between 1 and 2 more than the queue faults.
    u_msg.read_words(A_UNDERRUNS, 3, ST_OK, counts);
    begin
      int faults;
      int restarts;
      faults = (counts[0] - counts_before[0]) + (counts[1] - counts_before[1]);
      restarts = counts[2] - counts_before[2];
      if (!mask[0] && (mask[1] ^ mask[2]) && (restarts < 1 || restarts > faults + 2))
        miss($sformatf("RESTARTS %0d to %0d after one stream reset with %0d queue faults (UNDERRUNS +%0d, OVERRUNS +%0d), expected 1 to %0d more",
                       counts_before[2], counts[2], faults, counts[0] - counts_before[0], counts[1] - counts_before[1],
                       faults + 2));
    end
    if (!mask[0] && counts[2] <= counts_before[2])
      miss($sformatf("RESTARTS %0d after both stream resets, expected more than %0d", counts[2], counts_before[2]));
    known_restarts = counts[2];
    expected_restarts = 0;
  endtask

  // After a core reset the block is configured again and the TX alignment found.
  task automatic configure_and_cancel(input im2c_tb_coef_set coefficients, input logic [31:0] value);
    write_set(coefficients, ST_OK);
    host_commit();
    set_control(value & 32'h3);
    set_control(value);
    wait_pairing(64'd10_000_000);
    if (tx_base_unknown && regime_open) begin
      find_alignment(tx_search_low, tx_search_high, "counts from the TX reset, not from the core flush");
      tx_base_unknown = 0;
    end
  endtask

  // Keeps a message response stalled so that a core reset meets it in mid-transfer.
  task automatic stalled_snapshot();
    logic [31:0] words [$];
    logic [31:0] response [$];
    bit ok;
    u_msg.ready_low_until = u_msg.cycle + 400;
    words = '{header(OP_SNAPSHOT, 0, 16'h0)};
    u_msg.request(words, response, ok);
  endtask

  // RESET ALONE RUNS
  task automatic run_reset_alone(input int domain);
    im2c_tb_coef_set coefficients;
    int start_ps [3];
    bit [2:0] mask;
    watchdog_ps = 64'd80_000_000;
    mask = 3'b001 << domain;
    power_up();
    coefficients = random_set(6000, 70000);
    start_streams();
    configure_and_cancel(coefficients, 32'h7);
    run_for(200 * rx_period_ps);

    for (int round = 0; round < 3; round++) begin
      start_ps = '{0, 0, 0};

      // SHORT RESET IN THE LAST ROUND
      // The core pin is released after 16 cycles, before the RX acknowledgment can arrive, and the
      // TX pin after 2, before the core acknowledgment has crossed back. The flushes must still
      // finish completely and replay no old word.
      if (round == 2 && domain == 0)
        reset_cycles[0] = 16;
      if (round == 2 && domain == 1)
        reset_cycles[1] = 2;
      mid_cycle(domain);
      if (domain == 0)
        fork
          stalled_snapshot();
          begin
            #(30 * core_period_ps + $urandom_range(20) * core_period_ps);
            reset_in_traffic(mask, start_ps);
          end
        join
      else
        reset_in_traffic(mask, start_ps);
      if (domain == 0) begin
        configure_and_cancel(coefficients, 32'h7);
      end else begin
        wait_pairing(64'd10_000_000);
        if (domain == 1 && reset_cycles[1] < 4 && regime_open)
          find_short_reset_loss(reset_cycles[1]);
      end
      reset_cycles = '{CORE_RESET_CYCLES, TX_RESET_CYCLES, RX_RESET_CYCLES};
      run_for(200 * rx_period_ps);
      check_outputs();
    end
    if (board.cancelled < 800)
      miss($sformatf("only %0d cancelled samples checked", board.cancelled));
  endtask

  // RESETS TOGETHER RUN
  task automatic run_reset_all();
    im2c_tb_coef_set coefficients;
    int start_ps [3];
    bit [2:0] mask;
    watchdog_ps = 64'd200_000_000;
    power_up();
    start_streams();

    // RANDOM STATES
    for (int round = 0; round < 6; round++) begin
      coefficients = random_set(4000 + $urandom_range(4000), 30000 + $urandom_range(90000));
      set_delay($urandom_range(40));
      configure_and_cancel(coefficients, 32'h4 | $urandom_range(1, 3));
      if (!regime_open)
        miss("no pairing in a random state");
      run_for((20 + $urandom_range(120)) * rx_period_ps);
      mask = (round < 3) ? (3'b001 << round) : ((round == 3) ? 3'b111 : $urandom_range(3, 6));
      foreach (start_ps[d])
        start_ps[d] = $urandom_range(3 * rx_period_ps);
      reset_in_traffic(mask, start_ps);
      if (!mask[0])
        wait_pairing(64'd10_000_000);
      run_for(100 * rx_period_ps);
      check_outputs();
    end

    // EACH CYCLE OF A CROSSING
    // An RX beat reaches the core within about 14 core cycles, so the resets step through one clk_rx
    // period in core cycles from an RX edge.
    set_delay(0);
    for (int step = 0; step < 15; step++) begin
      mask = (step % 3 == 0) ? 3'b100 : (step % 3 == 1) ? 3'b001 : 3'b010;
      if (!regime_open)
        configure_and_cancel(coefficients, 32'h7);
      run_for(40 * rx_period_ps);
      @(posedge clk_rx);
      start_ps = '{step * core_period_ps + 100, step * core_period_ps / 2 + 100, step * core_period_ps + 100};
      reset_in_traffic(mask, start_ps);
      if (!mask[0])
        wait_pairing(64'd10_000_000);
      run_for(60 * rx_period_ps);
      check_outputs();
    end
    if (board.cancelled < 1000)
      miss($sformatf("only %0d cancelled samples checked", board.cancelled));
  endtask

  // Every output since out_from must be an RX sample taken later than the one before it.
  task automatic check_subsequence(input int out_from, output int lost);
    int k;
    k = out_from + out_offset;
    lost = 0;
    for (int n = out_from; n < u_out.seen.size(); n++) begin
      while (k < u_rx.taken.size() && u_rx.taken[k] !== u_out.seen[n]) begin
        k++;
        lost++;
      end
      if (k >= u_rx.taken.size()) begin
        miss($sformatf("RX out %0d (0x%08h) is no later RX sample: replayed or corrupt", n, u_out.seen[n]));
        return;
      end
      k++;
    end
    out_offset = k - u_out.seen.size();
    board.next_out = u_out.seen.size();
  endtask

  // FIFO FAULTS RUN
  task automatic run_fifo_faults();
    logic [31:0] later [$];
    im2c_tb_coef_set coefficients;
    im2c_tb_coef_set readback;
    logic [31:0] counts [$];
    logic [31:0] previous [$];
    int taken_at_clear;
    int out_from;
    int in_from;
    int lost;
    watchdog_ps = 64'd120_000_000;
    power_up();
    start_streams();
    set_control(32'h1);
    wait_rx(50);
    check_outputs();

    // RX FIFO OVERFLOW
    // RX beats a tenth of a period faster than clk_core arrive faster than it can take them (1.0 ns
    // at 900 MHz). At 1 GHz, beats every 1.0 ns would match the core and never overflow.
    u_rx.hold = 1;
    #(64'd400_000);
    check_outputs();
    clear_counters();
    out_from = u_out.seen.size();
    in_from = u_rx.taken.size();
    rx_period_ps = core_period_ps - core_period_ps / 10;
    u_rx.hold = 0;
    #(3000 * 1000);
    u_rx.hold = 1;
    rx_period_ps = RX_PERIOD_PS;
    #(64'd3_000_000);
    u_msg.read_words(A_RX_FIFO_DROPS, 1, ST_OK, counts);
    if (counts[0] == 0)
      miss("no RX_FIFO_DROPS after overfilling the RX FIFO");
    expect_value("RX_FIFO_DROPS against RX samples that never left",
                 (u_rx.taken.size() - in_from) - (u_out.seen.size() - out_from), counts[0]);
    check_subsequence(out_from, lost);
    out_offset = u_rx.taken.size() - u_out.seen.size();
    u_rx.hold = 0;
    wait_rx(50);
    check_outputs();

    // QUEUE UNDERRUN
    // Holding TX alone drains the estimate queue, which restarts once per hold.
    coefficients = random_set(6000, 70000);
    write_set(coefficients, ST_OK);
    host_commit();
    take_snapshot(readback);
    compare_sets("snapshot after the commit that follows the FIFO faults", coefficients, readback);
    set_control(32'h3);
    set_control(32'h7);
    wait_pairing(64'd10_000_000);
    run_for(100 * rx_period_ps);
    allow_restarts = 1;
    u_msg.read_words(A_UNDERRUNS, 3, ST_OK, previous);
    for (int round = 0; round < 6; round++) begin
      int restarts_before;
      restarts_before = known_restarts;
      u_tx.hold = 1;
      #((20 + round) * tx_period_ps);
      u_tx.hold = 0;
      wait_pairing(64'd10_000_000);
      run_for(60 * rx_period_ps);
      if (known_restarts != restarts_before + 1)
        miss($sformatf("TX hold %0d: %0d restarts, expected 1", round, known_restarts - restarts_before));
    end
    u_msg.read_words(A_UNDERRUNS, 3, ST_OK, counts);
    note($sformatf("six TX holds gave %0d underruns and %0d restarts", counts[0] - previous[0], counts[2] - previous[2]));
    if (counts[0] == previous[0])
      miss("no UNDERRUNS after six TX holds");
    check_outputs();

    // QUEUE OVERRUN
    // Holding RX alone for 48 pairs fills the 8-estimate queue and overruns.
    u_rx.hold = 1;
    #(24 * rx_period_ps);
    u_rx.hold = 0;
    wait_pairing(64'd10_000_000);
    run_for(60 * rx_period_ps);
    u_msg.read_words(A_UNDERRUNS, 3, ST_OK, previous);
    if (previous[1] == counts[1])
      miss("no OVERRUNS after holding RX for 48 pairs");
    check_outputs();

    // QUEUE DRIFT
    // RX 2% fast takes one estimate more every 50 RX samples, so the drift check restarts pairing.
    rx_period_ps = RX_PERIOD_PS - RX_PERIOD_PS / 50;
    run_for(600 * rx_period_ps);
    rx_period_ps = RX_PERIOD_PS;
    u_msg.read_words(A_UNDERRUNS, 3, ST_OK, counts);
    note($sformatf("RX 2%% fast: %0d restarts, %0d underruns", counts[2] - previous[2], counts[0] - previous[0]));
    if (counts[2] - previous[2] < 3)
      miss($sformatf("only %0d restarts in 600 RX samples 2%% fast", counts[2] - previous[2]));
    wait_pairing(64'd10_000_000);
    run_for(100 * rx_period_ps);
    check_outputs();

    // TX FIFO OVERFLOW
    // A pair every 3.6 core cycles for 1500 pairs overfills the 128-pair FIFO. Cancelling is off
    // meanwhile, because the bench cannot tell which beats the full FIFO drops.
    set_control(32'h3);
    u_tx.hold = 1;
    #(64'd2_000_000);
    clear_counters();
    taken_at_clear = u_tx.taken.size();
    tx_period_ps = 4000;
    u_tx.hold = 0;
    #(1500 * 4000);
    u_tx.hold = 1;
    tx_period_ps = TX_PERIOD_PS;
    #(64'd3_000_000);
    u_msg.read_words(A_FILTER_PAIRS, 4, ST_OK, counts);
    if (counts[3] == 0)
      miss("no TX_FIFO_DROPS after overfilling the TX FIFO");
    expect_value("FILTER_PAIRS + TX_FIFO_DROPS against TX beats taken", u_tx.taken.size() - taken_at_clear,
                 counts[0] + counts[3]);
    u_tx.hold = 0;

    // CANCELLING AFTER THE TX OVERFLOW
    // Dropped beats never reach the TX FIFO, so the TX index leaves them out.
    set_control(32'h7);
    wait_pairing(64'd10_000_000);
    tx_base_before = tx_base;
    rx_base_before = rx_base;
    find_alignment(tx_base + counts[3], tx_base + counts[3], "counts the beats that the full TX FIFO dropped");
    run_for(150 * rx_period_ps);
    check_outputs();
    u_tx.hold = 1;
    u_rx.hold = 1;
    #(64'd2_000_000);
    u_msg.read_words(A_FILTER_PAIRS, 4, ST_OK, later);
    expect_value("pairs filtered after the TX overflow against TX beats taken", u_tx.taken.size() - taken_at_clear,
                 later[0] + later[3]);
    expect_value("TX_FIFO_DROPS after the FIFO has drained", counts[3], later[3]);
    u_tx.hold = 0;
    u_rx.hold = 0;

    if (board.cancelled < 800)
      miss($sformatf("only %0d cancelled samples checked", board.cancelled));
  endtask

  // ADAPTATION RUN
  function automatic im2c_tb_coef_set leakage_set(int half);
    im2c_tb_coef_set coefficients;
    coefficients = new();
    for (int t = 0; t < 2; t++)
      for (int k = 0; k < 12; k++)
        coefficients.tap[t][k] = 32'h0;
    coefficients.tap[half][4] = {16'h0000, 16'h0C00};
    coefficients.tap[half][5] = {16'h0600, 16'h3A00};
    coefficients.tap[half][6] = {16'h0800, 16'hFC00};
    coefficients.weight_i = '{110000, 30000, -15000, 6000, 0, 0};
    coefficients.weight_q = '{-60000, 20000, 8000, 0, 0, 0};
    return coefficients;
  endfunction

  function automatic real mean_power(logic [31:0] samples [$], int first, int last);
    real total = 0.0;
    for (int n = first; n < last; n++)
      total += real'(part_i(samples[n]) * part_i(samples[n]) + part_q(samples[n]) * part_q(samples[n]));
    return total / real'(last - first);
  endfunction

  // RX starts this many clk_tx cycles after the first TX beat, so that its first beat comes 57 to
  // 73 ns after that TX beat. The vectors need it to be m = 0 with two or three estimates queued,
  // which held from 50 to 79 ns at both periods and seeds 1 to 40, a margin of 7 ns before and 6 ns
  // after. A later beat finds the queue overrun, and an earlier one passes on bypass (START_RX 1).
  localparam int RX_START_WAIT = 4;

  // Starts the scene as the vectors do: start event with idle streams, TX first, RX a few TX cycles later.
  task automatic start_scene(input logic [31:0] value);
    set_control(value);
    #(64'd200_000);
    tx_feed = 1;
    while (u_tx.taken.size() < 1)
      @(posedge clk_tx);
    repeat (RX_START_WAIT) @(posedge clk_tx);
    rx_feed = 1;
    wait_pairing(64'd10_000_000);
  endtask

  // A run that goes on with a second part gives it the clocks, streams and bookkeeping of a new run.
  task automatic next_part();
    u_tx.hold = 0;
    u_rx.hold = 0;
    tx_period_ps = TX_PERIOD_PS;
    rx_period_ps = RX_PERIOD_PS;
    tx_mode = TX_RANDOM;
    rx_mode = RX_RANDOM;
    noise_amplitude = 0;
    allow_restarts = 0;
    new_scene();
    anchor_edges();
  endtask

  task automatic new_scene();
    tx_feed = 0;
    rx_feed = 0;
    u_tx.pending.delete();
    u_rx.pending.delete();
    power_up();
    board.reset_epoch();
    regime_epoch.delete();
    out_offset = 0;
    rx_base = 0;
    tx_base = 0;
    tx_made.delete();
    tx_next = 0;
    rx_next = 0;
  endtask

  task automatic run_adapt_edges();
    logic [31:0] value;
    logic [31:0] counts [$];
    im2c_tb_coef_set reset_set;
    im2c_tb_coef_set scene;
    bit on0;
    bit on1;
    real input_power;
    real output_power;
    int last;
    int first_snapshot;
    watchdog_ps = 64'd300_000_000;
    reset_set = new();

    // CONVERGENCE FROM RESET, EACH TRANSMITTER ALONE
    for (int half = 0; half < 2; half++) begin
      new_scene();
      tx_amplitude[half] = 20000;
      tx_amplitude[1 - half] = 0;
      scene = leakage_set(half);
      on0 = (half == 0);
      on1 = (half == 1);
      truth = new(scene, on0, on1, -100, -100);
      truth_lag = 0;
      noise_amplitude = 8;
      rx_mode = RX_LEAKAGE;
      engine_commits = 1;
      first_snapshot = snapshots.size();
      start_scene((32'h1 << half) | 32'hC);
      while (known_commits < 2 && $time < watchdog_ps - 64'd10_000_000)
        run_for(64'd4_000_000);

      // Update 0 runs with the reset weights, which are zero, so the error that it propagates back
      // and every tap gradient are zero, and the first commit must leave all 24 taps as they were.
      if (snapshots.size() > first_snapshot)
        for (int index = 0; index < 24; index++)
          if (snapshots[first_snapshot].word(index) !== reset_set.word(index))
            miss($sformatf("TX%0d alone: tap word %0d (0x%04h) is 0x%08h after update 0 with zero weights, expected 0x%08h",
                           half, index, snapshot_address(index), snapshots[first_snapshot].word(index),
                           reset_set.word(index)));

      run_for(300 * rx_period_ps);
      check_outputs();
      last = u_out.seen.size();
      input_power = mean_power(u_rx.taken, last - 256 + out_offset, last + out_offset);
      output_power = mean_power(u_out.seen, last - 256, last);
      note($sformatf("TX%0d alone: RX power %0.1f, residual %0.1f (%0.1f dB) after %0d commits", half,
                     input_power, output_power, 10.0 * $log10(output_power / input_power + 1.0e-9), known_commits));
      if (output_power * 4.0 > input_power)
        miss($sformatf("TX%0d alone: residual %0.1f is not 6 dB below the RX power %0.1f", half, output_power,
                       input_power));
      if (live.weight_i[0] == 0 && live.weight_i[1] == 0 && live.weight_q[0] == 0)
        miss($sformatf("TX%0d alone: the kernel weights stayed at zero", half));
      begin
        bit moved = 0;
        for (int k = 0; k < 12; k++)
          if (live.tap[half][k] !== reset_set.tap[half][k])
            moved = 1;
        if (!moved)
          miss($sformatf("TX%0d alone: the taps of half %0d never left their reset values", half, half));
      end
      read_reg(A_RLS_RESETS, value);
      note($sformatf("TX%0d alone: RLS_RESETS %0d", half, value));
    end

    // RLS OVERFLOW AND REINITIALIZATION
    // A forgetting factor of 1/8 grows P eightfold a sample, so its 36 bits overflow within a block.
    new_scene();
    tx_amplitude = '{20000, 0};
    rx_mode = RX_RANDOM;
    engine_commits = 1;
    write_reg(A_FORGET, 32'h08000);
    write_reg(A_INIT_DIAG, 32'h4000_0000);
    start_scene(32'hD);
    value = 0;
    while (value == 0 && $time < watchdog_ps - 64'd10_000_000) begin
      run_for(64'd2_000_000);
      read_reg(A_UPDATE_COUNT, value);
    end
    u_msg.read_words(A_UPDATE_COUNT, 3, ST_OK, counts);
    note($sformatf("after %0d updates RLS_RESETS is %0d", counts[0], counts[2]));
    if (counts[2] == 0)
      miss("RLS_RESETS is 0 after an update with a forgetting factor of 1/8");
    while (known_commits < 1 && $time < watchdog_ps - 64'd10_000_000)
      run_for(64'd4_000_000);
    for (int index = 0; index < 36; index++)
      if ($isunknown(live.word(index)))
        miss($sformatf("snapshot word %0d unknown after an RLS reinitialization", index));
    run_for(200 * rx_period_ps);
    check_outputs();
  endtask

  // WORKLOAD RUN
  task automatic run_workload();
    int fd;
    int commits;
    int mismatches;
    int model_mismatches;
    int index;
    logic [31:0] words [$];
    logic [31:0] response [$];
    logic [31:0] counts [$];
    logic [31:0] value;
    bit ok;
    fd = $fopen("tests/cases/workload_params.hex", "r");
    if (fd == 0) begin
      miss("tests/cases/workload_params.hex is missing, so the workload cannot run");
      return;
    end
    $fclose(fd);
    $readmemh("tests/cases/workload_params.hex", vector_params);
    vector_tx_count = vector_params[0];
    vector_rx_count = vector_params[1];
    commits = vector_params[2];
    $readmemh("tests/cases/workload_tx.hex", vector_tx);
    $readmemh("tests/cases/workload_rx.hex", vector_rx);
    $readmemh("tests/cases/workload_rx_out.hex", vector_rx_out);
    $readmemh("tests/cases/workload_estimate.hex", vector_estimate);
    $readmemh("tests/cases/workload_commits.hex", vector_commits);
    $readmemh("tests/cases/workload_live.hex", vector_live);
    $readmemh("tests/cases/workload_msg.hex", vector_msg);
    watchdog_ps = 64'(vector_tx_count) * TX_PERIOD_PS + 64'd60_000_000;
    power_up();

    // MESSAGE STIMULUS
    index = 0;
    while (index < vector_params[6]) begin
      words.delete();
      while (index < vector_params[6]) begin
        words.push_back(vector_msg[index][31:0]);
        index++;
        if (vector_msg[index - 1][32])
          break;
      end
      if (words[0][15:0] == A_CONTROL && words.size() > 1)
        expected_restarts++;
      u_msg.request(words, response, ok);
      if (!ok || response.size() != 1 || response[0][31:20] != 12'h101 || response[0][19:16] != ST_OK
          || response[0][15:0] != words[0][15:0])
        miss($sformatf("workload request 0x%08h: response 0x%08h", words[0], response.size() > 0 ? response[0] : 0));
      if (words[0][15:0] == A_DELAY && words.size() > 1)
        delay = words[1];
      if (words[0][15:0] == A_CONTROL && words.size() > 1)
        control = words[1];
    end
    expect_value("CONTROL written by the workload", vector_params[5], control);

    // STREAMS
    engine_commits = 1;
    tx_mode = TX_VECTOR;
    rx_mode = RX_VECTOR;
    tx_feed = 1;
    while (u_tx.taken.size() < 1)
      @(posedge clk_tx);
    repeat (RX_START_WAIT) @(posedge clk_tx);
    rx_feed = 1;
    wait_pairing(64'd10_000_000);
    while (u_out.seen.size() < vector_rx_count && $time < watchdog_ps - 64'd5_000_000)
      run_for(64'd2_000_000);
    #(64'd1_000_000);
    poll_now();

    // COMMITS AND SNAPSHOTS
    expect_value("COMMIT_COUNT", commits, known_commits);
    for (int c = 0; c < commits && c < commit_index_log.size(); c++)
      expect_value($sformatf("COMMIT_INDEX of commit %0d", c), vector_commits[c], commit_index_log[c]);
    foreach (snapshots[c]) begin
      im2c_tb_coef_set expected;
      if (c >= commits)
        break;
      expected = new();
      for (int w = 0; w < 36; w++)
        expected.set_word(w, vector_live[36 * c + w]);
      compare_sets($sformatf("snapshot after commit %0d", c), expected, snapshots[c]);
    end

    // RX OUT AGAINST THE VECTORS
    mismatches = 0;
    expect_value("RX out samples", vector_rx_count, u_out.seen.size());
    for (int n = 0; n < vector_rx_count && n < u_out.seen.size(); n++)
      if (u_out.seen[n] !== vector_rx_out[n]) begin
        if (mismatches < 10)
          miss($sformatf("RX out %0d: expected 0x%08h from the vectors, got 0x%08h", n, vector_rx_out[n],
                         u_out.seen[n]));
        mismatches++;
      end
    if (mismatches > 0)
      miss($sformatf("%0d of %0d RX out samples differ from the vectors", mismatches, vector_rx_count));

    // BENCH SCOREBOARD AGAINST THE BLOCK AND THE VECTORS
    check_outputs();
    model_mismatches = 0;
    if (board.regime.size() > 0)
      for (int m = 0; m < vector_rx_count - board.regime[0].start_rx; m++) begin
        logic [31:0] estimate;
        if (!board.regime[0].model.estimate(m, estimate) || estimate !== vector_estimate[m]) begin
          if (model_mismatches < 5)
            miss($sformatf("bench model estimate %0d is 0x%08h, the vectors give 0x%08h", m, estimate,
                           vector_estimate[m]));
          model_mismatches++;
        end
      end
    if (model_mismatches > 0)
      miss($sformatf("%0d bench model estimates differ from the vectors", model_mismatches));

    // COUNTERS
    u_msg.read_words(A_STATUS, STATUS_WORDS, ST_OK, counts);
    st = counts;
    expect_value("START_PAIR", vector_params[7], status_word(A_START_PAIR));
    expect_value("START_RX", vector_params[8], status_word(A_START_RX));
    expect_value("CAPTURE_COUNT", vector_params[9], status_word(A_CAPTURE_COUNT));
    expect_value("LATE_UPDATES", vector_params[11], status_word(A_LATE_UPDATES));
    expect_value("UNDERRUNS", 0, status_word(A_UNDERRUNS));
    expect_value("OVERRUNS", 0, status_word(A_OVERRUNS));
    expect_value("RESTARTS", 1, status_word(A_RESTARTS));
    expect_value("TX_FIFO_DROPS", 0, status_word(A_TX_FIFO_DROPS));
    expect_value("RX_FIFO_DROPS", 0, status_word(A_RX_FIFO_DROPS));
    if (status_word(A_UPDATE_COUNT) < commits)
      miss($sformatf("UPDATE_COUNT %0d, expected at least %0d", status_word(A_UPDATE_COUNT), commits));
    $display("FIGURE update_column_cycles %0d", status_word(A_UPDATE_CYCLES) * COLUMNS);
    if (status_word(A_UPDATE_CYCLES) == 0)
      miss("UPDATE_CYCLES is 0 after the workload");
    if (status_word(A_UPDATE_CYCLES) * COLUMNS > 98304)
      miss($sformatf("update takes %0d cycles, over 24576 x 4 / %0d", status_word(A_UPDATE_CYCLES), COLUMNS));
  endtask

  // EDGE TIMES
  // Edge n of a clock (from 1) falls at 1 + phase + (n - 1) x period, as long as its period is
  // left alone, which holds in the two runs below.
  function automatic longint clock_period(int domain);
    case (domain)
      0: return core_period_ps;
      1: return tx_period_ps;
      default: return rx_period_ps;
    endcase
  endfunction

  // Edge times count from an anchor edge, the clock's first unless a later part of the run has set
  // one after a change of period.
  longint anchor_time [3] = '{-1, -1, -1};
  longint anchor_cycle [3] = '{1, 1, 1};

  function automatic longint first_edge(int domain);
    if (anchor_time[domain] >= 0)
      return anchor_time[domain];
    case (domain)
      0: return 1 + core_phase_ps;
      1: return 1 + tx_phase_ps;
      default: return 1 + rx_phase_ps;
    endcase
  endfunction

  function automatic longint edge_time(int domain, longint cycle);
    return first_edge(domain) + (cycle - anchor_cycle[domain]) * clock_period(domain);
  endfunction

  task automatic anchor_edges();
    @(posedge clk_core);
    anchor_time[0] = $time;
    @(posedge clk_tx);
    #1;
    anchor_time[1] = $time - 1;
    anchor_cycle[1] = u_tx.cycle;
    @(posedge clk_rx);
    #1;
    anchor_time[2] = $time - 1;
    anchor_cycle[2] = u_rx.cycle;
  endtask

  // First rising edge strictly after a time.
  function automatic longint edge_after(int domain, longint at);
    if (at < first_edge(domain))
      return first_edge(domain);
    return first_edge(domain) + ((at - first_edge(domain)) / clock_period(domain) + 1) * clock_period(domain);
  endfunction

  // A time in the middle half of the cycle that contains the given time.
  function automatic longint mid_cycle_at(int domain, longint at);
    longint period;
    period = clock_period(domain);
    return edge_after(domain, at) - period + period / 4 + $urandom_range(period / 2);
  endfunction

  // RX GAP RUN
  // Lag of the open pairing in RX periods: from the port beat of pair 1 (TX index START_PAIR + 1)
  // to the port beat of sample m = 0 (RX index START_RX).
  function automatic real pairing_lag();
    im2c_tb_regime item;
    longint tx_at;
    longint rx_at;
    item = board.regime[$];
    tx_at = edge_time(1, u_tx.taken_cycle[item.start_pair + 1]);
    rx_at = edge_time(2, u_rx.taken_cycle[item.start_rx]);
    return real'(rx_at - tx_at) / real'(rx_period_ps);
  endfunction

  real reference_lags [$];

  function automatic void reference_range(output real low, output real high);
    low = reference_lags[0];
    high = reference_lags[0];
    foreach (reference_lags[k]) begin
      if (reference_lags[k] < low)
        low = reference_lags[k];
      if (reference_lags[k] > high)
        high = reference_lags[k];
    end
  endfunction

  // With RX running, m = 0 is the first RX sample after the second estimate, so its lag lies
  // somewhere in a window one RX period wide, and the synchronizers can move a lag at the edge of
  // that window by one period. A late RX sample may find a third estimate, one period further on.
  // A lag is therefore accepted from one period below the largest reference to two periods above
  // the smallest. The TX and RX clocks keep their phase, so lags differ by whole half RX periods
  // and 0.1 only covers rounding.
  function automatic void check_lag(string what, real lag);
    real low;
    real high;
    reference_range(low, high);
    note($sformatf("%s: lag %0.2f RX periods, references %0.2f to %0.2f", what, lag, low, high));
    if (lag < high - 1.1 || lag > low + 2.1)
      miss($sformatf("%s: sample m = 0 lags pair 1 by %0.2f RX periods, after a start event with RX running %0.2f to %0.2f",
                     what, lag, low, high));
  endfunction

  // Every overrun restarts once, and the host causes host_events more. Without RX the first
  // overrun comes within 12 RX cycles of the last sample and the next ones about every 8 pairs.
  // One in every 14 pairs is asked for, which leaves room for the latency of each restart.
  task automatic check_late_pairing(string what, input int in_from, input logic [31:0] earlier [$],
                                    input int host_events, input int gap);
    logic [31:0] later [$];
    int overruns;
    int restarts;
    u_msg.read_words(A_UNDERRUNS, 3, ST_OK, later);
    overruns = later[1] - earlier[1];
    restarts = later[2] - earlier[2];
    note($sformatf("%s: OVERRUNS +%0d, RESTARTS +%0d", what, overruns, restarts));
    expect_value($sformatf("%s: UNDERRUNS", what), earlier[0], later[0]);
    if (gap >= 12 && overruns < 1 + (gap - 12) / 7)
      miss($sformatf("%s: %0d overruns while TX ran %0d RX cycles without RX, expected at least %0d", what, overruns,
                     gap, 1 + (gap - 12) / 7));
    if (restarts != overruns + host_events)
      miss($sformatf("%s: OVERRUNS +%0d and RESTARTS +%0d, expected %0d restarts more than overruns", what,
                     overruns, restarts, host_events));
    if (!regime_open)
      return;
    if (board.regime[$].start_rx < in_from)
      miss($sformatf("%s: START_RX %0d is before RX sample %0d, the first one after RX came back", what,
                     board.regime[$].start_rx - rx_base, in_from - rx_base));
    else
      check_lag(what, pairing_lag());
  endtask

  task automatic run_rx_gap();
    im2c_tb_coef_set coefficients;
    logic [31:0] earlier [$];
    int in_from;
    watchdog_ps = $time + 64'd80_000_000;
    power_up();
    coefficients = random_set(6000, 70000);
    write_set(coefficients, ST_OK);
    host_commit();
    start_streams();

    // REFERENCE LAGS WITH RX RUNNING
    set_control(32'h3);
    set_control(32'h7);
    wait_pairing(64'd10_000_000);
    for (int round = 0; round < 4; round++) begin
      if (regime_open)
        reference_lags.push_back(pairing_lag());
      run_for(40 * rx_period_ps);
      check_outputs();
      if (round < 3) begin
        command_restart();
        wait_pairing(64'd10_000_000);
      end
    end
    if (reference_lags.size() < 4) begin
      miss($sformatf("%0d of 4 pairings with RX running began", reference_lags.size()));
      return;
    end
    begin
      real low;
      real high;
      reference_range(low, high);
      note($sformatf("lag after a start event with RX running: %0.2f to %0.2f RX periods", low, high));
      if (high - low > 1.1)
        miss($sformatf("lags from %0.2f to %0.2f RX periods after start events with RX running", low, high));
    end

    // RX GAPS WITH TX RUNNING
    // The gaps step from 12 to 59 RX cycles, a random one in each step of 6.
    for (int round = 0; round < 8; round++) begin
      int gap;
      gap = 12 + 6 * round + $urandom_range(5);
      poll_now();
      poll_now();
      u_msg.read_words(A_UNDERRUNS, 3, ST_OK, earlier);
      allow_restarts = 1;
      @(posedge clk_rx);
      #1;
      u_rx.hold = 1;
      repeat (gap) @(posedge clk_rx);
      #1;
      u_rx.hold = 0;
      in_from = u_rx.taken.size();
      wait_rx(60);
      wait_pairing(64'd10_000_000);
      allow_restarts = 0;
      check_late_pairing($sformatf("gap %0d of %0d RX cycles", round, gap), in_from, earlier, 0, gap);
      run_for(60 * rx_period_ps);
      check_outputs();
    end

    // RX STARTED AFTER A START EVENT
    // The start event comes from COMMAND.restart or from cancelling switched on, with TX running.
    for (int round = 0; round < 4; round++) begin
      int late;
      late = (round == 0) ? $urandom_range(3) : 4 + 12 * (round - 1) + $urandom_range(11);
      poll_now();
      poll_now();
      u_msg.read_words(A_UNDERRUNS, 3, ST_OK, earlier);
      if (round % 2 == 1) begin
        set_control(32'h3);
        poll_now();
        u_msg.read_words(A_UNDERRUNS, 3, ST_OK, earlier);
      end
      allow_restarts = 1;
      @(posedge clk_rx);
      #1;
      u_rx.hold = 1;
      if (round % 2 == 1)
        set_control(32'h7);
      else
        command_restart();
      repeat (late) @(posedge clk_rx);
      #1;
      u_rx.hold = 0;
      in_from = u_rx.taken.size();
      wait_rx(60);
      wait_pairing(64'd10_000_000);
      allow_restarts = 0;
      check_late_pairing($sformatf("RX %0d cycles after the start event", late), in_from, earlier, 1, 0);
      run_for(60 * rx_period_ps);
      check_outputs();
    end
    if (board.cancelled < 1000)
      miss($sformatf("only %0d cancelled samples checked", board.cancelled));
  endtask

  // RESET OVERLAP RUN
  // Classes of a TX or RX reset against a core reset, by the edges of its own clock from the
  // core release edge to its assertion edge.
  localparam int OVERLAP_INSIDE = 0;
  localparam int OVERLAP_EITHER = 1;
  localparam int OVERLAP_LATER  = 2;

  function automatic int overlap_class(int domain, longint core_release, longint assertion);
    longint period;
    longint first;
    longint low;
    longint high;
    period = clock_period(domain);
    first = edge_after(domain, core_release);
    if (assertion < first)
      high = 0;
    else
      high = (assertion - first) / period + 1;
    low = high;

    // An own edge within a picosecond of the core release edge could fall on either side of it.
    if (first - core_release <= 1)
      low = high - 1;
    if (core_release - (first - period) <= 1)
      high = low + 1;
    if (high <= 1)
      return OVERLAP_INSIDE;
    if (low >= 3)
      return OVERLAP_LATER;
    return OVERLAP_EITHER;
  endfunction

  task automatic run_reset_overlap();
    logic [31:0] counts [$];
    logic [31:0] value;
    int seen [3][2];
    watchdog_ps = $time + 64'd120_000_000;
    power_up();
    start_streams();
    wait_rx(20);
    u_msg.read_words(A_UNDERRUNS, 3, ST_OK, counts);
    expect_value("RESTARTS after power-up", 0, counts[2]);
    foreach (seen[c, r])
      seen[c][r] = 0;

    // Rounds 0 to 15 move the RX pin, 16 to 31 the TX pin, each from before the core pin falls to
    // a few of its own cycles after the core release, and rounds 32 to 37 assert both inside the
    // window and release TX while RX is still low.
    for (int round = 0; round < 38; round++) begin
      bit use_tx;
      bit use_rx;
      longint core_fall;
      longint core_rise;
      longint core_release;
      longint fall [3];
      longint rise [3];
      longint assertion [3];
      int expected [3];
      int verdict;
      int low;
      int high;
      longint last_rise;
      string text;
      use_rx = (round < 16) || (round >= 32);
      use_tx = (round >= 16);

      // PIN TIMES
      core_fall = mid_cycle_at(0, $time + 40 * core_period_ps);
      core_rise = core_fall + CORE_RESET_CYCLES * core_period_ps;
      core_release = edge_after(0, edge_after(0, core_rise));
      for (int d = 1; d < 3; d++) begin
        longint low;
        longint high;
        longint target;
        longint release_at;
        if (d == 1 ? !use_tx : !use_rx)
          continue;
        low = core_fall - 20 * core_period_ps;
        high = core_release + 6 * clock_period(d);
        if (round >= 32) begin
          high = core_release;
          target = low + $urandom_range(int'(high - low));
        end else begin
          target = low + (high - low) * (round % 16) / 16 + $urandom_range(int'((high - low) / 16));
        end
        fall[d] = mid_cycle_at(d, target);
        assertion[d] = edge_after(d, edge_after(d, fall[d]));
        expected[d] = overlap_class(d, core_release, assertion[d]);
        if (round >= 32 && d == 1)
          release_at = core_release + $urandom_range(20, 150) * core_period_ps;
        else if (round >= 32)
          release_at = rise[1] + $urandom_range(60, 250) * core_period_ps;
        else
          release_at = core_release + $urandom_range(100, 400) * core_period_ps;
        if (release_at < fall[d] + reset_cycles[d] * clock_period(d))
          release_at = fall[d] + reset_cycles[d] * clock_period(d);
        rise[d] = mid_cycle_at(d, release_at + clock_period(d));
      end

      // PINS
      fork
        begin
          #(core_fall - $time);
          rst_core_n = 1'b0;
          #(core_rise - $time);
          rst_core_n = 1'b1;
        end
        if (use_tx) begin
          #(fall[1] - $time);
          rst_tx_n = 1'b0;
          #(rise[1] - $time);
          rst_tx_n = 1'b1;
        end
        if (use_rx) begin
          #(fall[2] - $time);
          rst_rx_n = 1'b0;
          #(rise[2] - $time);
          rst_rx_n = 1'b1;
        end
      join
      last_rise = core_rise;
      if (use_tx && rise[1] > last_rise)
        last_rise = rise[1];
      if (use_rx && rise[2] > last_rise)
        last_rise = rise[2];
      #(edge_after(2, edge_after(2, last_rise)) - $time);
      repeat (300) @(posedge clk_core);

      // VERDICT
      // Each later reset counts once and each one at the second edge may count. Two of them count
      // as one if their flushes end while one restart is being prepared.
      verdict = OVERLAP_INSIDE;
      low = 0;
      high = 0;
      text = "";
      for (int d = 1; d < 3; d++)
        if (d == 1 ? use_tx : use_rx) begin
          if (expected[d] > verdict)
            verdict = expected[d];
          if (expected[d] == OVERLAP_LATER)
            low = 1;
          if (expected[d] != OVERLAP_INSIDE)
            high++;
          text = {text, $sformatf(" %s pin low from %0d to %0d core cycles after the core release edge, assertion edge %0d after it,",
                                  d == 1 ? "TX" : "RX", (fall[d] - core_release) / core_period_ps,
                                  (rise[d] - core_release) / core_period_ps,
                                  (assertion[d] - edge_after(d, core_release)) / clock_period(d) + 1)};
        end
      u_msg.read_words(A_UNDERRUNS, 3, ST_OK, counts);
      read_reg(A_PAIR_INDEX, value);
      note($sformatf("round %0d:%s RESTARTS %0d, PAIR_INDEX %0d", round, text, counts[2], value));
      seen[verdict][counts[2] != 0]++;
      expect_value($sformatf("round %0d: UNDERRUNS", round), 0, counts[0]);
      expect_value($sformatf("round %0d: OVERRUNS", round), 0, counts[1]);
      if (verdict == OVERLAP_INSIDE && counts[2] != 0)
        miss($sformatf("round %0d:%s RESTARTS %0d, expected 0 for a reset that overlaps the core reset", round,
                       text, counts[2]));
      else if (counts[2] < low || counts[2] > high)
        miss($sformatf("round %0d:%s RESTARTS %0d, expected %0d to %0d", round, text, counts[2], low, high));
    end
    note($sformatf("inside the window %0d rounds read 0 and %0d read 1, later resets %0d and %0d, at the second edge %0d and %0d",
                   seen[OVERLAP_INSIDE][0], seen[OVERLAP_INSIDE][1], seen[OVERLAP_LATER][0], seen[OVERLAP_LATER][1],
                   seen[OVERLAP_EITHER][0], seen[OVERLAP_EITHER][1]));
    if (seen[OVERLAP_INSIDE][0] + seen[OVERLAP_INSIDE][1] < 16 || seen[OVERLAP_LATER][0] + seen[OVERLAP_LATER][1] < 4)
      miss("the sweep put too few rounds inside the window or after it");
  endtask

  // WATCHDOG
  initial begin
    #1;
    forever begin
      #(1000000);
      if ($time > watchdog_ps && !finished) begin
        miss($sformatf("watchdog: the run did not end within %0d us", watchdog_ps / 1000000));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    int total;
    #1;
    if (finished)
      return;
    total = errors + u_msg.errors + u_out.errors + board.errors;
    $display("SUMMARY %s: %0d RX out checked (%0d cancelled, %0d raw, %0d at start events), %0d misses",
             run, board.checked, board.cancelled, board.raw, board.either, total);
    finished = 1;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Each run is its own process.
  initial begin
    wait (started);
    if (run == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run == "burst") begin
      run_burst();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run == "reset_core") begin
      run_reset_alone(0);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run == "reset_tx") begin
      run_reset_alone(1);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run == "reset_rx") begin
      run_reset_alone(2);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run == "reset_all") begin
      run_reset_all();
      next_part();
      run_reset_overlap();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run == "tx_switch") begin
      run_tx_switch();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run == "gated_writes") begin
      run_gated_writes();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run == "snapshot_commit") begin
      run_snapshot_commit();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run == "adapt_edges") begin
      run_adapt_edges();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run == "fifo_faults") begin
      run_fifo_faults();
      next_part();
      run_rx_gap();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run == "rx_gap") begin
      run_rx_gap();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run == "reset_overlap") begin
      run_reset_overlap();
      finish_run();
    end
  end

  initial begin
    real period_ns;
    core_period_ps = 1111;
    tx_period_ps = TX_PERIOD_PS;
    rx_period_ps = RX_PERIOD_PS;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = int'(period_ns * 1000.0);
    core_phase_ps = $urandom_range(core_period_ps - 1);
    tx_phase_ps = $urandom_range(tx_period_ps - 1);
    rx_phase_ps = $urandom_range(rx_period_ps - 1);
    void'($value$plusargs("core_phase_ps=%d", core_phase_ps));
    void'($value$plusargs("tx_phase_ps=%d", tx_phase_ps));
    void'($value$plusargs("rx_phase_ps=%d", rx_phase_ps));
    rst_core_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_rx_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    errors = 0;
    finished = 0;
    started = 0;
    tx_feed = 0;
    rx_feed = 0;
    tx_mode = TX_RANDOM;
    rx_mode = RX_RANDOM;
    tx_amplitude[0] = 20000;
    tx_amplitude[1] = 20000;
    rx_serial = $urandom_range(65535);
    tx_next = 0;
    rx_next = 0;
    noise_amplitude = 0;
    truth_lag = 0;
    vector_tx_count = 0;
    vector_rx_count = 0;
    allow_restarts = 0;
    engine_commits = 0;
    poll_out_mark = 0;
    poll_out_older = 0;
    out_offset = 0;
    rx_base = 0;
    tx_base = 0;
    tx_base_unknown = 0;
    tx_search_low = 0;
    tx_base_before = 0;
    rx_base_before = 0;
    tx_search_high = 0;
    watchdog_ps = 64'd400_000_000;
    if (!$value$plusargs("test=%s", run))
      run = "workload";
    board = new(run);
    forget_block();
    $display("RUN %s: clk_core %0d ps, clk_tx %0d ps, clk_rx %0d ps, phases +core_phase_ps=%0d +tx_phase_ps=%0d +rx_phase_ps=%0d",
             run, core_period_ps, tx_period_ps, rx_period_ps, core_phase_ps, tx_phase_ps, rx_phase_ps);
    if (!(run inside {"workload", "burst", "latency", "reset_core", "reset_tx", "reset_rx", "reset_all", "tx_switch", "gated_writes", "snapshot_commit", "adapt_edges", "rx_gap", "reset_overlap", "fifo_faults"})) begin
      miss($sformatf("no run named %s", run));
      finish_run();
    end
    started = 1;
  end

endmodule
