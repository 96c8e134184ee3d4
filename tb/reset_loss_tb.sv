// Counts the TX and RX beats lost after the last release of resets asserted together at power-up.
`timescale 1ns/1ps
module reset_loss_tb;
  logic        clk_core = 1'b0;
  logic        clk_tx = 1'b0;
  logic        clk_rx = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_tx_n = 1'b0;
  logic        rst_rx_n = 1'b0;
  logic        msg_in_tready;
  logic        msg_out_tvalid;
  logic [31:0] msg_out_tdata;
  logic        msg_out_tlast;
  logic        rx_out_tvalid;
  logic [31:0] rx_out_tdata;
  logic [7:0]  scan_out;
  real         core_half;
  real         tx_half = 4.069;
  real         rx_half = 8.138;
  int          seed;
  int          spread;
  int          extra_core;
  int          extra_tx;
  int          extra_rx;

  // Beats are offered at every edge from power-up on.
  im2c dut (
    .clk_core, .rst_core_n, .clk_tx, .rst_tx_n, .clk_rx, .rst_rx_n,
    .tx_tvalid (1'b1), .tx_tdata (64'h1), .rx_in_tvalid (1'b1), .rx_in_tdata (32'h1),
    .rx_out_tvalid, .rx_out_tdata,
    .msg_in_tvalid (1'b0), .msg_in_tready, .msg_in_tdata (32'h0), .msg_in_tlast (1'b0),
    .msg_out_tvalid, .msg_out_tready (1'b1), .msg_out_tdata, .msg_out_tlast,
    .scan_en (1'b0), .scan_in (8'h0), .scan_out
  );

  // RELEASE EDGES AND LOSSES
  // A monitor samples before the edge's updates, so it sees a release one edge late; each time
  // below is taken back to the release edge itself.
  real core_release = -1.0;
  real tx_release = -1.0;
  real rx_release = -1.0;
  real tx_last_loss = -1.0;
  real rx_last_loss = -1.0;
  logic core_reset_q = 1'b1;
  logic tx_reset_q = 1'b1;
  logic rx_reset_q = 1'b1;

  always @(posedge clk_core) begin
    if (core_reset_q && !dut.core_reset)
      core_release = $realtime - 2.0 * core_half;
    core_reset_q <= dut.core_reset;
  end

  always @(posedge clk_tx) begin
    if (tx_reset_q && !dut.tx_reset)
      tx_release = $realtime - 2.0 * tx_half;
    tx_reset_q <= dut.tx_reset;
    if (!dut.tx_reset && tx_release > 0.0 && dut.u_ingress.u_tx_fifo.u_write.u_flush.blocked)
      tx_last_loss = $realtime;
  end

  always @(posedge clk_rx) begin
    if (rx_reset_q && !dut.rx_reset)
      rx_release = $realtime - 2.0 * rx_half;
    rx_reset_q <= dut.rx_reset;
    if (!dut.rx_reset && rx_release > 0.0 && dut.u_ingress.u_rx_fifo.u_write.u_flush.blocked)
      rx_last_loss = $realtime;
  end

  function automatic int edges_after(real last_loss, real release_time, real half);
    if (last_loss <= release_time)
      return 0;
    return int'($ceil((last_loss - release_time) / (2.0 * half) - 1.0e-6));
  endfunction

  // POWER-UP
  // Every reset is held for its minimum length; with +spread=1 each is held longer by a random
  // number of its own cycles, so that any of them can be released last.
  initial begin
    real last_release;
    string last_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("spread=%d", spread))
      spread = 0;
    if (!$value$plusargs("core_half_ns=%f", core_half))
      core_half = 0.5;
    void'($urandom(seed));
    extra_core = spread ? $urandom_range(0, 150) : 0;
    extra_tx = spread ? $urandom_range(0, 20) : 0;
    extra_rx = spread ? $urandom_range(0, 10) : 0;
    fork
      begin #($urandom_range(0, 999) * core_half / 1000.0); forever #(core_half) clk_core = ~clk_core; end
      begin #($urandom_range(0, 999) * tx_half / 1000.0); forever #(tx_half) clk_tx = ~clk_tx; end
      begin #($urandom_range(0, 999) * rx_half / 1000.0); forever #(rx_half) clk_rx = ~clk_rx; end
      begin repeat (64 + extra_core) @(posedge clk_core); #(core_half); rst_core_n = 1'b1; end
      begin repeat (8 + extra_tx) @(posedge clk_tx); #(tx_half); rst_tx_n = 1'b1; end
      begin repeat (8 + extra_rx) @(posedge clk_rx); #(rx_half); rst_rx_n = 1'b1; end
    join_none
    #3000;
    last_release = core_release;
    last_name = "core";
    if (tx_release > last_release) begin
      last_release = tx_release;
      last_name = "tx";
    end
    if (rx_release > last_release) begin
      last_release = rx_release;
      last_name = "rx";
    end
    if (core_release < 0.0 || tx_release < 0.0 || rx_release < 0.0)
      $display("RESET LOSS FAIL seed %0d: a reset was not released", seed);
    else
      $display("RESET LOSS seed %0d last %s tx %0d rx %0d", seed, last_name,
               edges_after(tx_last_loss, last_release, tx_half), edges_after(rx_last_loss, last_release, rx_half));
    $finish;
  end
endmodule
