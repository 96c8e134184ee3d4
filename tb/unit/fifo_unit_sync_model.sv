`timescale 1ps / 1ps

// Simulation model of im2c_sync in which a bit that changed close before a clock edge may be
// taken one edge late, as a metastable first stage would resolve.
module im2c_sync #(
  parameter int WIDTH      = 1,
  parameter bit RESETTABLE = 1'b1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int APERTURE_PS = 300;   // changes this close to the edge resolve at random

  logic [WIDTH-1:0] meta_q;
  time              changed_at [WIDTH];
  logic [WIDTH-1:0] d_seen;

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      changed_at[i] = 0;
    end
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== d_seen[i]) begin
        changed_at[i] = $time;
      end
    end
    d_seen = d;
  end

  always @(posedge clk) begin
    if (RESETTABLE && reset) begin
      meta_q <= '0;
      q <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if ($time - changed_at[i] < APERTURE_PS && $urandom_range(1) == 1) begin
          meta_q[i] <= meta_q[i];
        end else begin
          meta_q[i] <= d[i];
        end
      end
      q <= meta_q;
    end
  end

endmodule
