// Regressor: sum of the filter halves, squared magnitude and half-band decimation by two.
module im2c_regressor (
  input  logic        clk,
  input  logic        reset,
  input  logic        restart,
  input  logic        pair_valid,
  input  logic        stream,         // kernel streaming, sampled with pair_valid
  input  logic [1:0]  half_on,        // halves switched on, sampled with pair_valid
  input  logic        pair_tag,       // set tag of the pair, sampled with pair_valid
  input  logic [1:0]  y_valid,
  input  logic [17:0] y0_i,
  input  logic [17:0] y0_q,
  input  logic [17:0] y1_i,
  input  logic [17:0] y1_q,
  input  logic [1:0]  y_fresh,
  output logic        r_valid,
  output logic [17:0] r_data,
  output logic        r_tag,
  output logic [31:0] r_index,
  output logic        busy
);

  // Cycles from pair_valid to y_valid of the filter halves.
  localparam int FILTER_LATENCY = 11;

  // ALIGNMENT LINE
  // The half flags and the set tag travel beside the filters, so that a half
  // whose gate is closed is counted as zero and never read.
  logic       take;
  logic [FILTER_LATENCY-1:0] line_valid;
  logic [1:0] line_on [FILTER_LATENCY];
  logic       line_tag [FILTER_LATENCY];

  assign take = pair_valid & stream & ~restart;

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[FILTER_LATENCY-2:0], take};
    end
  end

  always_ff @(posedge clk) begin
    line_on[0] <= half_on;
    line_tag[0] <= pair_tag;
    for (int k = 1; k < FILTER_LATENCY; k++) begin
      line_on[k] <= line_on[k-1];
      line_tag[k] <= line_tag[k-1];
    end
  end

  // SUM OF HALVES
  logic        aligned;
  logic [1:0]  use_half;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic        s_valid;
  logic        s_odd;
  logic        s_tag;
  logic signed [18:0] s_i;
  logic signed [18:0] s_q;
  logic        parity;

  assign aligned = line_valid[FILTER_LATENCY-1];
  assign use_half = line_on[FILTER_LATENCY-1] & y_valid & y_fresh;
  assign sum_i = (use_half[0] ? 19'($signed(y0_i)) : 19'sd0) + (use_half[1] ? 19'($signed(y1_i)) : 19'sd0);
  assign sum_q = (use_half[0] ? 19'($signed(y0_q)) : 19'sd0) + (use_half[1] ? 19'($signed(y1_q)) : 19'sd0);

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      s_valid <= 1'b0;
      parity <= 1'b0;
    end else begin
      s_valid <= aligned;
      if (aligned) begin
        parity <= ~parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    s_odd <= parity;
    s_tag <= line_tag[FILTER_LATENCY-1];
    s_i <= sum_i;
    s_q <= sum_q;
  end

  // SQUARES
  // Each square is split on the lower 9 bits of one operand and finished in
  // the next stage, where both squares are added.
  logic        q_valid;
  logic        q_odd;
  logic        q_tag;
  logic signed [28:0] q_i_high;
  logic signed [28:0] q_i_low;
  logic signed [28:0] q_q_high;
  logic signed [28:0] q_q_low;

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    q_odd <= s_odd;
    q_tag <= s_tag;
    q_i_high <= 29'(s_i * $signed(s_i[18:9]));
    q_i_low <= 29'(s_i * $signed({1'b0, s_i[8:0]}));
    q_q_high <= 29'(s_q * $signed(s_q[18:9]));
    q_q_low <= 29'(s_q * $signed({1'b0, s_q[8:0]}));
  end

  // POWER
  logic        p_valid;
  logic        p_odd;
  logic        p_tag;
  logic [17:0] p_value;
  logic signed [38:0] power;

  assign power = (39'(q_i_high) <<< 9) + 39'(q_i_low) + (39'(q_q_high) <<< 9) + 39'(q_q_low);

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_odd <= q_odd;
    p_tag <= q_tag;
    p_value <= 18'(power >>> 20);
  end

  // HALF-BAND FILTER
  // Taps -1, 0, 9, 16, 9, 0, -1 on p[2m+1] .. p[2m-5]; the history holds the
  // six values before the incoming one.
  logic [17:0] p_history [6];
  logic        h_valid;
  logic        h_tag;
  logic signed [23:0] h_acc;
  logic signed [23:0] band_sum;

  assign band_sum = - 24'(p_value)
                    + (24'(p_history[1]) <<< 3) + 24'(p_history[1])
                    + (24'(p_history[2]) <<< 4)
                    + (24'(p_history[3]) <<< 3) + 24'(p_history[3])
                    - 24'(p_history[5]);

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      for (int k = 0; k < 6; k++) begin
        p_history[k] <= 18'd0;
      end
      h_valid <= 1'b0;
    end else begin
      if (p_valid) begin
        p_history[0] <= p_value;
        for (int k = 1; k < 6; k++) begin
          p_history[k] <= p_history[k-1];
        end
      end
      h_valid <= p_valid & p_odd;
    end
  end

  always_ff @(posedge clk) begin
    h_tag <= p_tag;
    h_acc <= band_sum;
  end

  // DECIMATED OUTPUT
  logic signed [18:0] h_shifted;
  logic [31:0]        m_count;

  assign h_shifted = 19'(h_acc >>> 5);

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      r_valid <= 1'b0;
      m_count <= 32'd0;
    end else begin
      r_valid <= h_valid;
      if (h_valid) begin
        m_count <= m_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (h_valid) begin
      r_tag <= h_tag;
      r_index <= m_count;
      if (h_shifted > 19'sd131071) begin
        r_data <= 18'h1FFFF;
      end else if (h_shifted < -19'sd131072) begin
        r_data <= 18'h20000;
      end else begin
        r_data <= h_shifted[17:0];
      end
    end
  end

  assign busy = (|line_valid) | s_valid | q_valid | p_valid | h_valid | r_valid;

endmodule
