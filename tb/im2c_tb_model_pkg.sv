package im2c_tb_model_pkg;

  localparam int TAPS    = 12;
  localparam int WEIGHTS = 6;
  localparam int FRESH   = 12;

  // NUMBER FORMATS
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint part_i(logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint part_q(logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] pack(longint value_i, longint value_q);
    logic [15:0] low;
    logic [15:0] high;
    low = value_i[15:0];
    high = value_q[15:0];
    return {high, low};
  endfunction

  function automatic logic [31:0] cancel(logic [31:0] rx, logic [31:0] estimate);
    return pack(saturate(part_i(rx) - part_i(estimate), 16),
                saturate(part_q(rx) - part_q(estimate), 16));
  endfunction

  // COEFFICIENT SET
  class im2c_tb_coef_set;
    logic [31:0] tap [2][TAPS];
    longint weight_i [WEIGHTS];
    longint weight_q [WEIGHTS];

    function new();
      for (int t = 0; t < 2; t++)
        for (int k = 0; k < TAPS; k++)
          tap[t][k] = (k == 5) ? 32'h0000_4000 : 32'h0;
      for (int k = 0; k < WEIGHTS; k++) begin
        weight_i[k] = 0;
        weight_q[k] = 0;
      end
    endfunction

    function im2c_tb_coef_set copy();
      im2c_tb_coef_set other;
      other = new();
      other.tap = tap;
      other.weight_i = weight_i;
      other.weight_q = weight_q;
      return other;
    endfunction

    // Snapshot order: taps of half 0, taps of half 1, wI, wQ.
    function void set_word(int index, logic [31:0] word);
      if (index < 12)
        tap[0][index] = word;
      else if (index < 24)
        tap[1][index - 12] = word;
      else if (index < 30)
        weight_i[index - 24] = longint'($signed(word[17:0]));
      else
        weight_q[index - 30] = longint'($signed(word[17:0]));
    endfunction

    function logic [31:0] word(int index);
      logic [17:0] weight;
      if (index < 12)
        return tap[0][index];
      if (index < 24)
        return tap[1][index - 12];
      if (index < 30)
        weight = weight_i[index - 24][17:0];
      else
        weight = weight_q[index - 30][17:0];
      return {{14{weight[17]}}, weight};
    endfunction

    function bit equals(im2c_tb_coef_set other);
      for (int index = 0; index < 36; index++)
        if (word(index) !== other.word(index))
          return 0;
      return 1;
    endfunction
  endclass

  // STREAMING PATH
  // One object covers the pairs and RX samples from one start event to the next.
  class im2c_tb_stream_model;
    logic [63:0] pair [$];
    im2c_tb_coef_set set [$];
    int set_from [$];
    int mask_from [$];
    bit mask_on0 [$];
    bit mask_on1 [$];
    int fresh_from0 [$];
    int fresh_from1 [$];
    longint power [$];
    int power_set [$];
    longint regressor [$];
    int regressor_set [$];

    function new(im2c_tb_coef_set first, bit on0, bit on1, int fresh0, int fresh1);
      set.push_back(first.copy());
      set_from.push_back(0);
      mask_from.push_back(0);
      mask_on0.push_back(on0);
      mask_on1.push_back(on1);
      fresh_from0.push_back(fresh0);
      fresh_from1.push_back(fresh1);
    endfunction

    function void add_set(int from_pair, im2c_tb_coef_set coefficients);
      set.push_back(coefficients.copy());
      set_from.push_back(from_pair);
    endfunction

    // A half that turns on at from_pair counts only from its twelfth fresh pair.
    function void add_mask(int from_pair, bit on0, bit on1);
      int fresh0;
      int fresh1;
      fresh0 = fresh_from0[$];
      fresh1 = fresh_from1[$];
      if (on0 && !mask_on0[$])
        fresh0 = from_pair;
      if (on1 && !mask_on1[$])
        fresh1 = from_pair;
      mask_from.push_back(from_pair);
      mask_on0.push_back(on0);
      mask_on1.push_back(on1);
      fresh_from0.push_back(fresh0);
      fresh_from1.push_back(fresh1);
    endfunction

    function int set_at(int j);
      int index = 0;
      for (int s = 0; s < set_from.size(); s++)
        if (set_from[s] <= j)
          index = s;
      return index;
    endfunction

    function bit half_counts(int half, int j);
      int index = 0;
      for (int s = 0; s < mask_from.size(); s++)
        if (mask_from[s] <= j)
          index = s;
      if (half == 0)
        return mask_on0[index] && (j >= fresh_from0[index] + FRESH - 1);
      return mask_on1[index] && (j >= fresh_from1[index] + FRESH - 1);
    endfunction

    function void filter_output(int half, int j, int set_index, output longint y_i, output longint y_q);
      longint acc_i = 0;
      longint acc_q = 0;
      for (int k = 0; k < TAPS; k++) begin
        logic [31:0] sample;
        logic [31:0] tap;
        if (j - k < 0)
          continue;
        sample = pair[j - k][32*half +: 32];
        tap = set[set_index].tap[half][k];
        acc_i += part_i(tap) * part_i(sample) - part_q(tap) * part_q(sample);
        acc_q += part_i(tap) * part_q(sample) + part_q(tap) * part_i(sample);
      end
      y_i = saturate(acc_i >>> 15, 18);
      y_q = saturate(acc_q >>> 15, 18);
    endfunction

    function bit extend(int last_pair);
      while (power.size() <= last_pair) begin
        int j;
        int set_index;
        longint y_i;
        longint y_q;
        longint s_i = 0;
        longint s_q = 0;
        j = power.size();
        if (j >= pair.size())
          return 0;
        set_index = set_at(j);
        for (int half = 0; half < 2; half++)
          if (half_counts(half, j)) begin
            filter_output(half, j, set_index, y_i, y_q);
            s_i += y_i;
            s_q += y_q;
          end
        power.push_back((s_i * s_i + s_q * s_q) >>> 20);
        power_set.push_back(set_index);
      end
      return 1;
    endfunction

    function longint power_at(int j);
      return (j < 0) ? 0 : power[j];
    endfunction

    function bit regressor_upto(int m);
      if (!extend(2*m + 1))
        return 0;
      while (regressor.size() <= m) begin
        int n;
        longint acc;
        n = regressor.size();
        acc = -power_at(2*n + 1) + 9*power_at(2*n - 1) + 16*power_at(2*n - 2)
              + 9*power_at(2*n - 3) - power_at(2*n - 5);
        regressor.push_back(saturate(acc >>> 5, 18));
        regressor_set.push_back(power_set[2*n + 1]);
      end
      return 1;
    endfunction

    function longint regressor_at(int m);
      return (m < 0) ? 0 : regressor[m];
    endfunction

    function bit estimate(int m, output logic [31:0] value);
      longint acc_i = 0;
      longint acc_q = 0;
      im2c_tb_coef_set weights;
      value = 0;
      if (!regressor_upto(m))
        return 0;
      weights = set[regressor_set[m]];
      for (int k = 0; k < WEIGHTS; k++) begin
        acc_i += weights.weight_i[k] * regressor_at(m - k);
        acc_q += weights.weight_q[k] * regressor_at(m - k);
      end
      value = pack(saturate(acc_i >>> 16, 16), saturate(acc_q >>> 16, 16));
      return 1;
    endfunction
  endclass

endpackage
