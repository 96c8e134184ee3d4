// Leakage filter of one transmitter: 12-tap complex FIR with live and shadow tap sets.
module im2c_filter_half (
  input  logic              clk,
  input  logic              reset,
  input  logic              restart,
  input  logic              active,        // half switched on, sampled with pair_valid
  input  logic              pair_valid,
  input  logic [31:0]       pair_sample,   // I [15:0], Q [31:16]
  input  logic              commit,        // live <= shadow at the end of this cycle
  input  logic              shadow_write,
  input  logic [3:0]        shadow_index,
  input  logic [31:0]       shadow_data,
  output logic              y_valid,
  output logic [17:0]       y_i,
  output logic [17:0]       y_q,
  output logic              y_fresh,       // history holds 12 fresh pairs
  output logic              busy,
  output logic [12*32-1:0]  live_taps
);

  localparam int TAPS = 12;
  localparam int PHASES = TAPS / 2;
  localparam logic [31:0] CENTER_TAP = 32'h0000_4000;

  // TAP SETS
  logic [31:0] live [TAPS];
  logic [31:0] shadow [TAPS];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < TAPS; k++) begin
        live[k] <= (k == 5) ? CENTER_TAP : 32'd0;
        shadow[k] <= (k == 5) ? CENTER_TAP : 32'd0;
      end
    end else begin
      if (shadow_write) begin
        shadow[shadow_index] <= shadow_data;
      end
      if (commit) begin
        for (int k = 0; k < TAPS; k++) begin
          live[k] <= shadow[k];
        end
      end
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_live
    assign live_taps[32*k +: 32] = live[k];
  end

  // SAMPLE HISTORY
  // A half that was off restarts its history with the first pair it takes,
  // and counts fresh pairs until the whole span is new. After a restart the
  // cleared history is valid as it stands, so the count starts full.
  logic [31:0] history [TAPS];
  logic        stale;
  logic [3:0]  fresh_count;
  logic [3:0]  fresh_next;
  logic        take;

  assign take = pair_valid & active & ~restart;
  assign fresh_next = stale ? 4'd1 : ((fresh_count == 4'(TAPS)) ? fresh_count : fresh_count + 4'd1);

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      for (int k = 0; k < TAPS; k++) begin
        history[k] <= 32'd0;
      end
      stale <= 1'b0;
      fresh_count <= 4'(TAPS);
    end else if (take) begin
      history[0] <= pair_sample;
      for (int k = 1; k < TAPS; k++) begin
        history[k] <= stale ? 32'd0 : history[k-1];
      end
      stale <= 1'b0;
      fresh_count <= fresh_next;
    end else if (~active) begin
      stale <= 1'b1;
    end
  end

  // PHASE SEQUENCER
  logic                      running;
  logic [2:0]                phase;
  logic                      pair_fresh;

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      running <= 1'b0;
      phase <= 3'd0;
      pair_fresh <= 1'b0;
    end else if (take) begin
      running <= 1'b1;
      phase <= 3'd0;
      pair_fresh <= (fresh_next == 4'(TAPS));
    end else if (running) begin
      running <= (phase != 3'(PHASES - 1));
      phase <= (phase == 3'(PHASES - 1)) ? 3'd0 : phase + 3'd1;
    end
  end

  // OPERAND SELECT
  logic [31:0] select_tap [2];
  logic [31:0] select_sample [2];
  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic        a_fresh;
  logic [31:0] a_tap [2];
  logic [31:0] a_sample [2];

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= running;
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      select_tap[n] = live[n];
      select_sample[n] = history[n];
      for (int p = 1; p < PHASES; p++) begin
        if (phase == 3'(p)) begin
          select_tap[n] = live[2*p + n];
          select_sample[n] = history[2*p + n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    a_first <= (phase == 3'd0);
    a_last <= (phase == 3'(PHASES - 1));
    a_fresh <= pair_fresh;
    for (int n = 0; n < 2; n++) begin
      a_tap[n] <= select_tap[n];
      a_sample[n] <= select_sample[n];
    end
  end

  // PARTIAL PRODUCTS
  // Each 16 x 16 product is split on three slices of the sample (bits 15:10
  // signed, 9:5 and 4:0 unsigned), which keeps this stage short; the slices
  // are added in the next stage with the complex sums.
  localparam int SLICES = 3;

  typedef logic signed [21:0] slice_product_t;

  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic        b_fresh;
  slice_product_t [3:0][SLICES-1:0] b_part [2];    // packed, so that every tool names its bits alike

  function automatic logic signed [21:0] slice_product(input logic [15:0] tap, input logic [15:0] sample, input int slice);
    case (slice)
      2: return 22'($signed(tap) * $signed(sample[15:10]));
      1: return 22'($signed(tap) * $signed({1'b0, sample[9:5]}));
      default: return 22'($signed(tap) * $signed({1'b0, sample[4:0]}));
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // Product order: 0 = hI uI, 1 = hQ uQ, 2 = hI uQ, 3 = hQ uI.
  always_ff @(posedge clk) begin
    b_first <= a_first;
    b_last <= a_last;
    b_fresh <= a_fresh;
    for (int n = 0; n < 2; n++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        b_part[n][0][slice] <= slice_product(a_tap[n][15:0], a_sample[n][15:0], slice);
        b_part[n][1][slice] <= slice_product(a_tap[n][31:16], a_sample[n][31:16], slice);
        b_part[n][2][slice] <= slice_product(a_tap[n][15:0], a_sample[n][31:16], slice);
        b_part[n][3][slice] <= slice_product(a_tap[n][31:16], a_sample[n][15:0], slice);
      end
    end
  end

  // COMPLEX SUMS
  logic        c_valid;
  logic        c_first;
  logic        c_last;
  logic        c_fresh;
  logic signed [33:0] c_real;
  logic signed [33:0] c_imag;
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;

  function automatic logic signed [33:0] product(input slice_product_t [SLICES-1:0] part);
    return (34'(part[2]) <<< 10) + (34'(part[1]) <<< 5) + 34'(part[0]);
  endfunction

  always_comb begin
    real_sum = '0;
    imag_sum = '0;
    for (int n = 0; n < 2; n++) begin
      real_sum = real_sum + product(b_part[n][0]) - product(b_part[n][1]);
      imag_sum = imag_sum + product(b_part[n][2]) + product(b_part[n][3]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_first <= b_first;
    c_last <= b_last;
    c_fresh <= b_fresh;
    c_real <= real_sum;
    c_imag <= imag_sum;
  end

  // ACCUMULATE
  logic               d_done;
  logic               d_fresh;
  logic signed [35:0] acc_real;
  logic signed [35:0] acc_imag;

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      d_done <= 1'b0;
    end else begin
      d_done <= c_valid & c_last;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      acc_real <= (c_first ? 36'sd0 : acc_real) + 36'(c_real);
      acc_imag <= (c_first ? 36'sd0 : acc_imag) + 36'(c_imag);
      d_fresh <= c_fresh;
    end
  end

  // SCALE AND SATURATE
  function automatic logic [17:0] saturate(input logic signed [35:0] value);
    logic signed [20:0] shifted;
    shifted = 21'(value >>> 15);
    if (shifted > 21'sd131071) begin
      return 18'h1FFFF;
    end else if (shifted < -21'sd131072) begin
      return 18'h20000;
    end else begin
      return shifted[17:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      y_valid <= 1'b0;
      y_fresh <= 1'b0;
    end else begin
      y_valid <= d_done;
      if (d_done) begin
        y_fresh <= d_fresh;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d_done) begin
      y_i <= saturate(acc_real);
      y_q <= saturate(acc_imag);
    end
  end

  assign busy = running | a_valid | b_valid | c_valid | d_done | y_valid;

endmodule
