// Ingress: TX and RX stream FIFOs into clk_core, TX pacing and the delay line.
module im2c_ingress (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        clk_tx,
  input  logic        tx_reset,
  input  logic        clk_rx,
  input  logic        rx_reset,
  input  logic        tx_tvalid,
  input  logic [63:0] tx_tdata,
  input  logic        rx_in_tvalid,
  input  logic [31:0] rx_in_tdata,
  input  logic [6:0]  delay,
  input  logic        restart,
  output logic        pair_valid,
  output logic [63:0] pair_data,
  output logic [31:0] pair_read_count,
  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic [31:0] rx_index,
  output logic        tx_flush_event,
  output logic        rx_flush_event,
  output logic        tx_drop,
  output logic        rx_drop
);

  logic        tx_pop;
  logic        tx_read_valid;
  logic [63:0] tx_read_data;
  logic [31:0] tx_read_count_q;
  logic [2:0]  pace_count_q;
  logic        pace_ready;
  logic        delay_valid;
  logic [31:0] rx_port_count_q;

  // TX FIFO
  im2c_dual_clock_fifo_128x64 #(
    .WIDTH                  (64),
    .WRITE_ANSWERS_IN_RESET (1'b1)
  ) u_tx_fifo (
    .write_clk         (clk_tx),
    .write_reset       (tx_reset),
    .push              (tx_tvalid),
    .push_data         (tx_tdata),
    .write_drop        (),
    .write_flush_event (),
    .read_clk          (clk_core),
    .read_reset        (core_reset),
    .pop_enable        (pace_ready),
    .pop               (tx_pop),
    .read_valid        (tx_read_valid),
    .read_data         (tx_read_data),
    .read_drop         (tx_drop),
    .read_flush_event  (tx_flush_event)
  );

  // TX PACING
  // One pop every 6 cycles at most, the initiation interval of the filter halves.
  assign pace_ready = pace_count_q == 3'd0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pace_count_q <= 3'd0;
    end else if (tx_pop) begin
      pace_count_q <= 3'd5;
    end else if (!pace_ready) begin
      pace_count_q <= pace_count_q - 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || tx_flush_event) begin
      tx_read_count_q <= 32'd0;
    end else if (tx_read_valid) begin
      tx_read_count_q <= tx_read_count_q + 32'd1;
    end
  end

  // DELAY LINE
  im2c_delay_line u_delay (
    .clk       (clk_core),
    .reset     (core_reset),
    .restart   (restart),
    .delay     (delay),
    .in_valid  (tx_read_valid),
    .in_data   (tx_read_data),
    .in_count  (tx_read_count_q),
    .out_valid (delay_valid),
    .out_data  (pair_data),
    .out_count (pair_read_count)
  );

  assign pair_valid = delay_valid && !core_reset;

  // RX PORT INDEX
  always_ff @(posedge clk_rx) begin
    if (rx_reset) begin
      rx_port_count_q <= 32'd0;
    end else if (rx_in_tvalid) begin
      rx_port_count_q <= rx_port_count_q + 32'd1;
    end
  end

  // RX FIFO
  im2c_dual_clock_fifo_64x64 #(
    .WIDTH                  (64),
    .WRITE_ANSWERS_IN_RESET (1'b1)
  ) u_rx_fifo (
    .write_clk         (clk_rx),
    .write_reset       (rx_reset),
    .push              (rx_in_tvalid),
    .push_data         ({rx_port_count_q, rx_in_tdata}),
    .write_drop        (),
    .write_flush_event (),
    .read_clk          (clk_core),
    .read_reset        (core_reset),
    .pop_enable        (1'b1),
    .pop               (),
    .read_valid        (rx_valid),
    .read_data         ({rx_index, rx_data}),
    .read_drop         (rx_drop),
    .read_flush_event  (rx_flush_event)
  );

endmodule
