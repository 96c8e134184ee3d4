`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED = 256;  // bits compared at each scan output

  logic        clk_core = 1'b0;
  logic        clk_tx = 1'b0;
  logic        clk_rx = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  im2c dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .clk_tx         (clk_tx),
    .rst_tx_n       (1'b1),
    .clk_rx         (clk_rx),
    .rst_rx_n       (1'b1),
    .tx_tvalid      (1'b0),
    .tx_tdata       (64'd0),
    .rx_in_tvalid   (1'b0),
    .rx_in_tdata    (32'd0),
    .rx_out_tvalid  (),
    .rx_out_tdata   (),
    .msg_in_tvalid  (1'b0),
    .msg_in_tready  (),
    .msg_in_tdata   (32'd0),
    .msg_in_tlast   (1'b0),
    .msg_out_tvalid (),
    .msg_out_tready (1'b1),
    .msg_out_tdata  (),
    .msg_out_tlast  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT CLOCKS
  // All three clocks shift at 10 ns and in phase; every chain stays on one clock.
  always #5 clk_core = ~clk_core;
  always #5 clk_tx = ~clk_tx;
  always #5 clk_rx = ~clk_rx;

  // CHAIN TABLE
  int length [CHAINS];
  bit parity [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value) || value > 1) begin
        $fatal(1, "SCAN SHIFT FAIL: no parity for chain %0d", chain);
      end
      parity[chain] = bit'(value);
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // PATTERN
  // A 31-bit LFSR per chain, each from its own seed, so that a swapped or shortened chain shows.
  logic [30:0] lfsr [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h0ABCDEF;
    end
  end

  bit sent [CHAINS][$];

  // SHIFT AND COMPARE
  // Bit n enters at the rising edge n. A chain of L stages shows it at scan_out after edge
  // n + L - 1, inverted when L is odd, so it is compared before edge n + L.
  int edges = 0;
  int compared [CHAINS];
  int errors [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      errors[chain] = 0;
    end
    #1;
    forever begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edges - length[chain];
        if (index >= 0 && index < CHECKED) begin
          logic expected;
          expected = sent[chain][index] ^ parity[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: bit %0d leaves as %b, expected %b", chain, index, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = sent[chain][edges];
      end
      @(posedge clk_core);
      edges++;
    end
  end

  // VERDICT
  initial begin
    int failed;
    wait (longest > 0);
    wait (edges == longest + CHECKED + 1);
    @(negedge clk_core);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d stages, parity %0d, %0d bits compared, %0d wrong", chain, length[chain],
               parity[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] != CHECKED) failed++;
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains wrong", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, CHECKED);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (longest > 0);
    #(10ns * (longest + CHECKED + 100));
    $fatal(1, "SCAN SHIFT FAIL: time-out");
  end

endmodule
