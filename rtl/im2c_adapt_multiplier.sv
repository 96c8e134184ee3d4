// Signed 19 x 19 multiplier: carry-save partial products, then one carry-propagate adder.
module im2c_adapt_multiplier (
  input  logic               clk,
  input  logic signed [18:0] a,
  input  logic signed [18:0] b,
  output logic signed [37:0] product
);

  // The first stage is written as a tree of 3:2 compressors so that it ends in carry-save
  // form; left as a product, synthesis puts most of its carry chain before the register.
  localparam int ROWS = 20;
  localparam int LEVELS = 7;

  logic [37:0] rows [LEVELS + 1][ROWS];
  logic [37:0] sum_q;
  logic [37:0] carry_q;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  // PARTIAL PRODUCTS
  // Modified Baugh-Wooley rows: the sign terms are inverted and two constant ones correct them.
  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      for (int r = 0; r < ROWS; r++)
        rows[l][r] = '0;
    end
    for (int i = 0; i < 18; i++) begin
      for (int j = 0; j < 18; j++)
        rows[0][i][i + j] = a[j] & b[i];
      rows[0][i][i + 18] = !(a[18] & b[i]);
    end
    for (int j = 0; j < 18; j++)
      rows[0][18][18 + j] = !(a[j] & b[18]);
    rows[0][18][36] = a[18] & b[18];
    rows[0][19][19] = 1'b1;
    rows[0][19][37] = 1'b1;

    // COMPRESSION
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < rows_after(l) / 3; g++) begin
        rows[l+1][2*g] = rows[l][3*g] ^ rows[l][3*g+1] ^ rows[l][3*g+2];
        rows[l+1][2*g+1] = ((rows[l][3*g] & rows[l][3*g+1]) | (rows[l][3*g] & rows[l][3*g+2])
                            | (rows[l][3*g+1] & rows[l][3*g+2])) << 1;
      end
      for (int r = 3 * (rows_after(l) / 3); r < rows_after(l); r++)
        rows[l+1][r - rows_after(l) / 3] = rows[l][r];
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= rows[LEVELS][0];
    carry_q <= rows[LEVELS][1];
  end

  // FINAL ADDER
  always_ff @(posedge clk) begin
    product <= signed'(sum_q + carry_q);
  end

endmodule
