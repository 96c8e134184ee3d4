// Checker for the load of back_new with store_valid held at 1, against the uses of back_new.
module im2c_adapt_back_new_check #(
  parameter logic [3:0] DEST_GR = 4'd2
) (
  input logic       clk,
  input logic       reset,
  input logic       clear_windows,
  input logic       store_valid,
  input logic [3:0] store_dest,
  input logic       shift_windows,
  input logic       odd_issue,        // pass cycle Q1_AT, where scale_odd is an operand of column 0
  input logic       pass_wait
);

  // MUTANT STATE
  // The mutant loads back_new in every cycle whose store stage carries the gradient tag, valid
  // or not. Both designs start from one state, a clear or a valid gradient load makes them
  // equal again, so back_new can differ only while this flag is set.
  logic first = 1'b1;
  logic differs = 1'b0;
  logic differed = 1'b0;              // flag of the cycle before, which scale_odd was formed in

  always_ff @(posedge clk) begin
    first <= 1'b0;
    differed <= differs;
    if (clear_windows) begin
      differs <= 1'b0;
    end else if (store_dest == DEST_GR) begin
      differs <= ~store_valid;
    end
  end

  always_comb begin
    if (first) begin
      assume (reset);
    end
  end

  // USES OF BACK_NEW
  // A waiting issue at Q1_AT gives all four multipliers of column 0 to the RLS claim, so
  // scale_odd is taken only by an issue that does not wait.
`ifdef WRONG_PROPERTY
  // Claims that the mutant never differs once the first slot has begun. The partial sums of
  // every gradient pass disprove it.
  logic slots = 1'b0;

  always_ff @(posedge clk) begin
    if (!first && shift_windows) begin
      slots <= 1'b1;
    end
  end

  always_comb begin
    if (slots) begin
      assert (!differs);
    end
  end
`else
  always_comb begin
    if (!first && odd_issue && !pass_wait) begin
      assert (!differed);
    end
    if (!first && shift_windows && !clear_windows) begin
      assert (!differs);
    end
  end
`endif

  // REACHED CASES
  always_comb begin
    if (!first) begin
      cover (differs);
      cover (odd_issue & !pass_wait);
      cover (shift_windows & !clear_windows);
    end
  end

endmodule

bind im2c_adapt im2c_adapt_back_new_check #(.DEST_GR(DEST_GR)) u_back_new_check (
  .clk           (clk),
  .reset         (reset),
  .clear_windows (clear_windows),
  .store_valid   (store_valid),
  .store_dest    (store_dest),
  .shift_windows (shift_windows),
  .odd_issue     (pass_at[Q1_AT]),
  .pass_wait     (pass_wait)
);

// The engine's outputs stay open, so only the logic that the checker reads is kept.
module im2c_adapt_formal #(
  parameter int COLUMNS = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic             half,
  input  logic [15:0]      step_size,
  input  logic [17:0]      forget,
  input  logic [31:0]      init_diag,
  input  logic [24*32-1:0] live_taps,
  input  logic [12*18-1:0] live_weights,
  input  logic [127:0]     tx_rdata_0,
  input  logic [127:0]     tx_rdata_1,
  input  logic [31:0]      rx_rdata_0,
  input  logic [31:0]      rx_rdata_1,
  input  logic [31:0]      reg_rdata_0,
  input  logic [31:0]      reg_rdata_1
);

  im2c_adapt #(.COLUMNS(COLUMNS)) u_adapt (
    .clk             (clk),
    .reset           (reset),
    .start           (start),
    .half            (half),
    .step_size       (step_size),
    .forget          (forget),
    .init_diag       (init_diag),
    .live_taps       (live_taps),
    .live_weights    (live_weights),
    .read_tx         (),
    .read_rx         (),
    .read_reg        (),
    .read_address    (),
    .tx_rdata_0      (tx_rdata_0),
    .tx_rdata_1      (tx_rdata_1),
    .rx_rdata_0      (rx_rdata_0),
    .rx_rdata_1      (rx_rdata_1),
    .reg_rdata_0     (reg_rdata_0),
    .reg_rdata_1     (reg_rdata_1),
    .coef_write      (),
    .coef_index      (),
    .coef_data       (),
    .done            (),
    .busy            (),
    .rls_reset_event ()
  );

endmodule
