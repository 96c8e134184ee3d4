`timescale 1ps / 1ps

// Unit testbench of the ingress and the egress, joined as in the top, with a stand-in kernel.
module ingress_egress_unit_tb;

  localparam int CORE_PS = 1111;
  localparam int RX_PS   = 16276;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int TX_RESET_CYCLES   = 8;
  localparam int RX_RESET_CYCLES   = 8;
  localparam logic [31:0] CANCEL_MASK = 32'h8421_1248;

  int    tx_ps = 8138;
  string test;
  int    seed = 1;
  int    errors = 0;
  bit    debug = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 100) begin
      $display("%t ERROR %s", $time, what);
    end
  endtask

  // CLOCKS
  logic clk_core = 0;
  logic clk_tx = 0;
  logic clk_rx = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tx_ps=%d", tx_ps));
    void'($urandom(seed));
    debug = $test$plusargs("debug");
    fork
      begin
        #($urandom_range(CORE_PS));
        forever begin
          clk_core = 1;
          #(CORE_PS / 2);
          clk_core = 0;
          #(CORE_PS - CORE_PS / 2);
        end
      end
      begin
        #($urandom_range(tx_ps));
        forever begin
          clk_tx = 1;
          #(tx_ps / 2);
          clk_tx = 0;
          #(tx_ps - tx_ps / 2);
        end
      end
      begin
        #($urandom_range(RX_PS));
        forever begin
          clk_rx = 1;
          #(RX_PS / 2);
          clk_rx = 0;
          #(RX_PS - RX_PS / 2);
        end
      end
    join_none
  end

  // RESETS
  logic rst_core_n = 0;
  logic rst_tx_n = 0;
  logic rst_rx_n = 0;
  logic core_reset;
  logic tx_reset;
  logic rx_reset;

  im2c_reset_sync u_core_sync (.clk(clk_core), .rst_n_raw(rst_core_n), .reset_out(core_reset));
  im2c_reset_sync u_tx_sync   (.clk(clk_tx),   .rst_n_raw(rst_tx_n),   .reset_out(tx_reset));
  im2c_reset_sync u_rx_sync   (.clk(clk_rx),   .rst_n_raw(rst_rx_n),   .reset_out(rx_reset));

  // DUT
  logic        tx_tvalid = 0;
  logic [63:0] tx_tdata = '0;
  logic        rx_in_tvalid = 0;
  logic [31:0] rx_in_tdata = '0;
  logic [6:0]  delay = '0;
  logic        restart = 0;
  logic        pair_valid;
  logic [63:0] pair_data;
  logic [31:0] pair_read_count;
  logic        rx_valid;
  logic [31:0] rx_data;
  logic [31:0] rx_index;
  logic        tx_flush_event;
  logic        rx_flush_event;
  logic        tx_drop;
  logic        rx_drop;
  logic        cancel_valid = 0;
  logic [31:0] cancel_data = '0;
  logic        use_cancel = 0;
  logic        rx_out_tvalid;
  logic [31:0] rx_out_tdata;
  logic        egress_flush_event;
  logic        egress_drop;

  im2c_ingress u_ingress (.*);

  im2c_egress u_egress (
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .clk_rx             (clk_rx),
    .rx_reset           (rx_reset),
    .raw_valid          (rx_valid),
    .raw_data           (rx_data),
    .cancel_valid       (cancel_valid),
    .cancel_data        (cancel_data),
    .use_cancel         (use_cancel),
    .rx_out_tvalid      (rx_out_tvalid),
    .rx_out_tdata       (rx_out_tdata),
    .egress_flush_event (egress_flush_event),
    .egress_drop        (egress_drop)
  );

  // TEST CONTROLS
  int  tx_percent = 0;
  int  rx_percent = 0;
  int  cancel_percent = 50;       // chance that the stand-in kernel has an estimate
  bit  exact = 1;                 // no reset in this phase

  // TX SOURCE
  // Pair data is {~seq, seq}, so every pair names the beat it came from.
  int unsigned tx_seq = 1;
  int unsigned tx_base = 0;       // seq of read index 0 since the last flush, 0 while unknown
  bit          tx_forbidden [int unsigned];
  bit          tx_pending_base = 0;
  bit          tx_presented = 0;
  int unsigned tx_presented_seq = 0;
  bit          tx_reset_before = 1;
  int          tx_pushes = 0;

  function automatic logic [63:0] tx_word(int unsigned seq);
    return {~seq, seq};
  endfunction

  initial begin
    forever begin
      @(posedge clk_tx);
      #100;
      if (tx_presented) begin
        tx_pushes++;
        if (tx_reset_before || tx_reset) begin
          tx_forbidden[tx_presented_seq] = 1;
        end else if (tx_pending_base) begin
          tx_base = tx_presented_seq;
          if (debug) $display("%t TX base %0d", $time, tx_base);
          tx_pending_base = 0;
        end
      end
      tx_reset_before = tx_reset;
      #100;
      tx_presented = $urandom_range(99) < tx_percent;
      tx_tvalid = tx_presented;
      if (tx_presented) begin
        tx_presented_seq = tx_seq;
        tx_tdata = tx_word(tx_seq);
        tx_seq++;
      end
    end
  end

  // RX SOURCE
  // Sample data is a hash of its serial number, kept by port index for the checks.
  int unsigned rx_serial = 1;
  int unsigned rx_port_index = 0;
  logic [31:0] rx_sent [int unsigned];      // by port index since the last RX reset
  logic [31:0] rx_sent_old [int unsigned];  // the epoch before, until its flush has ended
  time         rx_sent_time [logic [31:0]]; // by sample, the edge that took it
  bit          rx_forbidden [logic [31:0]];
  bit          rx_presented = 0;
  logic [31:0] rx_presented_data;
  bit          rx_reset_before = 1;
  int          rx_pushes = 0;
  bit          rx_probe = 0;
  logic [31:0] rx_probe_data = '0;

  function automatic logic [31:0] rx_sample(int unsigned serial);
    logic [31:0] value;
    value = serial * 32'h9E37_79B1;
    return value ^ (value >> 15);
  endfunction

  initial begin
    forever begin
      @(posedge clk_rx);
      #100;
      if (rx_presented) begin
        rx_pushes++;
        if (rx_reset_before || rx_reset) begin
          rx_forbidden[rx_presented_data] = 1;
        end else begin
          rx_sent[rx_port_index] = rx_presented_data;
          rx_sent_time[rx_presented_data] = $time - 100;
          rx_port_index++;
        end
      end
      if (rx_reset) begin
        rx_port_index = 0;
      end
      rx_reset_before = rx_reset;
      #100;
      rx_presented = rx_probe || ($urandom_range(99) < rx_percent);
      rx_in_tvalid = rx_presented;
      if (rx_presented) begin
        rx_presented_data = rx_sample(rx_serial);
        rx_serial++;
        rx_in_tdata = rx_presented_data;
        if (rx_probe) begin
          rx_probe_data = rx_presented_data;
          rx_probe = 0;
        end
      end
    end
  end

  // No output is judged before the reset of its clock has acted once, which is certain only
  // after the first few edges of a random start.
  bit rx_reset_seen = 0;
  bit core_reset_seen = 0;
  always @(posedge clk_rx) if (rx_reset && $time > 3 * RX_PS) rx_reset_seen = 1;
  always @(posedge clk_core) if (core_reset && $time > 3 * CORE_PS) core_reset_seen = 1;

  // STAND-IN KERNEL
  // cancel_data is the raw sample XOR a mask, three cycles after raw_valid, and only for some
  // samples; the expected RX out word follows the rule of the egress select.
  logic        raw_valid_1;
  logic        raw_valid_2;
  logic [31:0] raw_data_1;
  logic [31:0] raw_data_2;
  logic        use_1;
  logic        use_2;
  logic        use_3;
  logic [31:0] expect_queue [$];
  time         expect_time [$];
  time         episode_start = 0;
  bit          episode_open = 0;
  time         stale_before = 0;      // words queued before this time must not leave any more

  always @(posedge clk_core) begin
    raw_valid_1 <= rx_valid;
    raw_valid_2 <= raw_valid_1;
    raw_data_1 <= rx_data;
    raw_data_2 <= raw_data_1;
    use_1 <= use_cancel;
    use_2 <= use_1;
    use_3 <= use_2;
    if (raw_valid_2) begin
      cancel_valid <= $urandom_range(99) < cancel_percent;
      cancel_data <= raw_data_2 ^ CANCEL_MASK;
    end else begin
      cancel_valid <= $urandom_range(99) < 5;
      cancel_data <= $urandom;
    end
  end

  // The word of each raw sample is known when cancel_valid is, in its third cycle.
  logic raw_valid_3;
  logic [31:0] raw_data_3;
  always @(posedge clk_core) begin
    raw_valid_3 <= raw_valid_2;
    raw_data_3 <= raw_data_2;
  end

  initial begin
    forever begin
      @(posedge clk_core);
      #50;
      if (raw_valid_3 && !core_reset && core_reset_seen) begin
        expect_queue.push_back((use_3 && cancel_valid) ? raw_data_3 ^ CANCEL_MASK : raw_data_3);
        expect_time.push_back($time);
        if (debug && expect_queue.size() < 3 && $time < 2_000_000) $display("%t expect %h", $time, expect_queue[$]);
      end
      if ($urandom_range(99) < 2) begin
        use_cancel = !use_cancel;
      end
    end
  end

  // RX CHECKS IN THE CORE
  int unsigned rx_next_index = 0;
  int          rx_reads = 0;
  bit          rx_index_known = 1;

  always @(posedge clk_core) begin
    #200;
    if (rx_valid && core_reset_seen) begin
      rx_reads++;
      if (core_reset) fail("rx_valid in core reset");
      if (rx_forbidden.exists(rx_data)) fail($sformatf("RX sample %h taken in reset reached the core", rx_data));
      if (!(rx_sent.exists(rx_index) && rx_sent[rx_index] == rx_data) &&
          !(rx_sent_old.exists(rx_index) && rx_sent_old[rx_index] == rx_data)) begin
        fail($sformatf("RX index %0d with sample %h, not one sent since the last flush", rx_index, rx_data));
      end
      if (rx_index_known && rx_index < rx_next_index) begin
        fail($sformatf("RX index %0d after %0d", rx_index, rx_next_index));
      end
      if (exact && rx_index_known && rx_index != rx_next_index) begin
        fail($sformatf("RX index %0d where %0d was due", rx_index, rx_next_index));
      end
      rx_next_index = rx_index + 1;
      rx_index_known = 1;
    end
    if (rx_flush_event) begin
      rx_index_known = 0;
      rx_sent_old.delete();
    end
  end

  // RX OUT CHECKS AND LATENCY
  int rx_outs = 0;
  int latency_min = 1000;
  int latency_max = 0;
  bit rx_out_probe_seen = 0;

  initial begin
    forever begin
      @(posedge clk_rx);
      #150;
      if (rx_reset_seen && $isunknown(rx_out_tvalid)) begin
        fail("rx_out_tvalid unknown");
      end
      if (rx_out_tvalid && rx_reset_seen) begin
        logic [31:0] raw;
        int latency;
        rx_outs++;
        if (rx_reset) fail("rx_out_tvalid in RX reset");
        // the receiver takes the beat at the next edge
        raw = rx_sent_time.exists(rx_out_tdata) ? rx_out_tdata : rx_out_tdata ^ CANCEL_MASK;
        if (!rx_sent_time.exists(raw)) begin
          fail($sformatf("RX out %h was never sent", rx_out_tdata));
        end else begin
          latency = ($time - 150 + RX_PS - rx_sent_time[raw] + RX_PS / 2) / RX_PS;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (raw == rx_probe_data) rx_out_probe_seen = 1;
        end
        if (rx_forbidden.exists(raw)) fail($sformatf("RX out %h was taken in reset", raw));
        while (!exact && expect_queue.size() > 0 && expect_queue[0] != rx_out_tdata) begin
          void'(expect_queue.pop_front());
          void'(expect_time.pop_front());
        end
        if (expect_queue.size() == 0) begin
          fail($sformatf("RX out %h not expected", rx_out_tdata));
        end else begin
          if (expect_queue[0] != rx_out_tdata) begin
            fail($sformatf("RX out %h where %h was due", rx_out_tdata, expect_queue[0]));
          end
          if (expect_time[0] < stale_before) begin
            fail($sformatf("RX out %h is stale, queued before the last flush", rx_out_tdata));
          end
          void'(expect_queue.pop_front());
          void'(expect_time.pop_front());
        end
      end
    end
  end

  // PAIR CHECKS
  // After a restart with delay D, pair j is 0 for j < D and the pair of read index c0 + j - D
  // after that, where c0 is the read index of pair 0.
  int          pairs = 0;
  int          pair_gap_min = 1000;
  int          cycles_since_pair = 1000;
  int unsigned pair_j = 0;
  int unsigned pair_c0 = 0;
  int          line_delay = 0;
  int unsigned line_base = 0;          // tx_base of the epoch that the line was started in
  bit          line_known = 0;         // restart seen since the last TX flush and base known
  int unsigned last_pair_seq = 0;
  int          tx_drops = 0;
  int          rx_drops = 0;
  int          egress_drops = 0;
  int          tx_events = 0;
  int          rx_events = 0;
  int          egress_events = 0;
  int          zero_pairs = 0;

  always @(posedge clk_core) begin
    #300;
    cycles_since_pair++;
    if (tx_drop) tx_drops++;
    if (rx_drop) rx_drops++;
    if (egress_drop) egress_drops++;
    if (tx_flush_event) tx_events++;
    if (tx_flush_event && debug) $display("%t TX flush event", $time);
    if (rx_flush_event) rx_events++;
    if (egress_flush_event) egress_events++;
    if (core_reset_seen && $isunknown({pair_valid, rx_valid, tx_flush_event, rx_flush_event, tx_drop, rx_drop,
                                        egress_flush_event, egress_drop})) begin
      fail("unknown control output in the core");
    end
    if (core_reset_seen && core_reset && (pair_valid || rx_valid || tx_flush_event || rx_flush_event || tx_drop || rx_drop ||
                       egress_flush_event || egress_drop)) begin
      fail("ingress or egress output active in core reset");
    end
    if (pair_valid && core_reset_seen) begin
      int unsigned seq;
      pairs++;
      if (cycles_since_pair < pair_gap_min) pair_gap_min = cycles_since_pair;
      if (cycles_since_pair < 6) fail($sformatf("pairs %0d cycles apart", cycles_since_pair));
      cycles_since_pair = 0;
      seq = pair_data[31:0];
      if (pair_data == 64'd0) begin
        zero_pairs++;
      end else if (pair_data != tx_word(seq)) begin
        fail($sformatf("corrupt pair %h", pair_data));
      end
      if (pair_data != 64'd0 && tx_forbidden.exists(seq)) begin
        fail($sformatf("TX pair %0d taken in reset reached the filter", seq));
      end
      if (pair_j == 0) begin
        pair_c0 = pair_read_count;
      end else if (line_known && pair_read_count != pair_c0 + pair_j) begin
        fail($sformatf("pair %0d with read count %0d, %0d due", pair_j, pair_read_count, pair_c0 + pair_j));
      end
      if (line_known) begin
        if (pair_j < line_delay) begin
          if (pair_data != 64'd0) fail($sformatf("pair %0d of delay %0d is not 0", pair_j, line_delay));
        end else if (pair_data != tx_word(line_base + pair_c0 + pair_j - line_delay)) begin
          fail($sformatf("pair %0d of delay %0d is TX %0d, TX %0d due", pair_j, line_delay, seq,
                         line_base + pair_c0 + pair_j - line_delay));
        end
      end
      if (pair_data != 64'd0) begin
        if (seq <= last_pair_seq) begin
          fail($sformatf("TX pair %0d after %0d", seq, last_pair_seq));
        end
        last_pair_seq = seq;
      end
      if (debug && pair_j < 3) $display("%t pair j=%0d count=%0d seq=%0d base=%0d D=%0d", $time, pair_j, pair_read_count, seq, tx_base, line_delay);
      pair_j++;
    end
  end

  bit exact_tx = 1;     // no TX drop in this test, so read index and seq map one to one
  int next_delay = 0;

  // Beats lost after a core release: the TX and RX sides resume once they see the core's flag
  // drop, which is measured here in beats at the full port rates.
  bit          resume_tx_pending = 0;
  bit          resume_rx_pending = 0;
  int unsigned release_tx_seq = 0;
  int unsigned release_rx_index = 0;
  int          resume_tx_lost_max = 0;
  int          resume_rx_lost_max = 0;

  always @(negedge core_reset) begin
    if (core_reset_seen) begin
      release_tx_seq = tx_seq;
      release_rx_index = rx_port_index;
      resume_tx_pending = 1;
      resume_rx_pending = 1;
    end
  end

  always @(posedge clk_core) begin
    #250;
    if (resume_rx_pending && rx_valid && rx_sent.exists(rx_index) && rx_index >= release_rx_index) begin
      if (rx_index - release_rx_index > resume_rx_lost_max) resume_rx_lost_max = rx_index - release_rx_index;
      resume_rx_pending = 0;
    end
    if (resume_tx_pending && pair_valid && pair_data != 64'd0 && pair_j == line_delay && line_known == 0) begin
      int unsigned first;
      first = pair_data[31:0] - (pair_j == 0 ? pair_read_count : pair_c0);
      if (first >= release_tx_seq && first - release_tx_seq > resume_tx_lost_max) resume_tx_lost_max = first - release_tx_seq;
      resume_tx_pending = 0;
    end
  end

  // Restart as the control unit would: after each TX or RX flush, and when the test asks.
  task automatic do_restart(int new_delay);
    @(posedge clk_core);
    #400;
    delay = new_delay[6:0];
    restart = 1;
    @(posedge clk_core);
    #400;
    restart = 0;
    delay = $urandom;
    line_delay = new_delay;
    pair_j = 0;
    line_base = tx_base;
    line_known = tx_base != 0 && exact_tx;
  endtask


  always @(posedge clk_core) begin
    #500;
    if ((tx_flush_event || rx_flush_event) && !core_reset) begin
      fork
        do_restart(next_delay);
      join_none
    end
  end

  // RESET DRIVERS
  task automatic pulse_reset(int which, int cycles);
    case (which)
      0: rst_core_n = 0;
      1: rst_tx_n = 0;
      default: rst_rx_n = 0;
    endcase
    case (which)
      0: #(CORE_PS * cycles);
      1: #(tx_ps * cycles);
      default: #(RX_PS * cycles);
    endcase
    case (which)
      0: rst_core_n = 1;
      1: rst_tx_n = 1;
      default: rst_rx_n = 1;
    endcase
  endtask

  task automatic minimum_reset(int which);
    case (which)
      0: pulse_reset(0, CORE_RESET_CYCLES);
      1: pulse_reset(1, TX_RESET_CYCLES);
      default: pulse_reset(2, RX_RESET_CYCLES);
    endcase
  endtask

  // The base of the TX read index is the first beat after the TX release edge, if the flush has
  // finished by then, and unknown after a core reset (the TX side resumes a few cycles later).
  always @(posedge tx_reset) begin
    tx_base = 0;
    tx_pending_base = 0;
  end
  // With the core in reset, or just released, the TX side resumes later than its own release.
  time core_release_time = 0;
  always @(negedge core_reset) begin
    core_release_time = $time;
  end
  always @(negedge tx_reset) begin
    tx_pending_base = !core_reset && $time - core_release_time > 100_000;
  end
  always @(posedge core_reset) begin
    tx_base = 0;
    tx_pending_base = 0;
    open_episode();
  end

  always @(posedge rx_reset) begin
    open_episode();
  end

  task automatic open_episode();
    if (!episode_open) begin
      episode_open = 1;
      episode_start = $time;
    end
  endtask

  always @(posedge clk_core) begin
    #350;
    if (egress_flush_event && episode_open) begin
      stale_before = episode_start;
      episode_open = 0;
    end
  end
  always @(posedge rx_reset) begin
    rx_index_known = 0;
    rx_sent_old = rx_sent;
    rx_sent.delete();
  end

  // A probe beat at the first RX edge after the release must reach rx_out.
  task automatic rx_probe_after_release();
    @(negedge rx_reset);
    rx_out_probe_seen = 0;
    rx_probe = 1;
  endtask

  task automatic settle();
    #(30 * RX_PS);
  endtask

  // TESTS
  task automatic start_streams();
    // TX starts after the power-up flush, so that read index 0 is the first beat sent.
    @(posedge clk_tx);
    tx_pending_base = 1;
    tx_percent = 100;
    rx_percent = 100;
  endtask

  task automatic stop_streams();
    tx_percent = 0;
    rx_percent = 0;
    settle();
  endtask

  task automatic end_checks();
    if (expect_queue.size() != 0) fail($sformatf("%0d RX samples did not leave", expect_queue.size()));
  endtask

  int delay_list [6] = '{0, 127, 1, 64, 127, 0};

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "stream";
    #(RX_PS * RX_RESET_CYCLES);
    rst_core_n = 1;
    rst_tx_n = 1;
    rst_rx_n = 1;
    wait (tx_events > 0 && rx_events > 0 && egress_events > 0);
    settle();
    case (test)
      // Delay settings 0 and 127 and others, with cancel switched at random, no resets.
      "stream": begin
        start_streams();
        foreach (delay_list[i]) begin
          #(30_000_000);
          do_restart(delay_list[i]);
        end
        #(30_000_000);
        stop_streams();
        end_checks();
      end
      // TX faster than the filter: the TX FIFO overflows and drops are counted.
      "tx_overflow": begin
        exact_tx = 0;
        start_streams();
        #(100_000_000);
        stop_streams();
        #(100 * RX_PS);
        if (tx_drops == 0) fail("no TX drop");
        if (pairs + tx_drops != tx_pushes) fail($sformatf("%0d pairs and %0d drops of %0d beats", pairs, tx_drops, tx_pushes));
        end_checks();
      end
      "reset_core", "reset_tx", "reset_rx": begin
        int which;
        which = test == "reset_core" ? 0 : test == "reset_tx" ? 1 : 2;
        start_streams();
        exact = 0;
        repeat (30) begin
          #($urandom_range(20 * RX_PS, 60 * RX_PS));
          next_delay = $urandom_range(1) ? 127 : $urandom_range(126);
          if (which == 2) begin
            fork
              minimum_reset(which);
              rx_probe_after_release();
            join
          end else begin
            minimum_reset(which);
          end
          #(40 * RX_PS);
          if (which == 2 && !rx_out_probe_seen) fail("RX beat of the first cycle after the release did not leave");
          if (which == 0) begin
            do_restart(next_delay);
          end
        end
        stop_streams();
      end
      // The three resets at their minimum lengths or longer, in random order and overlap.
      "together": begin
        start_streams();
        exact = 0;
        repeat (20) begin
          #($urandom_range(20 * RX_PS, 60 * RX_PS));
          next_delay = $urandom_range(127);
          fork
            begin
              #($urandom_range(4 * RX_PS));
              pulse_reset(0, CORE_RESET_CYCLES + $urandom_range(64));
            end
            begin
              #($urandom_range(4 * RX_PS));
              pulse_reset(1, TX_RESET_CYCLES + $urandom_range(8));
            end
            begin
              #($urandom_range(4 * RX_PS));
              pulse_reset(2, RX_RESET_CYCLES + $urandom_range(4));
            end
          join
          #(40 * RX_PS);
          do_restart(next_delay);
        end
        stop_streams();
      end
      default: fail({"unknown test ", test});
    endcase
    $display("pairs %0d (zero %0d), closest %0d cycles apart; TX beats %0d, drops %0d", pairs, zero_pairs,
             pair_gap_min, tx_pushes, tx_drops);
    $display("RX beats %0d, in core %0d, out %0d; drops %0d and %0d; flush events TX %0d RX %0d egress %0d",
             rx_pushes, rx_reads, rx_outs, rx_drops, egress_drops, tx_events, rx_events, egress_events);
    $display("rx_latency_cycles min %0d max %0d", latency_min, latency_max);
    if (test == "reset_core") begin
      $display("beats lost after a core release: TX %0d, RX %0d at most", resume_tx_lost_max, resume_rx_lost_max);
    end
    if (latency_max > 10) fail("RX latency over 10 cycles");
    if (errors == 0) begin
      $display("UNIT PASS ingress_egress test=%s seed=%0d", test, seed);
      $finish;
    end else begin
      $display("UNIT FAIL ingress_egress test=%s seed=%0d errors=%0d", test, seed, errors);
      $fatal(1);
    end
  end

  // WATCHDOG
  initial begin
    #(2_000_000_000);
    $display("UNIT FAIL watchdog");
    $fatal(1);
  end

endmodule
