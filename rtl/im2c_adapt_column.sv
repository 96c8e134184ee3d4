// Complex multiply-accumulate column holding its share of the tap gradients.
module im2c_adapt_column #(
  parameter int COLUMNS = 4,
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               clear,            // zero every gradient accumulator
  input  logic               accumulate,       // add this product to the gradient of slot
  input  logic               finish,           // take operand a from the gradient of the last slot
  input  logic [3:0]         slot,
  input  logic signed [18:0] a_i,
  input  logic signed [18:0] a_q,
  input  logic signed [18:0] b_i,
  input  logic signed [18:0] b_q,
  output logic signed [38:0] product_i,
  output logic signed [38:0] product_q
);

  localparam int HALF_SLOTS = (12 + COLUMNS - 1) / COLUMNS;
  localparam int SLOTS = 2 * HALF_SLOTS;
  localparam int ACCUMULATE_SHIFT = 8;
  localparam int GRADIENT_SHIFT = 14;

  logic signed [36:0] gradient_i [SLOTS];
  logic signed [36:0] gradient_q [SLOTS];
  logic signed [36:0] selected_i;
  logic signed [36:0] selected_q;
  logic signed [18:0] narrow_i;
  logic signed [18:0] narrow_q;

  logic signed [18:0] operand_a [4];    // per multiplier: ac, bd, ad, bc
  logic signed [18:0] operand_b [4];
  logic signed [37:0] product_ac;
  logic signed [37:0] product_bd;
  logic signed [37:0] product_ad;
  logic signed [37:0] product_bc;

  logic [3:0] accumulate_pipe;
  logic [3:0] slot_pipe [4];

  function automatic logic signed [18:0] saturate19(input logic signed [36:0] value);
    if (value > 37'sd262143)
      return 19'sd262143;
    if (value < -37'sd262144)
      return -19'sd262144;
    return value[18:0];
  endfunction

  // FINISH OPERAND
  always_comb begin
    selected_i = '0;
    selected_q = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        selected_i = gradient_i[s];
        selected_q = gradient_q[s];
      end
    end
  end

  // The slot is given one cycle ahead of finish, so the selection and the saturation have a
  // cycle of their own.
  always_ff @(posedge clk) begin
    narrow_i <= saturate19(selected_i >>> GRADIENT_SHIFT);
    narrow_q <= saturate19(selected_q >>> GRADIENT_SHIFT);
  end

  // OPERANDS
  // Each multiplier has its own copy of its operands, which halves the fan-out of every bit.
  always_ff @(posedge clk) begin
    operand_a[0] <= finish ? narrow_i : a_i;
    operand_a[1] <= finish ? narrow_q : a_q;
    operand_a[2] <= finish ? narrow_i : a_i;
    operand_a[3] <= finish ? narrow_q : a_q;
    operand_b[0] <= b_i;
    operand_b[1] <= b_q;
    operand_b[2] <= b_q;
    operand_b[3] <= b_i;
  end

  // MULTIPLIERS
  im2c_adapt_multiplier u_multiplier_ac (.clk(clk), .a(operand_a[0]), .b(operand_b[0]), .product(product_ac));
  im2c_adapt_multiplier u_multiplier_bd (.clk(clk), .a(operand_a[1]), .b(operand_b[1]), .product(product_bd));
  im2c_adapt_multiplier u_multiplier_ad (.clk(clk), .a(operand_a[2]), .b(operand_b[2]), .product(product_ad));
  im2c_adapt_multiplier u_multiplier_bc (.clk(clk), .a(operand_a[3]), .b(operand_b[3]), .product(product_bc));

  // COMBINE
  always_ff @(posedge clk) begin
    product_i <= 39'(product_ac) - 39'(product_bd);
    product_q <= 39'(product_ad) + 39'(product_bc);
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_pipe <= '0;
    end else begin
      accumulate_pipe <= {accumulate_pipe[2:0], accumulate};
    end
  end

  always_ff @(posedge clk) begin
    slot_pipe[0] <= slot;
    slot_pipe[1] <= slot_pipe[0];
    slot_pipe[2] <= slot_pipe[1];
    slot_pipe[3] <= slot_pipe[2];
  end

  // GRADIENT ACCUMULATORS
  // Slots past tap 11 of a half only occur when COLUMNS does not divide 12; they hold zero.
  function automatic logic slot_used(input int s);
    return INDEX + COLUMNS * (s % HALF_SLOTS) < 12;
  endfunction

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (clear || !slot_used(s)) begin
        gradient_i[s] <= '0;
        gradient_q[s] <= '0;
      end else if (accumulate_pipe[3] && slot_pipe[3] == 4'(s)) begin
        gradient_i[s] <= gradient_i[s] + 37'(product_i >>> ACCUMULATE_SHIFT);
        gradient_q[s] <= gradient_q[s] + 37'(product_q >>> ACCUMULATE_SHIFT);
      end
    end
  end

endmodule
