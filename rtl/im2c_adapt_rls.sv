// RLS with forgetting on the kernel weights, one regressor sample at a time.
module im2c_adapt_rls (
  input  logic             clk,
  input  logic             reset,
  input  logic             begin_update,     // load weights, forgetting factor and, after reset, P
  input  logic [17:0]      forget,
  input  logic [31:0]      init_diag,
  input  logic [12*18-1:0] live_weights,
  input  logic             sample_start,
  input  logic             sample_enable,    // the slot carries a sample with a full regressor
  input  logic [6*18-1:0]  regressor,        // r[n - j] at [18j+17:18j], held for the slot
  input  logic [31:0]      rx_sample,        // held for the slot
  output logic             idle_next,        // no sample and no start in the next cycle
  output logic             claim,            // operands below go to the shared multipliers
  output logic [6*19-1:0]  operand_a,
  output logic [6*19-1:0]  operand_b,
  input  logic [6*38-1:0]  products,         // three cycles after the claim
  output logic [12*18-1:0] weights,
  output logic             reset_event
);

  localparam int TERMS = 21;
  localparam logic signed [35:0] P_MAX = 36'sh7_FFFF_FFFF;

  // P TERM MAP
  function automatic int term_index(input int i, input int j);
    int low;
    int high;
    low = i < j ? i : j;
    high = i < j ? j : i;
    return low * 6 - low * (low - 1) / 2 + (high - low);
  endfunction

  function automatic int term_row(input int t);
    int row;
    row = 0;
    for (int i = 0; i < 6; i++) begin
      if (t >= term_index(i, i))
        row = i;
    end
    return row;
  endfunction

  function automatic int term_column(input int t);
    return term_row(t) + t - term_index(term_row(t), term_row(t));
  endfunction

  function automatic logic fits19(input logic signed [47:0] value);
    return value >= -48'sd262144 && value <= 48'sd262143;
  endfunction

  function automatic logic fits36(input logic signed [47:0] value);
    return value >= -48'sh8_0000_0000 && value <= 48'sh7_FFFF_FFFF;
  endfunction

  function automatic logic signed [18:0] saturate19(input logic signed [47:0] value);
    if (value > 48'sd262143)
      return 19'sd262143;
    if (value < -48'sd262144)
      return -19'sd262144;
    return value[18:0];
  endfunction

  function automatic logic signed [17:0] saturate18(input logic signed [47:0] value);
    if (value > 48'sd131071)
      return 18'sd131071;
    if (value < -48'sd131072)
      return -18'sd131072;
    return value[17:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [47:0] value);
    if (value > 48'sd32767)
      return 16'sd32767;
    if (value < -48'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  // STATE
  logic signed [35:0] p [TERMS];
  logic               p_loaded;
  logic signed [35:0] p_initial;
  logic [17:0]        forget_q;
  logic [17:0]        inverse;         // 1 / FORGET in units of 2^-16
  logic signed [17:0] weight_i [6];
  logic signed [17:0] weight_q [6];

  logic               running;
  logic               starting;
  logic [5:0]         step;
  logic [63:0]        step_at;         // one-hot copy of step

  logic signed [17:0] x [6];
  logic signed [15:0] rx_i;
  logic signed [15:0] rx_q;

  // SAMPLE DATAPATH
  logic signed [56:0] pi_sum [6];
  logic signed [18:0] pi [6];
  logic signed [37:0] scaled [6];
  logic signed [18:0] gain [6];
  logic signed [39:0] sum_low;
  logic signed [39:0] sum_high;
  logic signed [39:0] q;
  logic               q_negative;
  logic [39:0]        alpha;
  logic signed [39:0] estimate_i;
  logic signed [39:0] estimate_q;
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic               early_overflow;
  logic               late_overflow;

  logic signed [18:0] next_a [6];
  logic signed [18:0] next_b [6];
  logic signed [37:0] product [6];

  logic               reciprocal_start;
  logic [39:0]        reciprocal_value;
  logic               reciprocal_done;
  logic [17:0]        reciprocal_y;
  logic [4:0]         reciprocal_shift;

  for (genvar j = 0; j < 6; j++) begin : g_regressor
    assign x[j] = regressor[18*j +: 18];
  end

  assign rx_i = rx_sample[15:0];
  assign rx_q = rx_sample[31:16];

  for (genvar k = 0; k < 6; k++) begin : g_weights
    assign weights[18*k +: 18] = weight_i[k];
    assign weights[18*(k+6) +: 18] = weight_q[k];
  end

  assign idle_next = !(sample_start && sample_enable) && !begin_update
                     && !(running && !step_at[57] && !(step_at[41] && early_overflow))
                     && !(starting && !reciprocal_done);

  // SHARED MULTIPLIERS
  // Lane m issues on a column multiplier in the steps of ISSUE_STEPS and reads its product three
  // steps later; in every other step the columns keep their multipliers.
  localparam logic [63:0] ISSUE_STEPS = 64'h003F_FE10_0003_8FFF;

  assign claim = running && |(step_at & ISSUE_STEPS);

  for (genvar m = 0; m < 6; m++) begin : g_lane
    assign operand_a[19*m +: 19] = next_a[m];
    assign operand_b[19*m +: 19] = next_b[m];
    assign product[m] = products[38*m +: 38];
  end

  im2c_adapt_reciprocal u_reciprocal (
    .clk   (clk),
    .reset (reset),
    .start (reciprocal_start),
    .value (reciprocal_value),
    .done  (reciprocal_done),
    .y     (reciprocal_y),
    .shift (reciprocal_shift)
  );

  assign reciprocal_start = begin_update || (running && step_at[21]);
  assign reciprocal_value = begin_update ? 40'(forget < 18'h20000 ? 18'h20000 : forget) : alpha;

  // OPERANDS
  // Multiplier m takes row m of P x, then its own entry of each vector; P terms follow in index order.
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      logic signed [35:0] entry;
      entry = '0;
      next_a[m] = '0;
      next_b[m] = '0;
      if (|step_at[11:0]) begin
        for (int j = 0; j < 6; j++) begin
          if (step[3:1] == 3'(j)) begin
            entry = p[term_index(m, j)];
            next_b[m] = 19'(x[j]);
          end
        end
        next_a[m] = step[0] ? 19'({1'b0, entry[17:0]}) : 19'(signed'(entry[35:18]));
      end else if (step_at[15]) begin
        next_a[m] = saturate19(48'(pi_sum[m] >>> 18));
        next_b[m] = 19'(x[m]);
      end else if (step_at[16]) begin
        next_a[m] = 19'(weight_i[m]);
        next_b[m] = 19'(x[m]);
      end else if (step_at[17]) begin
        next_a[m] = 19'(weight_q[m]);
        next_b[m] = 19'(x[m]);
      end else if (step_at[36]) begin
        next_a[m] = pi[m];
        next_b[m] = 19'(reciprocal_y);
      end else if (step_at[41]) begin
        next_a[m] = gain[m];
        next_b[m] = 19'(error_i);
      end else if (step_at[42]) begin
        next_a[m] = gain[m];
        next_b[m] = 19'(error_q);
      end else if (|step_at[46:43]) begin
        for (int t = m; t < TERMS; t += 6) begin
          if (step_at[43 + t / 6]) begin
            next_a[m] = gain[term_row(t)];
            next_b[m] = pi[term_column(t)];
          end
        end
      end else if (|step_at[53:47]) begin
        for (int t = m / 2; t < TERMS; t += 3) begin
          if (step_at[47 + t / 3])
            entry = p[t];
        end
        next_a[m] = m % 2 == 1 ? 19'({1'b0, entry[17:0]}) : 19'(signed'(entry[35:18]));
        next_b[m] = 19'(inverse);
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      starting <= 1'b0;
      step <= '0;
      step_at <= '0;
    end else begin
      if (begin_update)
        starting <= 1'b1;
      else if (reciprocal_done)
        starting <= 1'b0;

      if (sample_start && sample_enable) begin
        running <= 1'b1;
        step <= '0;
        step_at <= 64'd1;
      end else if (running) begin
        step <= step + 6'd1;
        step_at <= step_at << 1;
        if (step_at[57] || (step_at[41] && early_overflow)) begin
          running <= 1'b0;
          step_at <= '0;
        end
      end
    end
  end

  // P X
  // The sums are read only in step 15, so they load in every cycle and start from zero in step 3.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      logic signed [56:0] addend;
      addend = step[0] ? 57'(product[m]) <<< 18 : 57'(product[m]);
      pi_sum[m] <= (step_at[3] ? 57'sd0 : pi_sum[m]) + addend;
    end
    if (running && step_at[15]) begin
      for (int m = 0; m < 6; m++)
        pi[m] <= saturate19(48'(pi_sum[m] >>> 18));
    end
  end

  // ALPHA AND A PRIORI ERRORS
  // Each of the first seven registers is read only in the step after it is formed (q in step 20,
  // alpha and the sign in step 21, the estimates in steps 21 and 22), so they load in every cycle.
  always_ff @(posedge clk) begin
    sum_low <= 40'(product[0]) + 40'(product[1]) + 40'(product[2]);
    sum_high <= 40'(product[3]) + 40'(product[4]) + 40'(product[5]);
    q <= sum_low + sum_high;
    alpha <= 40'(q + 40'({forget_q, 8'd0}));
    q_negative <= q < 0;
    estimate_i <= sum_low + sum_high;
    estimate_q <= sum_low + sum_high;
    if (running && step_at[21]) begin
      error_i <= 17'(rx_i) - 17'(saturate16(48'(estimate_i >>> 16)));
    end
    if (running && step_at[22])
      error_q <= 17'(rx_q) - 17'(saturate16(48'(estimate_q >>> 16)));
  end

  // GAIN
  // The shift by the exponent of alpha and the saturation take a cycle each. The shifted
  // products are read only in step 40 and load in every cycle.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++)
      scaled[m] <= product[m] >>> (8 + reciprocal_shift);
    if (running && step_at[40]) begin
      for (int m = 0; m < 6; m++)
        gain[m] <= saturate19(48'(scaled[m]));
    end
  end

  // P UPDATE UNITS
  // Multiplier m updates terms m, m + 6, m + 12 and m + 18 in turn, and multiplier pair l
  // scales terms l, l + 3, ..., so one subtractor per multiplier and one adder per pair serve
  // all 21 terms.
  // The term that a product updates is fetched one step ahead; P does not change between the
  // fetch and the update. A term register is read only in the step after a fetch and otherwise
  // holds any term.
  logic signed [35:0] term [6];
  logic signed [36:0] difference [6];
  logic signed [53:0] scaled_term [3];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      term[m] <= p[m];
      for (int t = m + 6; t < TERMS; t += 6) begin
        if (step_at[45 + t / 6])
          term[m] <= p[t];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 6; m++)
      difference[m] = 37'(term[m]) - 37'(product[m] >>> 8);
    for (int l = 0; l < 3; l++)
      scaled_term[l] = ((54'(product[2*l]) <<< 18) + 54'(product[2*l+1])) >>> 16;
  end

  // OVERFLOW FLAGS
  always_ff @(posedge clk) begin
    if (running && step_at[0]) begin
      early_overflow <= 1'b0;
      late_overflow <= 1'b0;
    end
    if (running && step_at[15]) begin
      for (int m = 0; m < 6; m++) begin
        if (!fits19(48'(pi_sum[m] >>> 18)))
          early_overflow <= 1'b1;
      end
    end
    if (running && step_at[21] && q_negative)
      early_overflow <= 1'b1;
    if (running && step_at[40]) begin
      for (int m = 0; m < 6; m++) begin
        if (!fits19(48'(scaled[m])))
          early_overflow <= 1'b1;
      end
    end
    if (running && |step_at[49:46]) begin
      for (int m = 0; m < 6; m++) begin
        if ((!step_at[49] || m < TERMS - 18) && !fits36(48'(difference[m])))
          late_overflow <= 1'b1;
      end
    end
    if (running && |step_at[56:50]) begin
      for (int l = 0; l < 3; l++) begin
        if (!fits36(48'(scaled_term[l])))
          late_overflow <= 1'b1;
      end
    end
  end

  // WEIGHTS, P AND FORGETTING FACTOR
  always_ff @(posedge clk) begin
    if (reset) begin
      p_loaded <= 1'b0;
      reset_event <= 1'b0;
    end else begin
      reset_event <= 1'b0;

      if (begin_update) begin
        forget_q <= forget < 18'h20000 ? 18'h20000 : forget;
        p_initial <= init_diag > 32'h07FF_FFFF ? P_MAX : 36'({init_diag, 8'd0});
        for (int k = 0; k < 6; k++) begin
          weight_i[k] <= live_weights[18*k +: 18];
          weight_q[k] <= live_weights[18*(k+6) +: 18];
        end
      end
      if (starting && reciprocal_done)
        inverse <= reciprocal_y;

      if (starting && reciprocal_done && !p_loaded) begin
        p_loaded <= 1'b1;
        for (int t = 0; t < TERMS; t++)
          p[t] <= term_row(t) == term_column(t) ? p_initial : '0;
      end

      if (running && step_at[44]) begin
        for (int m = 0; m < 6; m++)
          weight_i[m] <= saturate18(48'(weight_i[m]) + (48'(product[m]) >>> 10));
      end
      if (running && step_at[45]) begin
        for (int m = 0; m < 6; m++)
          weight_q[m] <= saturate18(48'(weight_q[m]) + (48'(product[m]) >>> 10));
      end

      if (running && |step_at[49:46]) begin
        for (int m = 0; m < 6; m++) begin
          for (int t = m; t < TERMS; t += 6) begin
            if (step_at[46 + t / 6])
              p[t] <= 36'(difference[m]);
          end
        end
      end
      if (running && |step_at[56:50]) begin
        for (int l = 0; l < 3; l++) begin
          for (int t = l; t < TERMS; t += 3) begin
            if (step_at[50 + t / 3])
              p[t] <= 36'(scaled_term[l]);
          end
        end
      end

      if (running && ((step_at[41] && early_overflow) || (step_at[57] && late_overflow))) begin
        reset_event <= 1'b1;
        for (int t = 0; t < TERMS; t++)
          p[t] <= term_row(t) == term_column(t) ? p_initial : '0;
      end
    end
  end

endmodule
