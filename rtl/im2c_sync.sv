// Two-flop synchronizer for single bits and Gray-coded buses.
module im2c_sync #(
  parameter int WIDTH      = 1,
  parameter bit RESETTABLE = 1'b1     // 0 leaves reset unread
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_q;  // first stage, feeds q alone

  if (RESETTABLE) begin : g_reset
    always_ff @(posedge clk) begin
      if (reset) begin
        meta_q <= '0;
        q <= '0;
      end else begin
        meta_q <= d;
        q <= meta_q;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      meta_q <= d;
      q <= meta_q;
    end
  end

endmodule
