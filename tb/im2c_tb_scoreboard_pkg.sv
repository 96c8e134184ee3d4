package im2c_tb_scoreboard_pkg;
  import im2c_tb_model_pkg::*;

  localparam int NEVER = 32'h7FFF_FFFF;

  // PAIRING REGIME
  // From one start event to the next: RX index start_rx is paired with estimate 0. The next
  // start event falls somewhere in RX indices [end_low, end_high), after which RX passes raw.
  class im2c_tb_regime;
    im2c_tb_stream_model model;
    int start_pair;
    int start_rx;
    int delay;
    int end_low;
    int end_high;
    bit frozen;

    // start_pair and start_rx are positions in the bench's logs of the TX and RX ports.
    function new(im2c_tb_stream_model stream, int first_pair, int first_rx, int pairs_delayed);
      model = stream;
      start_pair = first_pair;
      start_rx = first_rx;
      delay = pairs_delayed;
      end_low = NEVER;
      end_high = NEVER;
      frozen = 0;
    endfunction

    // Pair j at the filter input is TX pair start_pair + j - delay, zero while the line refills.
    function void fill(logic [63:0] tx [$]);
      if (frozen)
        return;
      while (1) begin
        int j;
        int index;
        j = model.pair.size();
        if (j < delay) begin
          model.pair.push_back(64'h0);
          continue;
        end
        index = start_pair + j - delay;
        if (index < 0 || index >= tx.size())
          break;
        model.pair.push_back(tx[index]);
      end
    endfunction
  endclass

  // RX OUT CHECKER
  class im2c_tb_scoreboard;
    im2c_tb_regime regime [$];
    string run;
    int checked;
    int cancelled;
    int raw;
    int either;
    int unchecked;
    int errors;
    int next_out;
    bit raw_in_window;
    int window_regime;

    function new(string name);
      run = name;
      checked = 0;
      cancelled = 0;
      raw = 0;
      either = 0;
      unchecked = 0;
      errors = 0;
      next_out = 0;
      raw_in_window = 0;
      window_regime = -1;
    endfunction

    function void reset_epoch();
      regime.delete();
      next_out = 0;
      raw_in_window = 0;
      window_regime = -1;
    endfunction

    function void add(im2c_tb_regime item);
      regime.push_back(item);
    endfunction

    function void close(int end_low, int end_high);
      if (regime.size() > 0 && regime[$].end_low == NEVER) begin
        regime[$].end_low = end_low;
        regime[$].end_high = end_high;
      end
    endfunction

    // True when value is RX in k unchanged or cancelled as its pairing gives.
    function bit plausible(logic [31:0] rx_in [$], int k, logic [31:0] value);
      int found;
      logic [31:0] estimate;
      if (k < 0 || k >= rx_in.size())
        return 0;
      if (value === rx_in[k])
        return 1;
      found = -1;
      foreach (regime[r])
        if (regime[r].start_rx <= k)
          found = r;
      if (found < 0 || !regime[found].model.estimate(k - regime[found].start_rx, estimate))
        return 0;
      return value === cancel(rx_in[k], estimate);
    endfunction

    function void miss(string text);
      if (errors < 12)
        $display("MISS t=%0t ns %s scoreboard: %s", $time / 1000, run, text);
      errors++;
    endfunction

    // Checks RX out n against RX in n + in_offset, for n from next_out up to last_out.
    function void check(logic [31:0] rx_in [$], logic [31:0] rx_out [$], int in_offset, int last_out);
      while (next_out < last_out && next_out < rx_out.size()) begin
        int n;
        int k;
        int found;
        logic [31:0] estimate;
        logic [31:0] expected;
        logic [31:0] actual;
        n = next_out;
        k = n + in_offset;
        actual = rx_out[n];
        next_out++;
        if (k < 0 || k >= rx_in.size()) begin
          miss($sformatf("RX out %0d = 0x%08h has no RX in sample %0d", n, actual, k));
          continue;
        end
        checked++;
        found = -1;
        foreach (regime[r])
          if (regime[r].start_rx <= k)
            found = r;
        if (found < 0 || k >= regime[found].end_high) begin
          if (actual !== rx_in[k])
            miss($sformatf("RX %0d (no pairing): expected raw 0x%08h, got 0x%08h", k, rx_in[k], actual));
          raw++;
          continue;
        end
        if (!regime[found].model.estimate(k - regime[found].start_rx, estimate)) begin
          if (k < regime[found].end_low)
            miss($sformatf("RX %0d (m = %0d) has no TX pairs in the bench log for its estimate", k,
                           k - regime[found].start_rx));
          else if (actual !== rx_in[k])
            miss($sformatf("RX %0d after a start event: expected raw 0x%08h, got 0x%08h", k, rx_in[k], actual));
          unchecked++;
          continue;
        end
        expected = cancel(rx_in[k], estimate);
        if (k < regime[found].end_low) begin
          if (actual !== expected)
            miss($sformatf("RX %0d (m = %0d of pairing %0d): expected 0x%08h (raw 0x%08h, estimate 0x%08h), got 0x%08h",
                           k, k - regime[found].start_rx, found, expected, rx_in[k], estimate, actual));
          cancelled++;
          continue;
        end
        if (window_regime != found) begin
          window_regime = found;
          raw_in_window = 0;
        end
        either++;
        if (actual === rx_in[k] && actual !== expected)
          raw_in_window = 1;
        else if (actual !== expected || raw_in_window)
          miss($sformatf("RX %0d (m = %0d, at a start event): expected 0x%08h or raw 0x%08h, got 0x%08h",
                         k, k - regime[found].start_rx, expected, rx_in[k], actual));
      end
    endfunction
  endclass

endpackage
