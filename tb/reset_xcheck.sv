`timescale 1ps / 1ps

module reset_xcheck;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int TX_RESET_CYCLES = 8;
  localparam int RX_RESET_CYCLES = 8;
  localparam logic [31:0] ID_VALUE = 32'h494D3243;

  logic        clk_core = 1'b0;
  logic        clk_tx = 1'b0;
  logic        clk_rx = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_tx_n = 1'b0;
  logic        rst_rx_n = 1'b0;
  logic        tx_tvalid = 1'b0;
  logic [63:0] tx_tdata = '0;
  logic        rx_in_tvalid = 1'b0;
  logic [31:0] rx_in_tdata = '0;
  logic        rx_out_tvalid;
  logic [31:0] rx_out_tdata;
  logic        msg_in_tvalid = 1'b0;
  logic        msg_in_tready;
  logic [31:0] msg_in_tdata = '0;
  logic        msg_in_tlast = 1'b0;
  logic        msg_out_tvalid;
  logic        msg_out_tready = 1'b1;
  logic [31:0] msg_out_tdata;
  logic        msg_out_tlast;
  logic [7:0]  scan_out;

  im2c dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_tx         (clk_tx),
    .rst_tx_n       (rst_tx_n),
    .clk_rx         (clk_rx),
    .rst_rx_n       (rst_rx_n),
    .tx_tvalid      (tx_tvalid),
    .tx_tdata       (tx_tdata),
    .rx_in_tvalid   (rx_in_tvalid),
    .rx_in_tdata    (rx_in_tdata),
    .rx_out_tvalid  (rx_out_tvalid),
    .rx_out_tdata   (rx_out_tdata),
    .msg_in_tvalid  (msg_in_tvalid),
    .msg_in_tready  (msg_in_tready),
    .msg_in_tdata   (msg_in_tdata),
    .msg_in_tlast   (msg_in_tlast),
    .msg_out_tvalid (msg_out_tvalid),
    .msg_out_tready (msg_out_tready),
    .msg_out_tdata  (msg_out_tdata),
    .msg_out_tlast  (msg_out_tlast),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Odd start offsets keep the three edges apart.
  initial begin
    #137;
    forever #556 clk_core = ~clk_core;
  end

  initial begin
    #1291;
    forever #4069 clk_tx = ~clk_tx;
  end

  initial begin
    #2503;
    forever #8138 clk_rx = ~clk_rx;
  end

  // UNKNOWN OUTPUTS
  // A domain is checked on every falling edge of its clock from the end of its first reset on.
  bit core_checked = 1'b0;
  bit rx_checked = 1'b0;
  int unknown = 0;
  int core_samples = 0;
  int rx_samples = 0;
  int unknown_count [string];

  task automatic unknown_seen(string name, logic [31:0] value);
    if (!unknown_count.exists(name)) begin
      $display("%0t ps: %s is %b", $time, name, value);
      unknown_count[name] = 0;
    end
    unknown_count[name]++;
    unknown++;
  endtask

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(msg_in_tready)) unknown_seen("msg_in_tready", 32'(msg_in_tready));
      if ($isunknown(msg_out_tvalid)) unknown_seen("msg_out_tvalid", 32'(msg_out_tvalid));
      if ($isunknown(msg_out_tlast)) unknown_seen("msg_out_tlast", 32'(msg_out_tlast));
      if (msg_out_tvalid === 1'b1 && $isunknown(msg_out_tdata)) unknown_seen("msg_out_tdata", msg_out_tdata);
    end
  end

  always @(negedge clk_rx) begin
    if (rx_checked) begin
      rx_samples++;
      if ($isunknown(rx_out_tvalid)) unknown_seen("rx_out_tvalid", 32'(rx_out_tvalid));
      if (rx_out_tvalid === 1'b1 && $isunknown(rx_out_tdata)) unknown_seen("rx_out_tdata", rx_out_tdata);
    end
  end

  // RESETS
  // A reset pin is low for exactly its minimum count of rising edges and rises after the last.
  task automatic core_reset();
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic tx_reset();
    rst_tx_n = 1'b0;
    repeat (TX_RESET_CYCLES) @(posedge clk_tx);
    @(negedge clk_tx);
    rst_tx_n = 1'b1;
  endtask

  task automatic rx_reset();
    rst_rx_n = 1'b0;
    repeat (RX_RESET_CYCLES) @(posedge clk_rx);
    @(negedge clk_rx);
    rst_rx_n = 1'b1;
  endtask

  // TRAFFIC
  int responses = 0;
  int rx_beats_out = 0;
  bit streaming = 1'b0;

  task automatic read_id();
    int words;
    int waited;
    @(negedge clk_core);
    msg_in_tdata = {4'd2, 8'd1, 4'd0, 16'h0000};
    msg_in_tlast = 1'b1;
    msg_in_tvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (msg_in_tready !== 1'b1 && waited < 200);
    if (msg_in_tready !== 1'b1) begin
      msg_in_tvalid = 1'b0;
      msg_in_tlast = 1'b0;
      return;
    end
    @(posedge clk_core);
    @(negedge clk_core);
    msg_in_tvalid = 1'b0;
    msg_in_tlast = 1'b0;
    words = 0;
    waited = 0;
    while (words < 2 && waited < 200) begin
      @(negedge clk_core);
      waited++;
      if (msg_out_tvalid === 1'b1) begin
        if (words == 1 && msg_out_tdata !== ID_VALUE) begin
          unknown_seen("ID read", msg_out_tdata);
        end
        words++;
      end
    end
    if (words == 2) responses++;
  endtask

  always @(negedge clk_rx) begin
    if (rx_out_tvalid === 1'b1) rx_beats_out++;
  end

  always @(negedge clk_tx) begin
    tx_tvalid <= streaming;
    tx_tdata <= {$urandom, $urandom};
  end

  always @(negedge clk_rx) begin
    rx_in_tvalid <= streaming;
    rx_in_tdata <= $urandom;
  end

  // SEQUENCE
  // All three resets start together at power-up; then each is applied alone in traffic.
  initial begin
    fork
      begin
        core_reset();
        core_checked = 1'b1;
      end
      tx_reset();
      begin
        rx_reset();
        rx_checked = 1'b1;
      end
    join

    repeat (20) @(posedge clk_core);
    read_id();
    streaming = 1'b1;
    repeat (24) @(posedge clk_rx);

    rx_reset();
    repeat (16) @(posedge clk_rx);
    tx_reset();
    repeat (16) @(posedge clk_tx);
    core_reset();
    repeat (20) @(posedge clk_core);
    read_id();
    repeat (16) @(posedge clk_rx);
    streaming = 1'b0;
    repeat (16) @(posedge clk_rx);

    $display("core outputs sampled %0d times, RX outputs %0d times, %0d of 2 reads answered, %0d RX beats out",
             core_samples, rx_samples, responses, rx_beats_out);
    foreach (unknown_count[name]) $display("%s unknown in %0d samples", name, unknown_count[name]);
    if (unknown != 0 || responses != 2 || rx_beats_out == 0) begin
      $error("RESET XCHECK FAIL: %0d unknown or wrong outputs, %0d of 2 reads answered, %0d RX beats out",
             unknown, responses, rx_beats_out);
    end else begin
      $display("RESET XCHECK PASS: no unknown output after each reset at its minimum length");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20us);
    $fatal(1, "RESET XCHECK FAIL: time-out");
  end

endmodule
