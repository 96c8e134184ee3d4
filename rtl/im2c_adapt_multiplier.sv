// Signed 19 x 19 multiplier split over two register stages.
module im2c_adapt_multiplier (
  input  logic               clk,
  input  logic signed [18:0] a,
  input  logic signed [18:0] b,
  output logic signed [37:0] product
);

  logic signed [10:0] b_low;
  logic signed [8:0]  b_high;
  logic signed [29:0] low_q;            // a * b[9:0]
  logic signed [27:0] high_q;           // a * b[18:10]

  assign b_low = {1'b0, b[9:0]};
  assign b_high = b[18:10];

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    low_q <= a * b_low;
    high_q <= a * b_high;
  end

  // FINAL ADDER
  always_ff @(posedge clk) begin
    product <= (38'(high_q) <<< 10) + 38'(low_q);
  end

endmodule
