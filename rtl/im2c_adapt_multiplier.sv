// Signed 19 x 19 multiplier split over two register stages.
module im2c_adapt_multiplier (
  input  logic               clk,
  input  logic signed [18:0] a,
  input  logic signed [18:0] b,
  output logic signed [37:0] product
);

  // Three partial products of at most seven rows each keep the first stage short; the
  // second stage adds them.
  logic signed [7:0]  b_low;
  logic signed [6:0]  b_middle;
  logic signed [5:0]  b_high;
  logic signed [25:0] low_q;            // a * b[6:0]
  logic signed [24:0] middle_q;         // a * b[12:7]
  logic signed [23:0] high_q;           // a * b[18:13]

  assign b_low = {1'b0, b[6:0]};
  assign b_middle = {1'b0, b[12:7]};
  assign b_high = b[18:13];

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    low_q <= a * b_low;
    middle_q <= a * b_middle;
    high_q <= a * b_high;
  end

  // FINAL ADDER
  always_ff @(posedge clk) begin
    product <= (38'(high_q) <<< 13) + (38'(middle_q) <<< 7) + 38'(low_q);
  end

endmodule
