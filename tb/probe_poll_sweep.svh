  // POLL SWEEP
  // Spliced into a copy of the testbench as its run poll_sweep. It places start events, the first
  // pair and first RX sample of a pairing, and commits at every point of the poll's reads, and
  // compares each pairing that the testbench records with the block's registers.
  longint sweep_edge = 0;
  longint sweep_restart_edge = 0;            // edge at which RESTARTS last moved
  longint sweep_pair_edge = 0;               // edge at which START_PAIR last moved
  longint sweep_rise_edge = 0;               // edge at which STATUS.pairing last rose
  longint sweep_commit_edge = 0;             // edge at which COMMIT_COUNT last moved
  longint sweep_beat [$];                    // edges of the beats of each full status read
  int     sweep_reads = 0;
  longint sweep_read_edge [$][19];
  int     sweep_wrong = 0;
  int     sweep_right = 0;
  int     sweep_points [string];
  logic   sweep_pairing_q = 0;
  logic [31:0] sweep_restarts_q = 0;
  logic [31:0] sweep_start_pair_q = 0;
  logic [31:0] sweep_commits_q = 0;
  longint sweep_beat_edge [$];               // every read beat, with its address
  logic [15:0] sweep_beat_address [$];

  // Beats of full reads of STATUS to PAIR_INDEX, and the edges at which the registers move, both
  // sampled mid-cycle. A beat formed after edge e reads what moved at e or earlier.
  always @(negedge clk_core) begin
    longint edges [19];
    sweep_edge++;
    if (dut.u_control.restarts_q != sweep_restarts_q)
      sweep_restart_edge = sweep_edge - 1;
    if (dut.u_control.start_pair_q != sweep_start_pair_q)
      sweep_pair_edge = sweep_edge - 1;
    if (dut.u_kernel.pairing && !sweep_pairing_q)
      sweep_rise_edge = sweep_edge - 1;
    if (dut.u_control.commit_count_q != sweep_commits_q)
      sweep_commit_edge = sweep_edge - 1;
    sweep_restarts_q = dut.u_control.restarts_q;
    sweep_start_pair_q = dut.u_control.start_pair_q;
    sweep_pairing_q = dut.u_kernel.pairing;
    sweep_commits_q = dut.u_control.commit_count_q;
    if (dut.u_control.r1_valid && dut.u_control.r1_read) begin
      logic [15:0] address;
      address = dut.u_control.r1_word[15:0];
      sweep_beat_edge.push_back(sweep_edge - 1);
      sweep_beat_address.push_back(address);
      if (address == A_STATUS)
        sweep_beat.delete();
      if (address >= A_STATUS && address <= A_PAIR_INDEX && address == A_STATUS + sweep_beat.size())
        sweep_beat.push_back(sweep_edge - 1);
      if (address == A_PAIR_INDEX && sweep_beat.size() == 19) begin
        foreach (edges[k])
          edges[k] = sweep_beat[k];
        sweep_read_edge.push_back(edges);
      end
    end
  end

  // The point of the first full read whose PAIR_INDEX beat sees a register that moved at edge e
  function automatic string sweep_place(longint e, longint from_edge);
    foreach (sweep_read_edge[r]) begin
      longint b [19];
      b = sweep_read_edge[r];
      if (b[0] < from_edge || b[18] < e)
        continue;
      if (e <= b[0])
        return "before STATUS";
      if (e <= b[A_START_PAIR - A_STATUS])
        return "STATUS to START_PAIR";
      if (e <= b[A_START_RX - A_STATUS])
        return "START_PAIR to START_RX";
      if (e <= b[A_RESTARTS - A_STATUS])
        return "START_RX to RESTARTS";
      return "RESTARTS to PAIR_INDEX";
    end
    return "no read";
  endfunction

  function automatic string sweep_word(logic [15:0] address);
    case (address)
      A_STATUS: return "STATUS";
      A_COMMIT_INDEX: return "COMMIT_INDEX";
      A_COMMIT_COUNT: return "COMMIT_COUNT";
      A_START_PAIR: return "START_PAIR";
      A_START_RX: return "START_RX";
      A_RESTARTS: return "RESTARTS";
      A_PAIR_INDEX: return "PAIR_INDEX";
      default: return $sformatf("word 0x%02h", address);
    endcase
  endfunction

  // The read and word whose beat first sees a register moved at edge e. A read begins at a beat
  // that does not follow the previous address.
  function automatic string sweep_where(longint e, longint from_edge);
    int first;
    first = 0;
    foreach (sweep_beat_edge[k]) begin
      if (k == 0 || sweep_beat_address[k] != sweep_beat_address[k - 1] + 16'd1)
        first = k;
      if (sweep_beat_edge[k] >= e && sweep_beat_edge[k] >= from_edge) begin
        string kind;
        if (sweep_beat_address[first] == A_COMMIT_INDEX)
          kind = "commit read again";
        else if (sweep_beat_address[first] == A_STATUS)
          kind = "status read";
        else
          kind = "other read";
        return $sformatf("%s, before %s", kind, sweep_word(sweep_beat_address[k]));
      end
    end
    return "no read";
  endfunction

  // Polls poll_at ps from now and releases TX action_at ps from now (never when negative)
  task automatic sweep_poll_around(input longint poll_at, input longint action_at);
    fork
      begin
        if (poll_at > 0)
          #(poll_at);
        poll_now();
      end
      begin
        if (action_at >= 0) begin
          #(action_at);
          u_tx.hold = 0;
        end
      end
    join
  endtask

  // Each new pairing on the board against the block's start registers at that time
  int sweep_regimes_seen = 0;
  always @(negedge clk_core) begin
    if (run == "poll_sweep" && board != null && board.regime.size() > sweep_regimes_seen) begin
      int pair_port;
      int rx_port;
      sweep_regimes_seen = board.regime.size();
      pair_port = board.regime[$].start_pair - tx_base;
      rx_port = board.regime[$].start_rx - rx_base;
      if (pair_port == dut.u_control.start_pair_q && rx_port == dut.u_control.start_rx_q && dut.u_kernel.pairing) begin
        sweep_right++;
        $display("SWEEP record %0d: START_PAIR %0d, START_RX %0d, as the block: right", sweep_regimes_seen - 1,
                 pair_port, rx_port);
      end else begin
        sweep_wrong++;
        $display("SWEEP record %0d: START_PAIR %0d, START_RX %0d, the block %0d, %0d (pairing %0b): WRONG",
                 sweep_regimes_seen - 1, pair_port, rx_port, dut.u_control.start_pair_q, dut.u_control.start_rx_q,
                 dut.u_kernel.pairing);
      end
    end
  end

  task automatic sweep_wait_edges(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic sweep_report(input string part, input int trial, input longint from_edge, input int errors_before,
                              input int wrong_before);
    string restart_point;
    string pair_point;
    string rise_point;
    restart_point = sweep_place(sweep_restart_edge, from_edge);
    pair_point = sweep_place(sweep_pair_edge, from_edge);
    rise_point = sweep_place(sweep_rise_edge, from_edge);
    $display("SWEEP %s %0d: start event (RESTARTS at edge %0d) %s; first pair (START_PAIR at edge %0d) %s; first RX sample (STATUS.pairing at edge %0d) %s; %0d misses, %s",
             part, trial, sweep_restart_edge, restart_point, sweep_pair_edge, pair_point, sweep_rise_edge, rise_point,
             errors + board.errors - errors_before, (sweep_wrong > wrong_before) ? "WRONG" : "right");
    sweep_points[{part, " start event ", restart_point}]++;
    sweep_points[{part, " first pair ", pair_point}]++;
    sweep_points[{part, " first RX ", rise_point}]++;
  endtask

  task automatic run_poll_sweep();
    im2c_tb_coef_set coefficients;
    int trials;
    trials = 30;
    void'($value$plusargs("trials=%d", trials));
    watchdog_ps = 64'd8_000_000_000;
    power_up();
    coefficients = random_set(6000, 70000);
    write_set(coefficients, ST_OK);
    host_commit();
    start_streams();
    set_control(32'h3);
    set_control(32'h7);
    wait_pairing(64'd10_000_000);
    run_for(40 * rx_period_ps);
    allow_restarts = 1;

    // A: START EVENT
    // TX is held until an RX sample empties the estimate queue. The next sample underruns one RX
    // period later, and the poll starts from a few edges after that to 20 edges before it.
    for (int trial = 0; trial < trials; trial++) begin
      longint from_edge;
      int errors_before;
      int wrong_before;
      from_edge = sweep_edge;
      errors_before = errors + board.errors;
      wrong_before = sweep_wrong;
      u_tx.hold = 1;
      while (!(dut.u_kernel.occupancy == 1 && dut.u_kernel.rx_take && dut.u_kernel.pairing && !dut.u_kernel.push))
        @(negedge clk_core);
      sweep_poll_around(rx_period_ps + (4 - trial) * core_period_ps, -1);
      sweep_wait_edges(40);
      poll_now();
      u_tx.hold = 0;
      wait_pairing(64'd10_000_000);
      run_for(30 * rx_period_ps);
      check_outputs();
      sweep_report("A", trial, from_edge, errors_before, wrong_before);
    end

    // B: FIRST PAIR
    // After an underrun with TX held, the first pair reaches the filter about 13 edges after the
    // release, which comes at a TX edge. The poll starts from 14 edges before the release to 15
    // after it.
    for (int trial = 0; trial < trials; trial++) begin
      longint from_edge;
      int errors_before;
      int wrong_before;
      from_edge = sweep_edge;
      errors_before = errors + board.errors;
      wrong_before = sweep_wrong;
      u_tx.hold = 1;
      while (!(dut.u_kernel.occupancy == 0 && !dut.u_kernel.pairing && dut.u_control.restart_pending == 0
               && dut.u_control.restarts_q != known_restarts))
        @(negedge clk_core);
      sweep_wait_edges(30);
      poll_now();
      @(posedge clk_tx);
      #1;
      sweep_poll_around(2 * tx_period_ps + (trial - 14) * core_period_ps, 2 * tx_period_ps);
      wait_pairing(64'd10_000_000);
      run_for(30 * rx_period_ps);
      check_outputs();
      sweep_report("B", trial, from_edge, errors_before, wrong_before);
    end

    // C: FIRST RX SAMPLE
    // Once a sample has passed with one estimate waiting, the next one, an RX period later, finds
    // two and begins pairing. The poll starts from a few edges after that to 20 edges before it.
    for (int trial = 0; trial < trials; trial++) begin
      longint from_edge;
      int errors_before;
      int wrong_before;
      from_edge = sweep_edge;
      errors_before = errors + board.errors;
      wrong_before = sweep_wrong;
      u_tx.hold = 1;
      while (!(dut.u_kernel.occupancy == 0 && !dut.u_kernel.pairing && dut.u_control.restart_pending == 0
               && dut.u_control.restarts_q != known_restarts))
        @(negedge clk_core);
      sweep_wait_edges(30);
      poll_now();
      u_tx.hold = 0;
      while (!(dut.u_kernel.occupancy == 1 && dut.u_kernel.rx_take && !dut.u_kernel.pairing && !dut.u_kernel.push))
        @(negedge clk_core);
      sweep_poll_around(rx_period_ps + (4 - trial) * core_period_ps, -1);
      wait_pairing(64'd10_000_000);
      run_for(30 * rx_period_ps);
      check_outputs();
      sweep_report("C", trial, from_edge, errors_before, wrong_before);
    end

    // D: COMMIT AND START EVENT BETWEEN TWO POLLS
    // An adaptation commit, then CONTROL turning cancelling on. In the reverse order the start
    // event comes once the update has ended, and its commit follows at pair 0 of the new grid.
    allow_restarts = 0;
    engine_commits = 1;
    for (int order = 0; order < 2; order++) begin
      longint from_edge;
      int errors_before;
      int wrong_before;
      logic [31:0] commits;
      from_edge = sweep_edge;
      errors_before = errors + board.errors;
      wrong_before = sweep_wrong;
      set_control(32'hB);
      run_for(40 * rx_period_ps);
      commits = dut.u_control.commit_count_q;
      if (order == 0) begin
        while (dut.u_control.commit_count_q == commits)
          @(negedge clk_core);
      end else begin
        while (!(dut.u_control.adapt_commit_pending && !dut.u_control.update_active))
          @(negedge clk_core);
      end
      set_control(32'hF);
      wait_pairing(64'd10_000_000);
      while (dut.u_control.commit_count_q == commits)
        run_for(10 * rx_period_ps);
      run_for(60 * rx_period_ps);
      check_outputs();
      $display("SWEEP D %0d: commit at edge %0d (COMMIT_INDEX %0d), start event at edge %0d, commit %s the start event; %0d misses, %s",
               order, sweep_commit_edge, dut.u_control.commit_index_q, sweep_restart_edge,
               (sweep_commit_edge < sweep_restart_edge) ? "before" : "after", errors + board.errors - errors_before,
               (sweep_wrong > wrong_before) ? "WRONG" : "right");
      set_control(32'h3);
      run_for(20 * rx_period_ps);
    end

    // E: COMMIT, THEN A START EVENT ACROSS THE POLL AND ITS READS AGAIN
    // With a pairing open and adaptation on, TX is held after each commit. The sample that finds
    // the queue empty underruns, and the poll that first sees the commit starts 2 edges earlier
    // against it every second trial, placed from the queue three or one RX periods after the hold.
    // A last case holds TX while a commit waits for its grid point, so the start event comes first
    // and the commit follows at pair 0.
    allow_restarts = 1;
    set_control(32'hF);
    wait_pairing(64'd10_000_000);
    for (int trial = 0; trial <= 2 * trials; trial++) begin
      longint from_edge;
      int errors_before;
      int wrong_before;
      logic [31:0] commits;
      longint lead;
      int offset;
      offset = trial / 2;
      from_edge = sweep_edge;
      errors_before = errors + board.errors;
      wrong_before = sweep_wrong;
      run_for(20 * rx_period_ps);
      commits = dut.u_control.commit_count_q;
      if (trial < 2 * trials) begin
        while (dut.u_control.commit_count_q == commits)
          @(negedge clk_core);
      end else begin
        while (!(dut.u_control.adapt_commit_pending && !dut.u_control.update_active && dut.u_kernel.pairing))
          @(negedge clk_core);
      end
      u_tx.hold = 1;
      sweep_wait_edges((trial % 2 == 0 ? 3 : 1) * rx_period_ps / core_period_ps);
      lead = -1;
      while (lead < 0) begin
        int waiting;
        while (!dut.u_kernel.rx_take)
          @(negedge clk_core);
        waiting = dut.u_kernel.occupancy;
        if (trial == 2 * trials || waiting == 0)
          lead = 0;
        else
          lead = waiting * rx_period_ps + (6 - 2 * offset) * core_period_ps;
        @(negedge clk_core);
      end
      sweep_poll_around(lead, -1);
      sweep_wait_edges(60);
      poll_now();
      u_tx.hold = 0;
      wait_pairing(64'd10_000_000);
      run_for(30 * rx_period_ps);
      check_outputs();
      sweep_points[{"E start event ", sweep_where(sweep_restart_edge, from_edge)}]++;
      $display("SWEEP E %0d: commit at edge %0d (COMMIT_INDEX %0d), start event at edge %0d (%s), commit %s it; %0d misses, %s",
               trial, sweep_commit_edge, dut.u_control.commit_index_q, sweep_restart_edge,
               sweep_where(sweep_restart_edge, from_edge), (sweep_commit_edge < sweep_restart_edge) ? "before" : "after",
               errors + board.errors - errors_before, (sweep_wrong > wrong_before) ? "WRONG" : "right");
    end

    foreach (sweep_points[point])
      $display("SWEEP point %s: %0d", point, sweep_points[point]);
    $display("SWEEP %0d pairings recorded right, %0d wrong", sweep_right, sweep_wrong);
  endtask

  initial begin
    wait (started);
    if (run == "poll_sweep") begin
      run_poll_sweep();
      finish_run();
    end
  end
