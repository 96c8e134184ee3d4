`timescale 1ns/1ps
// Unit bench of im2c_adapt against the adaptation model vectors.
module adapt_unit_tb #(
  parameter int COLUMNS = 4
);

  localparam int UPDATES = 4;
  localparam int SETUP_WORDS = 40;
  localparam int EXPECT_WORDS = 37;
  localparam int BUDGET = 24576 * 4 / COLUMNS;
  // The top-level testbench reads the update counter about 23,400 cycles after an update
  // starts, so at its two columns an update must end well before that.
  localparam int WINDOW = COLUMNS == 2 ? 23000 : BUDGET;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5555 clk = !clk;

  // VECTORS
  logic [31:0]  setup_words [UPDATES * SETUP_WORDS];
  logic [127:0] tx_words [UPDATES * 256];
  logic [31:0]  rx_words [UPDATES * 256];
  logic [31:0]  reg_words [UPDATES * 256];
  logic [31:0]  expect_words [UPDATES * EXPECT_WORDS];

  // DUT
  logic             start;
  logic             half;
  logic [15:0]      step_size;
  logic [17:0]      forget;
  logic [31:0]      init_diag;
  logic [24*32-1:0] live_taps;
  logic [12*18-1:0] live_weights;
  logic             read_tx;
  logic             read_rx;
  logic             read_reg;
  logic [7:0]       read_address;
  logic [127:0]     tx_rdata [2];
  logic [31:0]      rx_rdata [2];
  logic [31:0]      reg_rdata [2];
  logic             coef_write;
  logic [5:0]       coef_index;
  logic [31:0]      coef_data;
  logic             done;
  logic             busy;
  logic             rls_reset_event;

  im2c_adapt #(.COLUMNS(COLUMNS)) dut (
    .clk             (clk),
    .reset           (reset),
    .start           (start),
    .half            (half),
    .step_size       (step_size),
    .forget          (forget),
    .init_diag       (init_diag),
    .live_taps       (live_taps),
    .live_weights    (live_weights),
    .read_tx         (read_tx),
    .read_rx         (read_rx),
    .read_reg        (read_reg),
    .read_address    (read_address),
    .tx_rdata_0      (tx_rdata[0]),
    .tx_rdata_1      (tx_rdata[1]),
    .rx_rdata_0      (rx_rdata[0]),
    .rx_rdata_1      (rx_rdata[1]),
    .reg_rdata_0     (reg_rdata[0]),
    .reg_rdata_1     (reg_rdata[1]),
    .coef_write      (coef_write),
    .coef_index      (coef_index),
    .coef_data       (coef_data),
    .done            (done),
    .busy            (busy),
    .rls_reset_event (rls_reset_event)
  );

  // CAPTURE BUFFERS
  // Only the owner half is enabled, as in the capture unit; the other half holds its last word.
  logic [127:0] tx_memory [2][256];
  logic [31:0]  rx_memory [2][256];
  logic [31:0]  reg_memory [2][256];
  logic         tx_enable;
  logic         rx_enable;
  logic         reg_enable;
  logic [7:0]   address;
  logic         owner;

  always_ff @(posedge clk) begin
    tx_enable <= read_tx;
    rx_enable <= read_rx;
    reg_enable <= read_reg;
    address <= read_address;
  end

  for (genvar h = 0; h < 2; h++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (tx_enable && owner == h)
        tx_rdata[h] <= tx_memory[h][address];
      if (rx_enable && owner == h)
        rx_rdata[h] <= rx_memory[h][address];
      if (reg_enable && owner == h)
        reg_rdata[h] <= reg_memory[h][address];
    end
  end

  // RESULTS
  logic [31:0] results [36];
  logic        written [36];
  int          writes;
  int          resets;
  int          errors;

  logic        clear_results;

  always_ff @(posedge clk) begin
    if (clear_results) begin
      writes <= 0;
      resets <= 0;
      for (int k = 0; k < 36; k++)
        written[k] <= 1'b0;
    end else begin
      if (coef_write) begin
        if (written[coef_index])
          $error("coefficient %0d written twice", coef_index);
        results[coef_index] <= coef_data;
        written[coef_index] <= 1'b1;
        writes <= writes + 1;
      end
      if (rls_reset_event)
        resets <= resets + 1;
    end
  end

  initial begin
    int cycles;
    int total;
    int base;
    errors = 0;
    total = 0;
    $readmemh("tests/cases/adapt/setup.hex", setup_words);
    $readmemh("tests/cases/adapt/tx.hex", tx_words);
    $readmemh("tests/cases/adapt/rx.hex", rx_words);
    $readmemh("tests/cases/adapt/reg.hex", reg_words);
    $readmemh("tests/cases/adapt/expect.hex", expect_words);

    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < 256; a++) begin
        tx_memory[h][a] = {4{$urandom()}};
        rx_memory[h][a] = $urandom();
        reg_memory[h][a] = $urandom();
      end
    end
    start = 1'b0;
    clear_results = 1'b0;
    half = 1'b0;
    owner = 1'b0;
    step_size = '0;
    forget = '0;
    init_diag = '0;
    live_taps = '0;
    live_weights = '0;
    repeat (8) @(posedge clk);
    reset <= 1'b0;
    repeat (4) @(posedge clk);

    for (int u = 0; u < UPDATES; u++) begin
      // SETUP
      base = u * SETUP_WORDS;
      owner = setup_words[base][0];
      for (int a = 0; a < 256; a++) begin
        tx_memory[owner][a] = tx_words[u * 256 + a];
        rx_memory[owner][a] = rx_words[u * 256 + a];
        reg_memory[owner][a] = reg_words[u * 256 + a];
      end
      step_size = setup_words[base + 1][15:0];
      forget = setup_words[base + 2][17:0];
      init_diag = setup_words[base + 3];
      for (int k = 0; k < 24; k++)
        live_taps[32*k +: 32] = setup_words[base + 4 + k];
      for (int k = 0; k < 12; k++)
        live_weights[18*k +: 18] = setup_words[base + 28 + k][17:0];

      // RUN
      @(negedge clk);
      clear_results = 1'b1;
      @(negedge clk);
      clear_results = 1'b0;
      start = 1'b1;
      half = owner;
      @(negedge clk);
      start = 1'b0;
      half = 1'b0;
      // start is high in the cycle that just ended; cycles counts up to the one with done
      cycles = 1;
      while (!done && cycles < 2 * BUDGET) begin
        if (!busy)
          $error("busy dropped before done");
        @(negedge clk);
        cycles++;
      end
      @(negedge clk);
      if (busy)
        $error("busy still high after done");

      // CHECK
      if (writes != 36) begin
        $display("ERROR update %0d: %0d coefficient writes", u, writes);
        errors++;
      end
      for (int k = 0; k < 36; k++) begin
        if (!written[k] || results[k] !== expect_words[u * EXPECT_WORDS + k]) begin
          $display("ERROR update %0d coefficient %0d: 0x%08h, model 0x%08h", u, k, results[k],
                 expect_words[u * EXPECT_WORDS + k]);
          errors++;
        end
      end
      if (resets != int'(expect_words[u * EXPECT_WORDS + 36])) begin
        $display("ERROR update %0d: %0d RLS resets, model %0d", u, resets, expect_words[u * EXPECT_WORDS + 36]);
        errors++;
      end
      if (cycles > BUDGET) begin
        $display("ERROR update %0d: %0d cycles over the budget of %0d", u, cycles, BUDGET);
        errors++;
      end
      if (cycles > WINDOW) begin
        $display("ERROR update %0d: %0d cycles over the testbench window of %0d", u, cycles, WINDOW);
        errors++;
      end
      $display("update %0d half %0d: %0d cycles (budget %0d), %0d RLS resets", u, owner, cycles, BUDGET, resets);
      total += cycles;
      repeat (3) @(posedge clk);
    end

    $display("FIGURE update_column_cycles %0d", total / UPDATES * COLUMNS);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(UPDATES * 2 * BUDGET * 1.2 + 1000);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
