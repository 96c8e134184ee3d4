// Reset synchronizer whose assertion and release both follow the clock.
module im2c_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic reset_out
);

  logic meta_q;  // first stage, feeds reset_out alone

  // Both edges of the raw pin pass the two flops, so the logic reset and the port gating
  // that use reset_out change on the same clock edge.
  always_ff @(posedge clk) begin
    meta_q <= ~rst_n_raw;
    reset_out <= meta_q;
  end

endmodule
