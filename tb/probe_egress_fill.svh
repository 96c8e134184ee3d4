  // EGRESS FILL
  // Spliced into a copy of the testbench as its run egress_fill. The RX overflow of fifo_faults is
  // repeated with bursts one to fifteen RX beats longer, so that the egress FIFO fills from the
  // ingress backlog at every position of its pointers. Every output must be a later RX sample,
  // and RX_FIFO_DROPS must count the samples that never left.
  task automatic run_egress_fill();
    logic [31:0] counts [$];
    int out_from;
    int in_from;
    int lost;
    int rounds;
    rounds = 16;
    void'($value$plusargs("rounds=%d", rounds));
    watchdog_ps = 64'd400_000_000;
    power_up();
    start_streams();
    set_control(32'h1);
    wait_rx(50);
    check_outputs();
    for (int round = 0; round < rounds; round++) begin
      u_rx.hold = 1;
      #(64'd400_000);
      check_outputs();
      clear_counters();
      out_from = u_out.seen.size();
      in_from = u_rx.taken.size();
      rx_period_ps = core_period_ps - core_period_ps / 10;
      u_rx.hold = 0;
      #(3000 * 1000 + round * rx_period_ps);
      u_rx.hold = 1;
      rx_period_ps = RX_PERIOD_PS;
      #(64'd3_000_000);
      u_msg.read_words(A_RX_FIFO_DROPS, 1, ST_OK, counts);
      if (counts[0] == 0)
        miss($sformatf("round %0d: no RX_FIFO_DROPS after overfilling the RX FIFO", round));
      expect_value($sformatf("round %0d: RX_FIFO_DROPS against RX samples that never left", round),
                   (u_rx.taken.size() - in_from) - (u_out.seen.size() - out_from), counts[0]);
      check_subsequence(out_from, lost);
      $display("EGRESS round %0d: %0d RX samples, %0d left, %0d dropped", round, u_rx.taken.size() - in_from,
               u_out.seen.size() - out_from, counts[0]);
      out_offset = u_rx.taken.size() - u_out.seen.size();
      u_rx.hold = 0;
      wait_rx(50);
      check_outputs();
    end
  endtask

  initial begin
    wait (started);
    if (run == "egress_fill") begin
      run_egress_fill();
      finish_run();
    end
  end
