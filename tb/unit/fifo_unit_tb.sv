`timescale 1ps / 1ps

// Unit testbench of the two-clock FIFOs at the clock ratios of the design.
module fifo_unit_tb;

  localparam int CORE_PS = 1111;
  localparam int TX_PS   = 8138;
  localparam int RX_PS   = 16276;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int TX_RESET_CYCLES   = 8;
  localparam int RX_RESET_CYCLES   = 8;

  string test;
  int    seed = 1;
  int    reset_cycles_scale = 100;   // percent of the minimum length, for the failure runs

  // CLOCKS
  logic clk_core = 0;
  logic clk_tx = 0;
  logic clk_rx = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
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
        #($urandom_range(TX_PS));
        forever begin
          clk_tx = 1;
          #(TX_PS / 2);
          clk_tx = 0;
          #(TX_PS - TX_PS / 2);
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

  // LANES
  // TX: clk_tx into clk_core with the pacing of the ingress. RX: clk_rx into clk_core.
  // EGRESS: clk_core into clk_rx, 32-bit words.
  fifo_unit_lane #(.NAME("tx"), .ADDR_WIDTH(7), .WIDTH(64), .POP_GAP(5))
    u_tx (.write_clk(clk_tx), .write_reset(tx_reset), .read_clk(clk_core), .read_reset(core_reset));
  fifo_unit_lane #(.NAME("rx"), .ADDR_WIDTH(6), .WIDTH(64), .POP_GAP(0))
    u_rx (.write_clk(clk_rx), .write_reset(rx_reset), .read_clk(clk_core), .read_reset(core_reset));
  fifo_unit_lane #(.NAME("egress"), .ADDR_WIDTH(6), .WIDTH(32), .POP_GAP(0), .WRITE_DRIVE_PS(200))
    u_eg (.write_clk(clk_core), .write_reset(core_reset), .read_clk(clk_rx), .read_reset(rx_reset));

  // EPISODES
  // Every assertion edge opens a flush episode on the lanes that the reset touches.
  always @(posedge core_reset) begin
    u_tx.open_episode();
    u_rx.open_episode();
    u_eg.open_episode();
  end
  always @(posedge tx_reset) begin
    u_tx.open_episode();
  end
  always @(posedge rx_reset) begin
    u_rx.open_episode();
    u_eg.open_episode();
  end

  task automatic pulse_reset(int which, int cycles);
    int length;
    case (which)
      0: length = CORE_PS * cycles;
      1: length = TX_PS * cycles;
      default: length = RX_PS * cycles;
    endcase
    length = length * reset_cycles_scale / 100;
    case (which)
      0: rst_core_n = 0;
      1: rst_tx_n = 0;
      default: rst_rx_n = 0;
    endcase
    #(length);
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

  task automatic set_traffic(int tx_percent, int rx_percent, int egress_percent);
    u_tx.push_percent = tx_percent;
    u_rx.push_percent = rx_percent;
    u_eg.push_percent = egress_percent;
  endtask

  task automatic settle();
    #(40 * RX_PS);
  endtask

  // Waits until every lane that the reset touches has reported the end of its flush on both sides.
  task automatic wait_flushed(int which);
    int tx_write;
    int tx_read;
    int rx_read;
    int egress_write;
    tx_write = u_tx.write_events;
    tx_read = u_tx.read_events;
    rx_read = u_rx.read_events;
    egress_write = u_eg.write_events;
    for (int step = 0; step < 400; step++) begin
      if ((which == 2 || (u_tx.write_events > tx_write && u_tx.read_events > tx_read)) &&
          (which == 1 || (u_rx.read_events > rx_read && u_eg.write_events > egress_write))) begin
        break;
      end
      #(RX_PS / 2);
    end
    if (!((which == 2 || (u_tx.write_events > tx_write && u_tx.read_events > tx_read)) &&
          (which == 1 || (u_rx.read_events > rx_read && u_eg.write_events > egress_write)))) begin
      $display("%t ERROR flush of reset %0d did not finish", $time, which);
      u_tx.errors++;
    end
  endtask

  // The first write edge after the release edge carries a probe, which must arrive.
  task automatic probe_after_release(int which);
    case (which)
      0: @(negedge core_reset);
      1: @(negedge tx_reset);
      default: @(negedge rx_reset);
    endcase
    u_tx.probe_seq = 0;
    u_rx.probe_seq = 0;
    u_eg.probe_seq = 0;
    case (which)
      0: u_eg.send_probe();
      1: u_tx.send_probe();
      default: u_rx.send_probe();
    endcase
  endtask

  task automatic check_probes_arrived();
    settle();
    if (u_tx.probe_seq != 0) u_tx.fail("probe after the reset did not arrive");
    if (u_rx.probe_seq != 0) u_rx.fail("probe after the reset did not arrive");
    if (u_eg.probe_seq != 0) u_eg.fail("probe after the reset did not arrive");
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_tx_n = 0;
    rst_rx_n = 0;
    #(RX_PS * RX_RESET_CYCLES * reset_cycles_scale / 100);
    rst_core_n = 1;
    rst_tx_n = 1;
    rst_rx_n = 1;
    wait (u_tx.write_events > 0 && u_tx.read_events > 0 && u_rx.write_events > 0 && u_rx.read_events > 0 &&
          u_eg.write_events > 0 && u_eg.read_events > 0);
    settle();
    u_tx.start_exact();
    u_rx.start_exact();
    u_eg.start_exact();
  endtask

  // TESTS
  task automatic test_traffic();
    set_traffic(100, 100, 6);
    #(200_000_000);
    set_traffic(0, 0, 0);
    settle();
    foreach_lane_exact();
  endtask

  task automatic foreach_lane_exact();
    if (u_tx.reads != u_tx.pushes - u_tx.write_drops) u_tx.fail($sformatf("%0d read of %0d", u_tx.reads, u_tx.pushes - u_tx.write_drops));
    if (u_rx.reads != u_rx.pushes - u_rx.write_drops) u_rx.fail($sformatf("%0d read of %0d", u_rx.reads, u_rx.pushes - u_rx.write_drops));
    if (u_eg.reads != u_eg.pushes - u_eg.write_drops) u_eg.fail($sformatf("%0d read of %0d", u_eg.reads, u_eg.pushes - u_eg.write_drops));
    if (u_tx.read_drops != u_tx.write_drops) u_tx.fail($sformatf("%0d drops crossed of %0d", u_tx.read_drops, u_tx.write_drops));
    if (u_rx.read_drops != u_rx.write_drops) u_rx.fail($sformatf("%0d drops crossed of %0d", u_rx.read_drops, u_rx.write_drops));
  endtask

  task automatic test_overflow();
    int extra = 21;
    u_tx.pop_hold = 1;
    u_rx.pop_hold = 1;
    u_eg.pop_hold = 1;
    set_traffic(100, 100, 100);
    wait (u_tx.pushes >= 128 + extra && u_rx.pushes >= 64 + extra && u_eg.pushes >= 64 + extra);
    set_traffic(100, 100, 0);
    wait (u_tx.pushes >= 128 + extra && u_rx.pushes >= 64 + extra);
    set_traffic(0, 0, 0);
    settle();
    if (u_tx.pushes - u_tx.write_drops != 128) u_tx.fail($sformatf("held %0d words", u_tx.pushes - u_tx.write_drops));
    if (u_rx.pushes - u_rx.write_drops != 64) u_rx.fail($sformatf("held %0d words", u_rx.pushes - u_rx.write_drops));
    if (u_eg.pushes - u_eg.write_drops != 64) u_eg.fail($sformatf("held %0d words", u_eg.pushes - u_eg.write_drops));
    u_tx.pop_hold = 0;
    u_rx.pop_hold = 0;
    u_eg.pop_hold = 0;
    settle();
    settle();
    foreach_lane_exact();
    // a full FIFO that drains must take words again
    set_traffic(60, 60, 6);
    #(20_000_000);
    set_traffic(0, 0, 0);
    settle();
    foreach_lane_exact();
  endtask

  // Each reset alone at its minimum length, at random times in traffic at the full rates.
  task automatic test_resets(int which, int rounds);
    set_traffic(100, 100, 6);
    repeat (rounds) begin
      #($urandom_range(3 * RX_PS, 30 * RX_PS));
      fork
        minimum_reset(which);
        probe_after_release(which);
      join
      wait_flushed(which);
      check_probes_arrived();
    end
    set_traffic(0, 0, 0);
    settle();
  endtask

  // The reset is asserted at every offset, in steps of 250 ps, from the edge that takes a lone
  // word to well after its arrival, so that it meets the word in every register and synchronizer
  // stage. Each lane that the reset touches is swept in turn.
  task automatic test_sweep(int which);
    set_traffic(0, 0, 0);
    for (int lane = 0; lane < 3; lane++) begin
      int span;
      if ((which == 1 && lane != 0) || (which == 2 && lane == 0)) begin
        continue;
      end
      case (lane)
        0: span = 3 * TX_PS + 8 * CORE_PS;
        1: span = 3 * RX_PS + 8 * CORE_PS;
        default: span = 3 * CORE_PS + 7 * RX_PS;
      endcase
      for (int offset = -3 * reset_period(which); offset < span; offset += 250) begin
        #($urandom_range(2 * RX_PS));
        if (offset >= 0) begin
          send_lane_probe(lane);
          #(offset);
          fork
            minimum_reset(which);
            probe_after_release(which);
          join
        end else begin
          fork
            minimum_reset(which);
            probe_after_release(which);
            begin
              #(-offset);
              send_lane_probe(lane);
            end
          join
        end
        wait_flushed(which);
        check_probes_arrived();
        #(4 * RX_PS);
        u_tx.send_probe();
        u_rx.send_probe();
        u_eg.send_probe();
        check_probes_arrived();
        sweeps++;
      end
    end
    $display("%0d reset positions swept", sweeps);
  endtask

  int sweeps = 0;

  function automatic int reset_period(int which);
    case (which)
      0: return CORE_PS;
      1: return TX_PS;
      default: return RX_PS;
    endcase
  endfunction

  // Returns at the edge that takes the lane's probe.
  task automatic send_lane_probe(int lane);
    case (lane)
      0: begin
        u_tx.send_probe();
        wait (!u_tx.probe_pending);
        @(posedge clk_tx);
      end
      1: begin
        u_rx.send_probe();
        wait (!u_rx.probe_pending);
        @(posedge clk_rx);
      end
      default: begin
        u_eg.send_probe();
        wait (!u_eg.probe_pending);
        @(posedge clk_core);
      end
    endcase
  endtask

  // Overlapping resets of random lengths and order, then probes on every lane.
  task automatic test_together(int rounds);
    set_traffic(100, 100, 6);
    repeat (rounds) begin
      #($urandom_range(3 * RX_PS, 20 * RX_PS));
      fork
        begin
          #($urandom_range(4 * RX_PS));
          pulse_reset(0, CORE_RESET_CYCLES + $urandom_range(100));
        end
        begin
          #($urandom_range(4 * RX_PS));
          pulse_reset(1, TX_RESET_CYCLES + $urandom_range(20));
        end
        begin
          #($urandom_range(4 * RX_PS));
          pulse_reset(2, RX_RESET_CYCLES + $urandom_range(10));
        end
      join
      #(40 * RX_PS);
      set_traffic(0, 0, 0);
      settle();
      u_tx.send_probe();
      u_rx.send_probe();
      u_eg.send_probe();
      check_probes_arrived();
      set_traffic(100, 100, 6);
    end
    set_traffic(0, 0, 0);
    settle();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "traffic";
    void'($value$plusargs("reset_scale=%d", reset_cycles_scale));
    if ($test$plusargs("debug")) begin
      u_tx.debug = 1;
      u_rx.debug = 1;
      u_eg.debug = 1;
    end
    power_up();
    case (test)
      "traffic": test_traffic();
      "overflow": test_overflow();
      "reset_core": test_resets(0, 40);
      "reset_tx": test_resets(1, 60);
      "reset_rx": test_resets(2, 60);
      "sweep_core": test_sweep(0);
      "sweep_tx": test_sweep(1);
      "sweep_rx": test_sweep(2);
      "together": test_together(40);
      "power_up": begin
        set_traffic(100, 100, 6);
        #(20_000_000);
        set_traffic(0, 0, 0);
        settle();
        foreach_lane_exact();
      end
      default: begin
        $display("unknown test %s", test);
        u_tx.errors++;
      end
    endcase
    $display("tx: %0d pushed, %0d read, %0d dropped, %0d write and %0d read flush events",
             u_tx.pushes, u_tx.reads, u_tx.write_drops, u_tx.write_events, u_tx.read_events);
    $display("rx: %0d pushed, %0d read, %0d dropped, %0d write and %0d read flush events",
             u_rx.pushes, u_rx.reads, u_rx.write_drops, u_rx.write_events, u_rx.read_events);
    $display("egress: %0d pushed, %0d read, %0d dropped, %0d write and %0d read flush events",
             u_eg.pushes, u_eg.reads, u_eg.write_drops, u_eg.write_events, u_eg.read_events);
    if (u_tx.errors + u_rx.errors + u_eg.errors == 0) begin
      $display("UNIT PASS fifo test=%s seed=%0d", test, seed);
      $finish;
    end else begin
      $display("UNIT FAIL fifo test=%s seed=%0d errors=%0d", test, seed, u_tx.errors + u_rx.errors + u_eg.errors);
      $fatal(1);
    end
  end

  // WATCHDOG
  initial begin
    #(2_000_000_000);
    u_tx.dump_state();
    u_rx.dump_state();
    u_eg.dump_state();
    $display("UNIT FAIL watchdog");
    $fatal(1);
  end

endmodule
