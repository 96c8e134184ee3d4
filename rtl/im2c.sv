// Top level of the IM2 canceller: clock gates, reset synchronizers and the units.
module im2c #(parameter int COLUMNS = 2) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        tx_tvalid,
  input  logic [63:0] tx_tdata,
  input  logic        rx_in_tvalid,
  input  logic [31:0] rx_in_tdata,
  output logic        rx_out_tvalid,
  output logic [31:0] rx_out_tdata,
  input  logic        msg_in_tvalid,
  output logic        msg_in_tready,
  input  logic [31:0] msg_in_tdata,
  input  logic        msg_in_tlast,
  output logic        msg_out_tvalid,
  input  logic        msg_out_tready,
  output logic [31:0] msg_out_tdata,
  output logic        msg_out_tlast,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // RESETS
  logic core_reset;
  logic tx_reset;
  logic rx_reset;

  im2c_reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_n_raw (rst_core_n),
    .reset_out (core_reset)
  );

  im2c_reset_sync u_rst_tx_sync (
    .clk       (clk_tx),
    .rst_n_raw (rst_tx_n),
    .reset_out (tx_reset)
  );

  im2c_reset_sync u_rst_rx_sync (
    .clk       (clk_rx),
    .rst_n_raw (rst_rx_n),
    .reset_out (rx_reset)
  );

  // CLOCK GATES
  logic en_filter0_q;
  logic en_filter1_q;
  logic en_kernel_q;
  logic en_capture_q;
  logic en_adapt_q;
  logic gclk_filter0;
  logic gclk_filter1;
  logic gclk_kernel;
  logic gclk_capture;
  logic gclk_adapt;

  im2c_clock_gate u_cg_filter0 (
    .clk         (clk_core),
    .enable      (en_filter0_q),
    .test_enable (scan_en),
    .gated_clk   (gclk_filter0)
  );

  im2c_clock_gate u_cg_filter1 (
    .clk         (clk_core),
    .enable      (en_filter1_q),
    .test_enable (scan_en),
    .gated_clk   (gclk_filter1)
  );

  im2c_clock_gate u_cg_kernel (
    .clk         (clk_core),
    .enable      (en_kernel_q),
    .test_enable (scan_en),
    .gated_clk   (gclk_kernel)
  );

  im2c_clock_gate u_cg_capture (
    .clk         (clk_core),
    .enable      (en_capture_q),
    .test_enable (scan_en),
    .gated_clk   (gclk_capture)
  );

  im2c_clock_gate u_cg_adapt (
    .clk         (clk_core),
    .enable      (en_adapt_q),
    .test_enable (scan_en),
    .gated_clk   (gclk_adapt)
  );

  // INGRESS
  logic [6:0]  delay;
  logic        restart;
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

  im2c_ingress u_ingress (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .clk_tx          (clk_tx),
    .tx_reset        (tx_reset),
    .clk_rx          (clk_rx),
    .rx_reset        (rx_reset),
    .tx_tvalid       (tx_tvalid),
    .tx_tdata        (tx_tdata),
    .rx_in_tvalid    (rx_in_tvalid),
    .rx_in_tdata     (rx_in_tdata),
    .delay           (delay),
    .restart         (restart),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .pair_read_count (pair_read_count),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_index        (rx_index),
    .tx_flush_event  (tx_flush_event),
    .rx_flush_event  (rx_flush_event),
    .tx_drop         (tx_drop),
    .rx_drop         (rx_drop)
  );

  // FILTER HALVES
  logic [1:0]         half_on;
  logic               filter_commit;
  logic [1:0]         tap_write;
  logic [3:0]         tap_index;
  logic [31:0]        tap_data;
  logic [1:0]         filter_busy;
  logic [1:0]         y_valid;
  logic [1:0]         y_fresh;
  logic [17:0]        y0_i;
  logic [17:0]        y0_q;
  logic [17:0]        y1_i;
  logic [17:0]        y1_q;
  logic [24*32-1:0]   live_taps;

  im2c_filter_half u_filter0 (
    .clk          (gclk_filter0),
    .reset        (core_reset),
    .restart      (restart),
    .active       (half_on[0]),
    .pair_valid   (pair_valid),
    .pair_sample  (pair_data[31:0]),
    .commit       (filter_commit),
    .shadow_write (tap_write[0]),
    .shadow_index (tap_index),
    .shadow_data  (tap_data),
    .y_valid      (y_valid[0]),
    .y_i          (y0_i),
    .y_q          (y0_q),
    .y_fresh      (y_fresh[0]),
    .busy         (filter_busy[0]),
    .live_taps    (live_taps[12*32-1:0])
  );

  im2c_filter_half u_filter1 (
    .clk          (gclk_filter1),
    .reset        (core_reset),
    .restart      (restart),
    .active       (half_on[1]),
    .pair_valid   (pair_valid),
    .pair_sample  (pair_data[63:32]),
    .commit       (filter_commit),
    .shadow_write (tap_write[1]),
    .shadow_index (tap_index),
    .shadow_data  (tap_data),
    .y_valid      (y_valid[1]),
    .y_i          (y1_i),
    .y_q          (y1_q),
    .y_fresh      (y_fresh[1]),
    .busy         (filter_busy[1]),
    .live_taps    (live_taps[24*32-1:12*32])
  );

  // REGRESSOR
  logic        stream;
  logic        pair_tag;
  logic        r_valid;
  logic [17:0] r_data;
  logic        r_tag;
  logic [31:0] r_index;
  logic        regressor_busy;

  im2c_regressor u_regressor (
    .clk        (gclk_kernel),
    .reset      (core_reset),
    .restart    (restart),
    .pair_valid (pair_valid),
    .stream     (stream),
    .half_on    (half_on),
    .pair_tag   (pair_tag),
    .y_valid    (y_valid),
    .y0_i       (y0_i),
    .y0_q       (y0_q),
    .y1_i       (y1_i),
    .y1_q       (y1_q),
    .y_fresh    (y_fresh),
    .r_valid    (r_valid),
    .r_data     (r_data),
    .r_tag      (r_tag),
    .r_index    (r_index),
    .busy       (regressor_busy)
  );

  // KERNEL AND CANCEL
  logic              weight_write;
  logic [3:0]        weight_index;
  logic [17:0]       weight_data;
  logic              kernel_swap;
  logic              kernel_tag;
  logic [12*18-1:0]  live_weights;
  logic              cancel_valid;
  logic [31:0]       cancel_data;
  logic              paired_valid;
  logic [31:0]       paired_data;
  logic [31:0]       paired_index;
  logic              pairing;
  logic              pair_first;
  logic              underrun;
  logic              overrun;
  logic              drift;
  logic              kernel_busy;

  im2c_kernel u_kernel (
    .clk          (gclk_kernel),
    .reset        (core_reset),
    .restart      (restart),
    .stream       (stream),
    .r_valid      (r_valid),
    .r_data       (r_data),
    .r_tag        (r_tag),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .shadow_write (weight_write),
    .shadow_index (weight_index),
    .shadow_data  (weight_data),
    .swap         (kernel_swap),
    .live_tag     (kernel_tag),
    .live_weights (live_weights),
    .cancel_valid (cancel_valid),
    .cancel_data  (cancel_data),
    .paired_valid (paired_valid),
    .paired_data  (paired_data),
    .paired_index (paired_index),
    .pairing      (pairing),
    .pair_first   (pair_first),
    .underrun     (underrun),
    .overrun      (overrun),
    .drift        (drift),
    .busy         (kernel_busy)
  );

  // EGRESS
  logic use_cancel;
  logic egress_flush_event;
  logic egress_drop;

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

  // CAPTURE
  logic         capture_start;
  logic         capture_half;
  logic [31:0]  capture_index;
  logic         capture_busy;
  logic         capture_done;
  logic         capture_stop;
  logic         update_half;
  logic         read_tx;
  logic         read_rx;
  logic         read_reg;
  logic [7:0]   read_address;
  logic [127:0] tx_rdata_0;
  logic [127:0] tx_rdata_1;
  logic [31:0]  rx_rdata_0;
  logic [31:0]  rx_rdata_1;
  logic [31:0]  reg_rdata_0;
  logic [31:0]  reg_rdata_1;

  im2c_capture u_capture (
    .clk          (clk_core),
    .write_clk    (gclk_capture),
    .reset        (core_reset),
    .restart      (restart),
    .stop         (capture_stop),
    .start        (capture_start),
    .start_half   (capture_half),
    .start_index  (capture_index),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .paired_valid (paired_valid),
    .paired_data  (paired_data),
    .paired_index (paired_index),
    .r_valid      (r_valid),
    .r_data       (r_data),
    .r_index      (r_index),
    .busy         (capture_busy),
    .done         (capture_done),
    .read_half    (update_half),
    .read_tx      (read_tx),
    .read_rx      (read_rx),
    .read_reg     (read_reg),
    .read_address (read_address),
    .tx_rdata_0   (tx_rdata_0),
    .tx_rdata_1   (tx_rdata_1),
    .rx_rdata_0   (rx_rdata_0),
    .rx_rdata_1   (rx_rdata_1),
    .reg_rdata_0  (reg_rdata_0),
    .reg_rdata_1  (reg_rdata_1)
  );

  // ADAPTATION
  logic        adapt_start;
  logic [15:0] step_size;
  logic [17:0] forget;
  logic [31:0] init_diag;
  logic        adapt_busy;
  logic        adapt_done;
  logic        rls_reset_event;
  logic        coef_write;
  logic [5:0]  coef_index;
  logic [31:0] coef_data;

  im2c_adapt #(.COLUMNS(COLUMNS)) u_adapt (
    .clk             (gclk_adapt),
    .reset           (core_reset),
    .start           (adapt_start),
    .half            (update_half),
    .step_size       (step_size),
    .forget          (forget),
    .init_diag       (init_diag),
    .live_taps       (live_taps),
    .live_weights    (live_weights),
    .read_tx         (read_tx),
    .read_rx         (read_rx),
    .read_reg        (read_reg),
    .read_address    (read_address),
    .tx_rdata_0      (tx_rdata_0),
    .tx_rdata_1      (tx_rdata_1),
    .rx_rdata_0      (rx_rdata_0),
    .rx_rdata_1      (rx_rdata_1),
    .reg_rdata_0     (reg_rdata_0),
    .reg_rdata_1     (reg_rdata_1),
    .coef_write      (coef_write),
    .coef_index      (coef_index),
    .coef_data       (coef_data),
    .done            (adapt_done),
    .busy            (adapt_busy),
    .rls_reset_event (rls_reset_event)
  );

  // CONTROL
  im2c_control u_control (
    .clk                (clk_core),
    .reset              (core_reset),
    .msg_in_tvalid      (msg_in_tvalid),
    .msg_in_tready      (msg_in_tready),
    .msg_in_tdata       (msg_in_tdata),
    .msg_in_tlast       (msg_in_tlast),
    .msg_out_tvalid     (msg_out_tvalid),
    .msg_out_tready     (msg_out_tready),
    .msg_out_tdata      (msg_out_tdata),
    .msg_out_tlast      (msg_out_tlast),
    .pair_valid         (pair_valid),
    .pair_read_count    (pair_read_count),
    .rx_valid           (rx_valid),
    .rx_index           (rx_index),
    .tx_flush_event     (tx_flush_event),
    .rx_flush_event     (rx_flush_event),
    .egress_flush_event (egress_flush_event),
    .tx_drop            (tx_drop),
    .rx_drop            (rx_drop),
    .egress_drop        (egress_drop),
    .delay              (delay),
    .restart            (restart),
    .en_filter0_q       (en_filter0_q),
    .en_filter1_q       (en_filter1_q),
    .en_kernel_q        (en_kernel_q),
    .en_capture_q       (en_capture_q),
    .en_adapt_q         (en_adapt_q),
    .half_on            (half_on),
    .filter_commit      (filter_commit),
    .tap_write          (tap_write),
    .tap_index          (tap_index),
    .tap_data           (tap_data),
    .filter_busy        (filter_busy),
    .live_taps          (live_taps),
    .stream             (stream),
    .pair_tag           (pair_tag),
    .regressor_busy     (regressor_busy),
    .weight_write       (weight_write),
    .weight_index       (weight_index),
    .weight_data        (weight_data),
    .kernel_swap        (kernel_swap),
    .kernel_tag         (kernel_tag),
    .kernel_busy        (kernel_busy),
    .live_weights       (live_weights),
    .pairing            (pairing),
    .pair_first         (pair_first),
    .underrun           (underrun),
    .overrun            (overrun),
    .drift              (drift),
    .use_cancel         (use_cancel),
    .capture_start      (capture_start),
    .capture_half       (capture_half),
    .capture_index      (capture_index),
    .update_half        (update_half),
    .capture_busy       (capture_busy),
    .capture_done       (capture_done),
    .capture_stop       (capture_stop),
    .adapt_start        (adapt_start),
    .step_size          (step_size),
    .forget             (forget),
    .init_diag          (init_diag),
    .adapt_busy         (adapt_busy),
    .adapt_done         (adapt_done),
    .rls_reset_event    (rls_reset_event),
    .coef_write         (coef_write),
    .coef_index         (coef_index),
    .coef_data          (coef_data)
  );

endmodule
