// Reciprocal by table seed and two Newton steps on one multiplier.
module im2c_adapt_reciprocal (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [39:0] value,         // at least 2^17
  output logic        done,
  output logic [17:0] y,             // 2^34 / m
  output logic [4:0]  shift          // value = m * 2^shift, m in [2^17, 2^18)
);

  logic [4:0]  shift_next;
  logic [17:0] mantissa;
  logic [17:0] estimate;
  logic [3:0]  phase;
  logic        active;

  logic signed [18:0] operand_a;
  logic signed [18:0] operand_b;
  logic signed [37:0] product;
  logic signed [18:0] correction;
  logic [17:0]        refined;

  // SEED TABLE
  // Each entry is 2^34 over the middle of its interval, rounded.
  function automatic logic [16:0] seed(input logic [4:0] index);
    case (index)
      5'd0: return 17'h1F820;
      5'd1: return 17'h1E913;
      5'd2: return 17'h1DAE6;
      5'd3: return 17'h1CD85;
      5'd4: return 17'h1C0E0;
      5'd5: return 17'h1B4E8;
      5'd6: return 17'h1A98F;
      5'd7: return 17'h19EC9;
      5'd8: return 17'h1948B;
      5'd9: return 17'h18ACC;
      5'd10: return 17'h18182;
      5'd11: return 17'h178A5;
      5'd12: return 17'h1702E;
      5'd13: return 17'h16817;
      5'd14: return 17'h16058;
      5'd15: return 17'h158ED;
      5'd16: return 17'h151D0;
      5'd17: return 17'h14AFD;
      5'd18: return 17'h14470;
      5'd19: return 17'h13E23;
      5'd20: return 17'h13814;
      5'd21: return 17'h1323E;
      5'd22: return 17'h12CA0;
      5'd23: return 17'h12735;
      5'd24: return 17'h121FB;
      5'd25: return 17'h11CF0;
      5'd26: return 17'h11812;
      5'd27: return 17'h1135D;
      5'd28: return 17'h10ECF;
      5'd29: return 17'h10A68;
      5'd30: return 17'h10625;
      5'd31: return 17'h10204;
      default: return 17'h10000;
    endcase
  endfunction

  // LEADING ONE
  always_comb begin
    shift_next = '0;
    for (int position = 18; position < 40; position++) begin
      if (value[position])
        shift_next = 5'(position - 17);
    end
  end

  // NEWTON STEP OPERANDS
  // t = (m * y) >> 17 and u = 2^18 - t; y is refined as (y * u) >> 17.
  assign correction = 19'(20'sd262144 - 20'(product >>> 17));
  assign refined = 18'(product >>> 17);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      phase <= '0;
      done <= 1'b0;
    end else begin
      done <= active && phase == 4'd14;
      if (start) begin
        active <= 1'b1;
        phase <= 4'd1;
      end else if (active) begin
        active <= phase != 4'd14;
        phase <= phase + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shift <= shift_next;
      mantissa <= 18'(value >> shift_next);
    end
    // The multiplier reads its operands only in the cycle after phases 2, 5, 8 and 11; in
    // every other cycle they take those of phase 2.
    operand_a <= 19'(mantissa);
    operand_b <= 19'(seed(mantissa[16:12]));
    if (active && phase == 4'd2)
      estimate <= 18'(seed(mantissa[16:12]));
    if (active && (phase == 4'd5 || phase == 4'd11)) begin
      operand_a <= 19'(estimate);
      operand_b <= correction;
    end
    if (active && phase == 4'd8) begin
      operand_a <= 19'(mantissa);
      operand_b <= 19'(refined);
      estimate <= refined;
    end
    if (active && phase == 4'd14)
      y <= refined;
  end

  im2c_adapt_multiplier u_multiplier (.clk(clk), .a(operand_a), .b(operand_b), .product(product));

endmodule
