// Complex multiply-accumulate column holding its share of the tap gradients.
module im2c_adapt_column #(
  parameter int COLUMNS = 4,
  parameter int INDEX = 0,
  parameter int SHARED = 0                       // multipliers that the RLS engine may claim
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               clear,            // zero every gradient accumulator
  input  logic               accumulate,       // add this product to the gradient at the head
  input  logic               finish,           // take operand a from the gradient taken last
  input  logic               take,             // take the head gradient and move the next one up
  input  logic signed [18:0] a_i,
  input  logic signed [18:0] a_q,
  input  logic signed [18:0] b_i,
  input  logic signed [18:0] b_q,
  input  logic               conjugate,        // multiply by the conjugate of b
  input  logic               claim,            // RLS operands into the shared multipliers
  input  logic [4*19-1:0]    claim_a,
  input  logic [4*19-1:0]    claim_b,
  output logic signed [38:0] product_i,
  output logic signed [38:0] product_q,
  output logic [4*38-1:0]    products          // ac, bd, ad, bc
);

  localparam int HALF_SLOTS = (12 + COLUMNS - 1) / COLUMNS;
  localparam int ACCUMULATE_SHIFT = 8;
  localparam int GRADIENT_SHIFT = 14;

  // Taps of this column: INDEX + COLUMNS s of each half, up to tap 11
  localparam int HALF_TAPS = (12 - INDEX + COLUMNS - 1) / COLUMNS;
  localparam int TAPS = 2 * HALF_TAPS;

  logic signed [36:0] gradient_i [TAPS];
  logic signed [36:0] gradient_q [TAPS];
  logic signed [36:0] updated_i;
  logic signed [36:0] updated_q;
  logic signed [18:0] narrow_i;
  logic signed [18:0] narrow_q;

  logic signed [18:0] operand_a [4];    // per multiplier: ac, bd, ad, bc
  logic signed [18:0] operand_b [4];
  logic signed [18:0] column_a [4];
  logic signed [18:0] column_b [4];
  logic signed [37:0] product [4];

  logic [3:0] accumulate_pipe;
  logic [2:0] conjugate_pipe;

  function automatic logic signed [18:0] saturate19(input logic signed [36:0] value);
    if (value > 37'sd262143)
      return 19'sd262143;
    if (value < -37'sd262144)
      return -19'sd262144;
    return value[18:0];
  endfunction

  // FINISH OPERAND
  // take comes one cycle ahead of finish, so the saturation has a cycle of its own.
  always_ff @(posedge clk) begin
    narrow_i <= saturate19(gradient_i[0] >>> GRADIENT_SHIFT);
    narrow_q <= saturate19(gradient_q[0] >>> GRADIENT_SHIFT);
  end

  // OPERANDS
  // Each multiplier has its own copy of its operands, which halves the fan-out of every bit.
  assign column_a[0] = finish ? narrow_i : a_i;
  assign column_a[1] = finish ? narrow_q : a_q;
  assign column_a[2] = finish ? narrow_i : a_i;
  assign column_a[3] = finish ? narrow_q : a_q;
  assign column_b[0] = b_i;
  assign column_b[1] = b_q;
  assign column_b[2] = b_q;
  assign column_b[3] = b_i;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (m < SHARED && claim) begin
        operand_a[m] <= claim_a[19*m +: 19];
        operand_b[m] <= claim_b[19*m +: 19];
      end else begin
        operand_a[m] <= column_a[m];
        operand_b[m] <= column_b[m];
      end
    end
  end

  // MULTIPLIERS
  im2c_adapt_multiplier u_multiplier_ac (.clk(clk), .a(operand_a[0]), .b(operand_b[0]), .product(product[0]));
  im2c_adapt_multiplier u_multiplier_bd (.clk(clk), .a(operand_a[1]), .b(operand_b[1]), .product(product[1]));
  im2c_adapt_multiplier u_multiplier_ad (.clk(clk), .a(operand_a[2]), .b(operand_b[2]), .product(product[2]));
  im2c_adapt_multiplier u_multiplier_bc (.clk(clk), .a(operand_a[3]), .b(operand_b[3]), .product(product[3]));

  for (genvar m = 0; m < 4; m++) begin : g_products
    assign products[38*m +: 38] = product[m];
  end

  // COMBINE
  // With the conjugate of b, bd and ad change sign: a b* = (ac + bd) + j(bc - ad).
  always_ff @(posedge clk) begin
    conjugate_pipe <= {conjugate_pipe[1:0], conjugate};
    if (conjugate_pipe[2]) begin
      product_i <= 39'(product[0]) + 39'(product[1]);
      product_q <= 39'(product[3]) - 39'(product[2]);
    end else begin
      product_i <= 39'(product[0]) - 39'(product[1]);
      product_q <= 39'(product[2]) + 39'(product[3]);
    end
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_pipe <= '0;
    end else begin
      accumulate_pipe <= {accumulate_pipe[2:0], accumulate};
    end
  end

  // GRADIENT ACCUMULATORS
  // The products of a gradient pass and the takes of the results visit this column's taps in
  // the same order, so the gradients form a ring: the head is updated or taken and moves to
  // the tail, and one adder serves every tap.
  assign updated_i = gradient_i[0] + 37'(product_i >>> ACCUMULATE_SHIFT);
  assign updated_q = gradient_q[0] + 37'(product_q >>> ACCUMULATE_SHIFT);

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int s = 0; s < TAPS; s++) begin
        gradient_i[s] <= '0;
        gradient_q[s] <= '0;
      end
    end else if (accumulate_pipe[3] || take) begin
      for (int s = 0; s < TAPS - 1; s++) begin
        gradient_i[s] <= gradient_i[s+1];
        gradient_q[s] <= gradient_q[s+1];
      end
      gradient_i[TAPS-1] <= accumulate_pipe[3] ? updated_i : gradient_i[0];
      gradient_q[TAPS-1] <= accumulate_pipe[3] ? updated_q : gradient_q[0];
    end
  end

endmodule
