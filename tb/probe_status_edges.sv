// Traces the status registers around every start event and commit, and checks their edges.
module probe_status_edges;
  longint edge_count = 0;
  longint restart_edge = -1;
  longint rise_edge = -1;
  int     rule_misses = 0;
  logic        pairing_q = 0;
  logic [31:0] restarts_q = 0;
  logic [31:0] start_rx_q = 0;
  logic [31:0] start_pair_q = 0;
  logic [31:0] commit_count_q = 0;
  logic [31:0] commit_index_q = 0;
  logic [31:0] pair_count_q = 0;
  logic        clear_seen = 0;
  logic        reset_seen = 0;
  logic        cleared;                     // COMMAND.clear or a core reset acted at the last edge

  `define CONTROL im2c_tb.dut.u_control
  `define KERNEL im2c_tb.dut.u_kernel

  task automatic rule(input bit holds, input string text);
    if (!holds) begin
      rule_misses++;
      if (rule_misses < 20)
        $display("PROBE MISS t=%0t edge %0d: %s", $time, edge_count, text);
    end
  endtask

  // Sampled mid-cycle, after the registers of the last rising edge have settled
  always @(negedge im2c_tb.dut.clk_core) begin
    edge_count++;

    // CAUSES
    if (`CONTROL.restart_event & ~`CONTROL.restart_pending)
      $display("PROBE t=%0t edge %0d start event: request %0b kernel %0b cancel %0b flush %03b underrun %0b overrun %0b drift %0b",
               $time, edge_count, `CONTROL.restart_request, `CONTROL.kernel_mode & ~`CONTROL.kernel_mode_q,
               `CONTROL.cancel_on & ~`CONTROL.cancel_q, `CONTROL.flush_event & ~`CONTROL.reset_flush,
               `CONTROL.stream_q & `CONTROL.underrun, `CONTROL.stream_q & `CONTROL.overrun,
               `CONTROL.stream_q & `CONTROL.drift);
    if (`CONTROL.restart_q) begin
      restart_edge = edge_count;
      $display("PROBE t=%0t edge %0d restart pulse", $time, edge_count);
    end

    // EDGE RULES
    // Counters move to 0 at the edge after clear_q and in reset, which these rules leave out.
    cleared = clear_seen | reset_seen | `CONTROL.reset;
    if (`CONTROL.restarts_q != restarts_q && !cleared) begin
      rule(restart_edge == edge_count - 1, "RESTARTS moved other than one edge after the restart pulse");
      rule(!`KERNEL.pairing, "STATUS.pairing set at the edge RESTARTS moved");
    end
    if (restart_edge == edge_count - 1) begin
      rule(`CONTROL.restarts_q == restarts_q + 1 || cleared, "RESTARTS did not count at the edge after the restart pulse");
      rule(!`KERNEL.pairing, "STATUS.pairing still set at the edge after the restart pulse");
      rule(`CONTROL.pair_count == 0, "PAIR_INDEX not 0 at the edge after the restart pulse");
      rule(`CONTROL.start_rx_q == start_rx_q && `CONTROL.start_pair_q == start_pair_q,
           "START_PAIR or START_RX moved at the edge after the restart pulse");
    end
    if (`KERNEL.pairing && !pairing_q) begin
      rise_edge = edge_count;
      $display("PROBE t=%0t edge %0d pairing rises, %0d edges after the restart pulse, START_RX %0d",
               $time, edge_count, edge_count - restart_edge, `CONTROL.start_rx_q);
    end
    if (rise_edge == edge_count - 1) begin
      $display("PROBE t=%0t edge %0d START_RX %0d -> %0d", $time, edge_count, start_rx_q, `CONTROL.start_rx_q);
    end
    if (`CONTROL.start_rx_q != start_rx_q && !cleared)
      rule(rise_edge == edge_count - 1, "START_RX moved other than one edge after STATUS.pairing rose");
    if (`CONTROL.start_pair_q != start_pair_q && !cleared) begin
      rule(pair_count_q == 0 && `CONTROL.pair_count == 1, "START_PAIR moved other than with PAIR_INDEX from 0 to 1");
      $display("PROBE t=%0t edge %0d START_PAIR %0d -> %0d, %0d edges after the restart pulse",
               $time, edge_count, start_pair_q, `CONTROL.start_pair_q, edge_count - restart_edge);
    end
    if (`CONTROL.commit_count_q != commit_count_q && !cleared) begin
      rule(`CONTROL.commit_index_q == pair_count_q, "COMMIT_INDEX is not the pair index of the commit");
      $display("PROBE t=%0t edge %0d commit: COMMIT_COUNT %0d, COMMIT_INDEX %0d, PAIR_INDEX %0d, %0d edges after the restart pulse",
               $time, edge_count, `CONTROL.commit_count_q, `CONTROL.commit_index_q, `CONTROL.pair_count,
               edge_count - restart_edge);
    end
    if (`CONTROL.commit_index_q != commit_index_q && !cleared)
      rule(`CONTROL.commit_count_q == commit_count_q + 1, "COMMIT_INDEX moved without COMMIT_COUNT");

    clear_seen <= `CONTROL.clear_q;
    reset_seen <= `CONTROL.reset;
    pairing_q <= `KERNEL.pairing;
    restarts_q <= `CONTROL.restarts_q;
    start_rx_q <= `CONTROL.start_rx_q;
    start_pair_q <= `CONTROL.start_pair_q;
    commit_count_q <= `CONTROL.commit_count_q;
    commit_index_q <= `CONTROL.commit_index_q;
    pair_count_q <= `CONTROL.pair_count;
  end

  final
    $display("PROBE EDGES %0d rule misses", rule_misses);
endmodule

bind im2c_tb probe_status_edges u_probe_status_edges ();
