// Adaptation engine: one LMS step on the leakage taps and RLS on the kernel weights per block.
module im2c_adapt #(
  parameter int COLUMNS = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic             half,
  input  logic [15:0]      step_size,
  input  logic [17:0]      forget,
  input  logic [31:0]      init_diag,
  input  logic [24*32-1:0] live_taps,
  input  logic [12*18-1:0] live_weights,
  output logic             read_tx,
  output logic             read_rx,
  output logic             read_reg,
  output logic [7:0]       read_address,
  input  logic [127:0]     tx_rdata_0,
  input  logic [127:0]     tx_rdata_1,
  input  logic [31:0]      rx_rdata_0,
  input  logic [31:0]      rx_rdata_1,
  input  logic [31:0]      reg_rdata_0,
  input  logic [31:0]      reg_rdata_1,
  output logic             coef_write,
  output logic [5:0]       coef_index,
  output logic [31:0]      coef_data,
  output logic             done,
  output logic             busy,
  output logic             rls_reset_event
);

  // SLOT SCHEDULE
  // A slot handles RX sample M (error and RLS), the back-propagation of sample M - 6 and
  // pairs 2(M - 9) and 2(M - 9) + 1 (filter, product and gradient).
  localparam int H = (12 + COLUMNS - 1) / COLUMNS;      // cycles per filter half
  localparam int K = (6 + COLUMNS - 1) / COLUMNS;       // cycles per kernel pass
  localparam int LATENCY = 7;                           // issue to result register
  localparam int E_START = 0;
  localparam int G_START = K;
  localparam int F0_START = 2 * K;
  localparam int F1_START = F0_START + 2 * H;
  localparam int F1_END = F1_START + 2 * H;
  localparam int Q0_AT = F1_END > F1_START + LATENCY ? F1_END : F1_START + LATENCY;
  localparam int Q1_FROM_Q0 = Q0_AT + 1;
  localparam int Q1_FROM_F1 = F1_END + LATENCY;
  localparam int Q1_FROM_G = G_START + K + LATENCY;
  localparam int Q1_PART = Q1_FROM_Q0 > Q1_FROM_F1 ? Q1_FROM_Q0 : Q1_FROM_F1;
  localparam int Q1_AT = Q1_PART > Q1_FROM_G ? Q1_PART : Q1_FROM_G;
  localparam int D0_START = Q0_AT + LATENCY > Q1_AT ? Q0_AT + LATENCY : Q1_AT + 1;
  localparam int D1_START = D0_START + 2 * H > Q1_AT + LATENCY ? D0_START + 2 * H : Q1_AT + LATENCY;
  localparam int SLOT_END = D1_START + 2 * H;
  localparam int LAST_SLOT = 264;
  localparam int FIRST_SAMPLE = 5;
  localparam int LAST_SAMPLE = 255;
  localparam int FIRST_PAIR = 11;
  localparam int PAIR_LAG = 9;
  localparam int TAPS_AT = 4;                           // finish cycle of the first tap
  localparam int WEIGHTS_AT = TAPS_AT + 24 + LATENCY;
  localparam int DONE_AT = WEIGHTS_AT + 12;

  // The RLS engine claims column multipliers in its issue steps, and the column passes wait
  // while a claim meets one of their issue cycles. At two columns the RLS sample starts five
  // cycles into the slot, which lets its claims fall on the passes' idle cycles: a slot then
  // takes 86 cycles, against 92 with the sample at cycle 0.
  localparam int RLS_START = COLUMNS == 2 ? 5 : 0;

  function automatic logic [63:0] issue_cycles();
    logic [63:0] mask;
    mask = '0;
    for (int e = 0; e < K; e++) begin
      mask[E_START + e] = 1'b1;
      mask[G_START + e] = 1'b1;
    end
    for (int f = 0; f < 2 * H; f++) begin
      mask[F0_START + f] = 1'b1;
      mask[F1_START + f] = 1'b1;
      mask[D0_START + f] = 1'b1;
      mask[D1_START + f] = 1'b1;
    end
    mask[Q0_AT] = 1'b1;
    mask[Q1_AT] = 1'b1;
    return mask;
  endfunction

  localparam logic [63:0] ISSUE_CYCLES = issue_cycles();

  localparam logic [3:0] DEST_EST = 4'd1;
  localparam logic [3:0] DEST_GR = 4'd2;
  localparam logic [3:0] DEST_Y = 4'd4;                 // + 2 * pair + half
  localparam logic [3:0] DEST_Q = 4'd8;                 // + pair
  localparam logic [3:0] DEST_TAP = 4'd10;

  typedef enum logic [2:0] {IDLE, PRIME, SLOT, FINISH} state_t;
  typedef logic signed [15:0] sample_t;
  typedef logic signed [17:0] estimate_t;

  function automatic logic signed [15:0] saturate16(input logic signed [47:0] value);
    if (value > 48'sd32767)
      return 16'sd32767;
    if (value < -48'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  function automatic logic signed [17:0] saturate18(input logic signed [47:0] value);
    if (value > 48'sd131071)
      return 18'sd131071;
    if (value < -48'sd131072)
      return -18'sd131072;
    return value[17:0];
  endfunction

  function automatic logic signed [18:0] saturate19(input logic signed [47:0] value);
    if (value > 48'sd262143)
      return 19'sd262143;
    if (value < -48'sd262144)
      return -19'sd262144;
    return value[18:0];
  endfunction

  state_t      state;
  logic [6:0]  cycle;                 // slot or finish cycle
  logic [63:0] slot_at;               // one-hot copy of cycle in a slot
  logic [6:0]  pass_cycle;            // cycle of the column passes, held while they wait
  logic [63:0] pass_at;               // one-hot copy of pass_cycle
  logic        pass_wait;             // a claim meets an issue cycle of the passes
  logic        rls_claim;
  logic [63:0] finish_at;             // one-hot copy of cycle while the results are formed
  logic [8:0]  sample;                // slot index M
  logic [15:0] step_q;
  logic        half_q;

  // LIVE COEFFICIENTS
  logic signed [15:0] tap_i [2][12];
  logic signed [15:0] tap_q [2][12];
  logic signed [17:0] weight_i [6];
  logic signed [17:0] weight_q [6];

  for (genvar t = 0; t < 2; t++) begin : g_tap_half
    for (genvar k = 0; k < 12; k++) begin : g_tap
      assign tap_i[t][k] = live_taps[32*(12*t+k) +: 16];
      assign tap_q[t][k] = live_taps[32*(12*t+k)+16 +: 16];
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_weight
    assign weight_i[k] = live_weights[18*k +: 18];
    assign weight_q[k] = live_weights[18*(k+6) +: 18];
  end

  // CAPTURE READS
  // A macro's read data is valid in the cycle after its read edge only, and is taken into the
  // prefetch registers in that cycle, the half selected in front of them.

  // WINDOWS
  logic [127:0]       next_tx;
  logic [31:0]        next_rx;
  logic signed [17:0] next_r;
  logic [31:0]        rx_current;
  logic signed [17:0] r_window [6];             // r[M - j]
  sample_t [12:0]     u_i [2];                  // pairs 2(M - 9) - 11 .. 2(M - 9) + 1
  sample_t [12:0]     u_q [2];
  logic signed [16:0] error_i [6];              // e[M - 6 + k]
  logic signed [16:0] error_q [6];
  logic signed [18:0] back [4];                 // g[M - 10 + n]
  logic signed [16:0] error_new_i;
  logic signed [16:0] error_new_q;
  logic signed [18:0] back_new;

  logic rx_fetch;
  logic tx_fetch;
  logic shift_windows;
  logic clear_windows;
  logic slot_last;
  logic prime_last;

  logic rls_idle_next;
  logic rls_begin;
  logic [12*18-1:0] rls_weights;

  assign rx_fetch = sample + 9'd1 <= 9'(LAST_SAMPLE);
  assign tx_fetch = sample >= 9'(PAIR_LAG - 1) && sample - 9'(PAIR_LAG - 1) <= 9'(LAST_SAMPLE);
  assign shift_windows = slot_last || prime_last;

  // SLOT END
  // The end of a slot is found a cycle ahead from the engine's next idle state, so that the
  // window shift, which enables some 1,300 registers, starts at a register.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_last <= 1'b0;
      prime_last <= 1'b0;
    end else begin
      slot_last <= state == SLOT && !slot_last && pass_cycle + 7'(!pass_wait) >= 7'(SLOT_END) && rls_idle_next;
      prime_last <= state == PRIME && !prime_last && cycle + 7'd1 >= 7'd5 && rls_idle_next;
    end
  end
  assign clear_windows = state == PRIME && cycle == 7'd0;

  // READ REQUESTS
  always_ff @(posedge clk) begin
    if (reset) begin
      read_tx <= 1'b0;
      read_rx <= 1'b0;
      read_reg <= 1'b0;
      read_address <= '0;
    end else begin
      read_tx <= 1'b0;
      read_rx <= 1'b0;
      read_reg <= 1'b0;
      if (state == PRIME && cycle == 7'd0) begin
        read_rx <= 1'b1;
        read_reg <= 1'b1;
        read_address <= '0;
      end
      if (state == SLOT && cycle == 7'd0 && rx_fetch) begin
        read_rx <= 1'b1;
        read_reg <= 1'b1;
        read_address <= 8'(sample + 9'd1);
      end
      if (state == SLOT && cycle == 7'd1 && tx_fetch) begin
        read_tx <= 1'b1;
        read_address <= 8'(sample - 9'(PAIR_LAG - 1));
      end
    end
  end

  // PREFETCH
  // The RX and regressor words are read at slot cycle 0 and valid in cycle 3; the TX word is
  // read at cycle 1 and valid in cycle 4.
  always_ff @(posedge clk) begin
    if (clear_windows) begin
      next_tx <= '0;
      next_rx <= '0;
      next_r <= '0;
    end
    if ((state == PRIME || (state == SLOT && rx_fetch)) && cycle == 7'd3) begin
      next_rx <= half_q ? rx_rdata_1 : rx_rdata_0;
      next_r <= half_q ? reg_rdata_1[17:0] : reg_rdata_0[17:0];
    end
    if (state == SLOT && cycle == 7'd3 && !rx_fetch) begin
      next_rx <= '0;
      next_r <= '0;
    end
    if (state == SLOT && cycle == 7'd4)
      next_tx <= tx_fetch ? (half_q ? tx_rdata_1 : tx_rdata_0) : '0;
  end

  // WINDOW SHIFT
  always_ff @(posedge clk) begin
    if (clear_windows) begin
      rx_current <= '0;
      for (int j = 0; j < 6; j++) begin
        r_window[j] <= '0;
        error_i[j] <= '0;
        error_q[j] <= '0;
      end
      for (int n = 0; n < 4; n++)
        back[n] <= '0;
      for (int t = 0; t < 2; t++) begin
        for (int w = 0; w < 13; w++) begin
          u_i[t][w] <= '0;
          u_q[t][w] <= '0;
        end
      end
    end else if (shift_windows) begin
      rx_current <= next_rx;
      r_window[0] <= next_r;
      for (int j = 1; j < 6; j++)
        r_window[j] <= r_window[j-1];
      for (int k = 0; k < 5; k++) begin
        error_i[k] <= error_i[k+1];
        error_q[k] <= error_q[k+1];
      end
      error_i[5] <= error_new_i;
      error_q[5] <= error_new_q;
      for (int n = 0; n < 3; n++)
        back[n] <= back[n+1];
      back[3] <= back_new;
      for (int t = 0; t < 2; t++) begin
        for (int w = 0; w < 11; w++) begin
          u_i[t][w] <= u_i[t][w+2];
          u_q[t][w] <= u_q[t][w+2];
        end
        u_i[t][11] <= next_tx[32*t +: 16];
        u_q[t][11] <= next_tx[32*t+16 +: 16];
        u_i[t][12] <= next_tx[64+32*t +: 16];
        u_q[t][12] <= next_tx[64+32*t+16 +: 16];
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      cycle <= '0;
      slot_at <= '0;
      finish_at <= '0;
      sample <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      cycle <= cycle + 7'd1;
      slot_at <= slot_at << 1;
      finish_at <= finish_at << 1;
      case (state)
        IDLE: begin
          cycle <= '0;
          if (start)
            state <= PRIME;
        end
        PRIME: begin
          if (shift_windows) begin
            state <= SLOT;
            cycle <= '0;
            slot_at <= 64'd1;
            sample <= '0;
          end
        end
        SLOT: begin
          if (slot_last) begin
            cycle <= '0;
            sample <= sample + 9'd1;
            if (sample == 9'(LAST_SLOT)) begin
              state <= FINISH;
              slot_at <= '0;
              finish_at <= 64'd1;
            end else begin
              slot_at <= 64'd1;
            end
          end
        end
        FINISH: begin
          if (cycle == 7'(DONE_AT)) begin
            state <= IDLE;
            finish_at <= '0;
            done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;

  // PASS CYCLE
  assign pass_wait = rls_claim && |(pass_at & ISSUE_CYCLES);

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_cycle <= '0;
      pass_at <= '0;
    end else if ((state == PRIME || state == SLOT) && shift_windows) begin
      pass_cycle <= '0;
      pass_at <= state == SLOT && sample == 9'(LAST_SLOT) ? 64'd0 : 64'd1;
    end else if (!pass_wait) begin
      pass_cycle <= pass_cycle + 7'd1;
      pass_at <= pass_at << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      step_q <= step_size;
      half_q <= half;
    end
  end

  assign rls_begin = state == IDLE && start;

  // COLUMN OPERANDS
  logic signed [18:0] a_i [COLUMNS];
  logic signed [18:0] a_q [COLUMNS];
  logic signed [18:0] b_i [COLUMNS];
  logic signed [18:0] b_q [COLUMNS];
  logic               accumulate [COLUMNS];
  logic               conjugate [COLUMNS];
  logic               finish [COLUMNS];
  logic               take [COLUMNS];
  logic [4*38-1:0]    products [COLUMNS];
  logic [6*19-1:0]    rls_a;
  logic [6*19-1:0]    rls_b;
  logic [6*38-1:0]    rls_products;
  logic signed [38:0] product_i [COLUMNS];
  logic signed [38:0] product_q [COLUMNS];

  logic signed [18:0] s_i [2];
  logic signed [18:0] s_q [2];
  logic signed [18:0] q_i [2];
  logic signed [18:0] q_q [2];
  estimate_t [1:0]    y_i [2];
  estimate_t [1:0]    y_q [2];
  logic signed [18:0] scale_even;
  logic signed [18:0] scale_odd;

  assign scale_even = back[2];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    always_comb begin
      a_i[c] = '0;
      a_q[c] = '0;
      b_i[c] = '0;
      b_q[c] = '0;
      accumulate[c] = 1'b0;
      conjugate[c] = 1'b0;
      finish[c] = 1'b0;
      take[c] = 1'b0;
      begin
        // kernel estimate and back-propagation
        for (int e = 0; e < K; e++) begin
          if (c + COLUMNS * e < 6) begin
            if (pass_at[E_START + e]) begin
              a_i[c] = 19'(weight_i[c + COLUMNS * e]);
              a_q[c] = 19'(weight_q[c + COLUMNS * e]);
              b_i[c] = 19'(r_window[c + COLUMNS * e]);
            end
            if (pass_at[G_START + e]) begin
              a_i[c] = 19'(weight_i[c + COLUMNS * e]);
              a_q[c] = 19'(weight_q[c + COLUMNS * e]);
              b_i[c] = 19'(error_i[c + COLUMNS * e]);
              b_q[c] = 19'(error_q[c + COLUMNS * e]);
              conjugate[c] = 1'b1;
            end
          end
        end

        // filter outputs and gradients, tap k of half t at window 11 + pair - k
        for (int p = 0; p < 2; p++) begin
          for (int f = 0; f < 2 * H; f++) begin
            if (c + COLUMNS * (f % H) < 12) begin
              if (pass_at[(p == 0 ? F0_START : F1_START) + f]) begin
                a_i[c] = 19'(tap_i[f / H][c + COLUMNS * (f % H)]);
                a_q[c] = 19'(tap_q[f / H][c + COLUMNS * (f % H)]);
                b_i[c] = 19'(u_i[f / H][11 + p - c - COLUMNS * (f % H)]);
                b_q[c] = 19'(u_q[f / H][11 + p - c - COLUMNS * (f % H)]);
              end
              if (pass_at[(p == 0 ? D0_START : D1_START) + f]) begin
                a_i[c] = q_i[p];
                a_q[c] = q_q[p];
                b_i[c] = 19'(u_i[f / H][11 + p - c - COLUMNS * (f % H)]);
                b_q[c] = 19'(u_q[f / H][11 + p - c - COLUMNS * (f % H)]);
                conjugate[c] = 1'b1;
                accumulate[c] = !pass_wait;
              end
            end
          end
        end

        // error times filter output
        if (c == 0 && pass_at[Q0_AT]) begin
          a_i[c] = s_i[0];
          a_q[c] = s_q[0];
          b_i[c] = scale_even;
        end
        if (c == 0 && pass_at[Q1_AT]) begin
          a_i[c] = s_i[1];
          a_q[c] = s_q[1];
          b_i[c] = scale_odd;
        end
      end

      // tap update, step size times the column's own gradient
      begin
        for (int n = 0; n < 24; n++) begin
          if ((n % 12) % COLUMNS == c && finish_at[TAPS_AT + n - 1])
            take[c] = 1'b1;
          if ((n % 12) % COLUMNS == c && finish_at[TAPS_AT + n]) begin
            finish[c] = 1'b1;
            b_i[c] = 19'({1'b0, step_q});
          end
        end
      end
    end

    // RLS lanes 0 to 3 claim column 0, lanes 4 and 5 the first two multipliers of column 1.
    localparam int SHARED = c == 0 ? 4 : (c == 1 ? 2 : 0);
    logic [4*19-1:0] claim_a;
    logic [4*19-1:0] claim_b;

    always_comb begin
      claim_a = '0;
      claim_b = '0;
      for (int m = 0; m < SHARED; m++) begin
        claim_a[19*m +: 19] = rls_a[19*(4*c+m) +: 19];
        claim_b[19*m +: 19] = rls_b[19*(4*c+m) +: 19];
      end
    end

    im2c_adapt_column #(.COLUMNS(COLUMNS), .INDEX(c), .SHARED(SHARED)) u_column (
      .clk        (clk),
      .reset      (reset),
      .clear      (clear_windows),
      .accumulate (accumulate[c]),
      .finish     (finish[c]),
      .take       (take[c]),
      .a_i        (a_i[c]),
      .a_q        (a_q[c]),
      .b_i        (b_i[c]),
      .b_q        (b_q[c]),
      .conjugate  (conjugate[c]),
      .claim      (rls_claim),
      .claim_a    (claim_a),
      .claim_b    (claim_b),
      .product_i  (product_i[c]),
      .product_q  (product_q[c]),
      .products   (products[c])
    );
  end

  assign rls_products = {products[1][2*38-1:0], products[0]};

  // RESULT TAGS
  logic        tag_valid;
  logic        tag_first;
  logic        tag_last;
  logic [3:0]  tag_dest;
  logic [4:0]  tag_index;
  logic [11:0] tag_pipe [5];

  always_comb begin
    tag_valid = 1'b0;
    tag_first = 1'b0;
    tag_last = 1'b0;
    tag_dest = '0;
    tag_index = '0;
    begin
      for (int e = 0; e < K; e++) begin
        if (pass_at[E_START + e]) begin
          tag_valid = 1'b1;
          tag_first = e == 0;
          tag_last = e == K - 1;
          tag_dest = DEST_EST;
        end
        if (pass_at[G_START + e]) begin
          tag_valid = 1'b1;
          tag_first = e == 0;
          tag_last = e == K - 1;
          tag_dest = DEST_GR;
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int f = 0; f < 2 * H; f++) begin
          if (pass_at[(p == 0 ? F0_START : F1_START) + f]) begin
            tag_valid = 1'b1;
            tag_first = f % H == 0;
            tag_last = f % H == H - 1;
            tag_dest = DEST_Y + 4'(2 * p + f / H);
          end
        end
      end
      if (pass_at[Q0_AT] || pass_at[Q1_AT]) begin
        tag_valid = 1'b1;
        tag_first = 1'b1;
        tag_last = 1'b1;
        tag_dest = pass_at[Q0_AT] ? DEST_Q : DEST_Q + 4'd1;
      end
    end
    for (int n = 0; n < 24; n++) begin
      if (finish_at[TAPS_AT + n]) begin
        tag_valid = 1'b1;
        tag_first = 1'b1;
        tag_last = 1'b1;
        tag_dest = DEST_TAP;
        tag_index = 5'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int n = 0; n < 5; n++)
        tag_pipe[n] <= '0;
    end else begin
      tag_pipe[0] <= {tag_valid && !pass_wait, tag_first, tag_last, tag_dest, tag_index};
      for (int n = 1; n < 5; n++)
        tag_pipe[n] <= tag_pipe[n-1];
    end
  end

  // COLUMN SUM
  logic signed [43:0] tree_i;
  logic signed [43:0] tree_q;
  logic signed [43:0] total_i;
  logic signed [43:0] total_q;
  logic signed [43:0] sum_i;
  logic signed [43:0] sum_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      total_i = total_i + 44'(product_i[c]);
      total_q = total_q + 44'(product_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    tree_i <= total_i;
    tree_q <= total_q;
  end

  // ACCUMULATE AND STORE
  logic        result_valid;
  logic        result_first;
  logic        result_last;
  logic [3:0]  result_dest;
  logic [4:0]  result_index;
  logic signed [43:0] accumulator_i;
  logic signed [43:0] accumulator_q;
  logic        sample_valid;
  logic [9:0]  pair_even;
  logic signed [15:0] tap_old_i;
  logic signed [15:0] tap_old_q;
  logic signed [15:0] tap_new_i;
  logic signed [15:0] tap_new_q;
  logic        store_valid;
  logic [3:0]  store_dest;
  logic [4:0]  store_index;

  assign {result_valid, result_first, result_last, result_dest, result_index} = tag_pipe[4];
  assign sum_i = (result_first ? 44'sd0 : accumulator_i) + tree_i;
  assign sum_q = (result_first ? 44'sd0 : accumulator_q) + tree_q;
  assign sample_valid = sample >= 9'(FIRST_SAMPLE) && sample <= 9'(LAST_SAMPLE);
  assign pair_even = {sample - 9'(PAIR_LAG), 1'b0};
  assign tap_new_i = saturate16(48'(tap_old_i) + 48'(accumulator_i >>> 11));
  assign tap_new_q = saturate16(48'(tap_old_q) + 48'(accumulator_q >>> 11));

  always_comb begin
    tap_old_i = '0;
    tap_old_q = '0;
    for (int n = 0; n < 24; n++) begin
      if (store_index == 5'(n)) begin
        tap_old_i = tap_i[n / 12][n % 12];
        tap_old_q = tap_q[n / 12][n % 12];
      end
    end
  end

  // A finished sum is stored, and its result formed, in the cycle after its last addition.
  always_ff @(posedge clk) begin
    if (reset) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= result_valid && result_last;
    end
    store_dest <= result_dest;
    store_index <= result_index;
    if (result_valid) begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_windows) begin
      error_new_i <= '0;
      error_new_q <= '0;
      back_new <= '0;
    end else if (store_valid) begin
      if (store_dest == DEST_EST) begin
        error_new_i <= sample_valid ? 17'(signed'(rx_current[15:0])) - 17'(saturate16(48'(accumulator_i >>> 16))) : '0;
        error_new_q <= sample_valid ? 17'(signed'(rx_current[31:16])) - 17'(saturate16(48'(accumulator_q >>> 16))) : '0;
      end
      if (store_dest == DEST_GR)
        back_new <= saturate19(48'(accumulator_i >>> 12));
      for (int p = 0; p < 2; p++) begin
        for (int t = 0; t < 2; t++) begin
          if (store_dest == DEST_Y + 4'(2 * p + t)) begin
            y_i[p][t] <= saturate18(48'(accumulator_i >>> 15));
            y_q[p][t] <= saturate18(48'(accumulator_q >>> 15));
          end
        end
        if (store_dest == DEST_Q + 4'(p)) begin
          if (sample >= 9'(PAIR_LAG) && pair_even + 10'(p) >= 10'(FIRST_PAIR)) begin
            q_i[p] <= saturate19(48'(accumulator_i >>> 12));
            q_q[p] <= saturate19(48'(accumulator_q >>> 12));
          end else begin
            q_i[p] <= '0;
            q_q[p] <= '0;
          end
        end
      end
    end
  end

  // FILTER SUM AND HALF-BAND TRANSPOSE
  // The three older terms only change at a slot boundary, so their sum is formed in registers
  // over two cycles and the newest term is subtracted after it.
  logic signed [23:0] transpose_pair;
  logic signed [23:0] transpose_older;
  logic signed [23:0] transpose_odd;

  assign transpose_odd = transpose_older - 24'(back_new);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      s_i[p] <= 19'(y_i[p][0]) + 19'(y_i[p][1]);
      s_q[p] <= 19'(y_q[p][0]) + 19'(y_q[p][1]);
    end
    transpose_pair <= 24'(back[2]) + 24'(back[3]);
    transpose_older <= 24'sd9 * transpose_pair - 24'(back[1]);
    scale_odd <= saturate19(48'(transpose_odd >>> 4));
  end

  // RLS
  logic [6*18-1:0] rls_regressor;

  for (genvar j = 0; j < 6; j++) begin : g_regressor
    assign rls_regressor[18*j +: 18] = r_window[j];
  end

  im2c_adapt_rls u_rls (
    .clk           (clk),
    .reset         (reset),
    .begin_update  (rls_begin),
    .forget        (forget),
    .init_diag     (init_diag),
    .live_weights  (live_weights),
    .sample_start  (state == SLOT && cycle == 7'(RLS_START)),
    .sample_enable (sample_valid),
    .regressor     (rls_regressor),
    .rx_sample     (rx_current),
    .idle_next     (rls_idle_next),
    .claim         (rls_claim),
    .operand_a     (rls_a),
    .operand_b     (rls_b),
    .products      (rls_products),
    .weights       (rls_weights),
    .reset_event   (rls_reset_event)
  );

  // COEFFICIENT WRITES
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_write <= 1'b0;
      coef_index <= '0;
      coef_data <= '0;
    end else begin
      coef_write <= 1'b0;
      if (store_valid && store_dest == DEST_TAP) begin
        coef_write <= 1'b1;
        coef_index <= 6'(store_index);
        coef_data <= {tap_new_q, tap_new_i};
      end
      for (int k = 0; k < 12; k++) begin
        if (state == FINISH && cycle == 7'(WEIGHTS_AT + k)) begin
          coef_write <= 1'b1;
          coef_index <= 6'(24 + k);
          coef_data <= 32'(signed'(rls_weights[18*k +: 18]));
        end
      end
    end
  end

endmodule
