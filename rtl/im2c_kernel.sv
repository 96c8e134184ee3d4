// IM2 kernel: 6-tap real estimate for I and Q, estimate queue, pairing with RX and cancellation.
module im2c_kernel (
  input  logic              clk,
  input  logic              reset,
  input  logic              restart,
  input  logic              stream,          // kernel streaming
  input  logic              r_valid,
  input  logic [17:0]       r_data,
  input  logic              r_tag,
  input  logic              rx_valid,
  input  logic [31:0]       rx_data,
  input  logic              shadow_write,
  input  logic [3:0]        shadow_index,    // 0..5 wI, 6..11 wQ
  input  logic [17:0]       shadow_data,
  input  logic              swap,            // live <= shadow, tag toggles
  output logic              live_tag,
  output logic [12*18-1:0]  live_weights,    // wI[0..5] then wQ[0..5]
  output logic              cancel_valid,    // third cycle after rx_valid
  output logic [31:0]       cancel_data,
  output logic              paired_valid,    // cycle after rx_valid
  output logic [31:0]       paired_data,
  output logic [31:0]       paired_index,
  output logic              pairing,
  output logic              pair_first,      // paired_valid of m = 0
  output logic              underrun,
  output logic              overrun,
  output logic              drift,
  output logic              busy
);

  localparam int TAPS = 6;
  localparam int DEPTH = 8;
  localparam int FIRST_DEPTH = 3;    // estimates queued at most before m = 0

  // WEIGHT SETS
  logic [17:0] live_i [TAPS];
  logic [17:0] live_q [TAPS];
  logic [17:0] shadow_i [TAPS];
  logic [17:0] shadow_q [TAPS];
  logic        r_take;
  logic        tag_swap;

  assign r_take = r_valid & stream & ~restart;
  assign tag_swap = r_take & (r_tag != live_tag);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < TAPS; k++) begin
        live_i[k] <= 18'd0;
        live_q[k] <= 18'd0;
        shadow_i[k] <= 18'd0;
        shadow_q[k] <= 18'd0;
      end
      live_tag <= 1'b0;
    end else begin
      if (shadow_write) begin
        if (shadow_index < 4'(TAPS)) begin
          shadow_i[shadow_index[2:0]] <= shadow_data;
        end else begin
          shadow_q[3'(shadow_index - 4'(TAPS))] <= shadow_data;
        end
      end
      if (swap | tag_swap) begin
        for (int k = 0; k < TAPS; k++) begin
          live_i[k] <= shadow_i[k];
          live_q[k] <= shadow_q[k];
        end
        live_tag <= ~live_tag;
      end
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_live
    assign live_weights[18*k +: 18] = live_i[k];
    assign live_weights[18*(k+TAPS) +: 18] = live_q[k];
  end

  // REGRESSOR HISTORY
  logic [17:0] r_history [TAPS];
  logic        running;
  logic [2:0]  phase;

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      for (int k = 0; k < TAPS; k++) begin
        r_history[k] <= 18'd0;
      end
      running <= 1'b0;
      phase <= 3'd0;
    end else if (r_take) begin
      r_history[0] <= r_data;
      for (int k = 1; k < TAPS; k++) begin
        r_history[k] <= r_history[k-1];
      end
      running <= 1'b1;
      phase <= 3'd0;
    end else if (running) begin
      running <= (phase != 3'(TAPS - 1));
      phase <= (phase == 3'(TAPS - 1)) ? 3'd0 : phase + 3'd1;
    end
  end

  // OPERAND SELECT
  logic [17:0] select_r;
  logic [17:0] select_wi;
  logic [17:0] select_wq;
  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic [17:0] a_r;
  logic [17:0] a_wi;
  logic [17:0] a_wq;

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= running;
    end
  end

  always_comb begin
    select_r = r_history[0];
    select_wi = live_i[0];
    select_wq = live_q[0];
    for (int k = 1; k < TAPS; k++) begin
      if (phase == 3'(k)) begin
        select_r = r_history[k];
        select_wi = live_i[k];
        select_wq = live_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    a_first <= (phase == 3'd0);
    a_last <= (phase == 3'(TAPS - 1));
    a_r <= select_r;
    a_wi <= select_wi;
    a_wq <= select_wq;
  end

  // PARTIAL PRODUCTS
  // Each 18 x 18 product is split on the lower 9 bits of the regressor value
  // and finished in the accumulate stage.
  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic signed [26:0] b_i_high;
  logic signed [26:0] b_i_low;
  logic signed [26:0] b_q_high;
  logic signed [26:0] b_q_low;

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_first <= a_first;
    b_last <= a_last;
    b_i_high <= 27'($signed(a_wi) * $signed(a_r[17:9]));
    b_i_low <= 27'($signed(a_wi) * $signed({1'b0, a_r[8:0]}));
    b_q_high <= 27'($signed(a_wq) * $signed(a_r[17:9]));
    b_q_low <= 27'($signed(a_wq) * $signed({1'b0, a_r[8:0]}));
  end

  // ACCUMULATE
  logic               c_done;
  logic signed [39:0] acc_i;
  logic signed [39:0] acc_q;

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      c_done <= 1'b0;
    end else begin
      c_done <= b_valid & b_last;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      acc_i <= (b_first ? 40'sd0 : acc_i) + (40'(b_i_high) <<< 9) + 40'(b_i_low);
      acc_q <= (b_first ? 40'sd0 : acc_q) + (40'(b_q_high) <<< 9) + 40'(b_q_low);
    end
  end

  function automatic logic [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7FFF;
    end else if (value < -24'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [31:0] estimate;

  assign estimate = {saturate16(24'(acc_q >>> 16)), saturate16(24'(acc_i >>> 16))};

  // ESTIMATE QUEUE
  logic [31:0] queue [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  occupancy;
  logic [3:0]  base_occupancy;
  logic        push;
  logic        pop;
  logic        full;
  logic        rx_take;
  logic        first_pair;
  logic        paired;
  logic        empty_at_pairing;
  logic        drifted;
  logic        stale;
  logic [31:0] m_count;

  // Before m = 0 the queue stops at three estimates, so that RX starting late or resuming after
  // a gap overruns and restarts instead of pairing with an old estimate. After an overrun the
  // queue is stale and pairs nothing until the restart.
  assign full = pairing ? (occupancy == 4'(DEPTH)) : (occupancy >= 4'(FIRST_DEPTH));
  assign rx_take = rx_valid & stream & ~restart;
  assign first_pair = rx_take & ~pairing & ~stale & (occupancy >= 4'd2);
  assign empty_at_pairing = rx_take & pairing & (occupancy == 4'd0);
  assign paired = first_pair | (rx_take & pairing & (occupancy != 4'd0));
  assign pop = paired;
  assign push = c_done & ~restart & (~full | pop);
  assign drifted = rx_take & pairing & (occupancy != 4'd0)
                   & ((occupancy > base_occupancy + 4'd1) | (occupancy + 4'd1 < base_occupancy));

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= estimate;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      occupancy <= 4'd0;
      base_occupancy <= 4'd0;
      pairing <= 1'b0;
      stale <= 1'b0;
      m_count <= 32'd0;
    end else begin
      if (c_done & full & ~pop & ~pairing) begin
        stale <= 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupancy <= occupancy + 4'(push) - 4'(pop);
      if (first_pair) begin
        pairing <= 1'b1;
        base_occupancy <= occupancy;
      end
      if (paired) begin
        m_count <= m_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      underrun <= 1'b0;
      overrun <= 1'b0;
      drift <= 1'b0;
    end else begin
      underrun <= empty_at_pairing;
      overrun <= c_done & full & ~pop;
      drift <= drifted;
    end
  end

  // CANCEL PATH
  // Fixed at three cycles from rx_valid to cancel_valid, because egress
  // delays its bypass path by the same amount.
  logic        k1_valid;
  logic [31:0] k1_rx;
  logic [31:0] k1_estimate;
  logic        k2_valid;
  logic signed [16:0] k2_i;
  logic signed [16:0] k2_q;

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      k1_valid <= 1'b0;
      k2_valid <= 1'b0;
      cancel_valid <= 1'b0;
      paired_valid <= 1'b0;
      pair_first <= 1'b0;
    end else begin
      k1_valid <= paired;
      k2_valid <= k1_valid;
      cancel_valid <= k2_valid;
      paired_valid <= paired;
      pair_first <= first_pair;
    end
  end

  always_ff @(posedge clk) begin
    k1_rx <= rx_data;
    k1_estimate <= queue[read_pointer];
    k2_i <= 17'($signed(k1_rx[15:0])) - 17'($signed(k1_estimate[15:0]));
    k2_q <= 17'($signed(k1_rx[31:16])) - 17'($signed(k1_estimate[31:16]));
    cancel_data <= {saturate16(24'(k2_q)), saturate16(24'(k2_i))};
  end

  always_ff @(posedge clk) begin
    if (paired) begin
      paired_data <= rx_data;
      paired_index <= m_count;
    end
  end

  assign busy = running | a_valid | b_valid | c_done | k1_valid | k2_valid | cancel_valid | paired_valid;

endmodule
