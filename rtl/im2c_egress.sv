// Egress: equal-latency bypass select and the RX FIFO from clk_core to clk_rx.
module im2c_egress (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        clk_rx,
  input  logic        rx_reset,
  input  logic        raw_valid,
  input  logic [31:0] raw_data,
  input  logic        cancel_valid,
  input  logic [31:0] cancel_data,
  input  logic        use_cancel,
  output logic        rx_out_tvalid,
  output logic [31:0] rx_out_tdata,
  output logic        egress_flush_event,
  output logic        egress_drop
);

  logic        raw_valid_1_q;
  logic        raw_valid_2_q;
  logic        raw_valid_3_q;
  logic [31:0] raw_data_1_q;
  logic [31:0] raw_data_2_q;
  logic [31:0] raw_data_3_q;
  logic        use_cancel_1_q;
  logic        use_cancel_2_q;
  logic        use_cancel_3_q;
  logic [31:0] push_data;

  // BYPASS DELAY
  // The raw sample waits the 3 cycles of the kernel, so both paths reach the FIFO together.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      raw_valid_1_q <= 1'b0;
      raw_valid_2_q <= 1'b0;
      raw_valid_3_q <= 1'b0;
    end else begin
      raw_valid_1_q <= raw_valid;
      raw_valid_2_q <= raw_valid_1_q;
      raw_valid_3_q <= raw_valid_2_q;
    end
    raw_data_1_q <= raw_data;
    raw_data_2_q <= raw_data_1_q;
    raw_data_3_q <= raw_data_2_q;
    use_cancel_1_q <= use_cancel;
    use_cancel_2_q <= use_cancel_1_q;
    use_cancel_3_q <= use_cancel_2_q;
  end

  // SELECT
  assign push_data = (use_cancel_3_q && cancel_valid) ? cancel_data : raw_data_3_q;

  // EGRESS FIFO
  im2c_dual_clock_fifo_64x64 #(
    .WIDTH                 (32),
    .READ_ANSWERS_IN_RESET (1'b1)
  ) u_rx_fifo (
    .write_clk         (clk_core),
    .write_reset       (core_reset),
    .push              (raw_valid_3_q),
    .push_data         (push_data),
    .write_drop        (egress_drop),
    .write_flush_event (egress_flush_event),
    .read_clk          (clk_rx),
    .read_reset        (rx_reset),
    .pop_enable        (1'b1),
    .pop               (),
    .read_valid        (rx_out_tvalid),
    .read_data         (rx_out_tdata),
    .read_drop         (),
    .read_flush_event  ()
  );

endmodule
