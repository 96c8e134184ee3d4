`timescale 1ps / 1ps

// One FIFO under test with its source and checker.
module fifo_unit_lane #(
  parameter string NAME       = "lane",
  parameter int    ADDR_WIDTH = 7,
  parameter int    WIDTH      = 64,
  parameter int    POP_GAP    = 0,       // cycles between pops, 5 for the TX pacing
  parameter int    WRITE_DRIVE_PS = 200,
  parameter int    READ_DRIVE_PS  = 100
) (
  input  logic write_clk,
  input  logic write_reset,
  input  logic read_clk,
  input  logic read_reset
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic             push;
  logic [WIDTH-1:0] push_data;
  logic             write_drop;
  logic             write_flush_event;
  logic             pop_enable;
  logic             pop;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic             read_drop;
  logic             read_flush_event;

  // DUT
  if (ADDR_WIDTH == 7) begin : g_fifo
    im2c_dual_clock_fifo_128x64 #(.WIDTH(WIDTH)) u_dut (.*);
  end else begin : g_fifo
    im2c_dual_clock_fifo_64x64 #(.WIDTH(WIDTH)) u_dut (.*);
  end

  // CONTROLS FROM THE TEST
  int     push_percent = 0;       // chance of a push at each write edge
  bit     pop_hold = 0;           // pop_enable low
  bit     exact = 1;              // no reset in this phase: every accepted word must arrive
  int     errors = 0;
  bit     debug = 0;
  int     pushes = 0;             // beats presented
  int     reads = 0;
  int     write_drops = 0;
  int     read_drops = 0;
  int     write_events = 0;
  int     read_events = 0;
  int     unsigned next_seq = 1;
  bit     probe_pending = 0;
  int     unsigned probe_seq = 0;
  time    probe_time;
  time    last_latency;

  // Sequence numbers of beats by state: accepted or not known to be dropped, and forbidden ones
  // (taken while the write side was in reset).
  bit     forbidden [int unsigned];
  bit     dropped [int unsigned];
  int unsigned last_read_seq = 0;
  int unsigned expect_seq = 1;
  int unsigned episode_first = 0;
  bit     episode_open = 0;
  int unsigned stale_limit = 0;

  function automatic logic [WIDTH-1:0] word_of(int unsigned seq);
    logic [63:0] word;
    word = {~seq, seq};
    return word[WIDTH-1:0];
  endfunction

  function automatic int unsigned seq_of(logic [WIDTH-1:0] word);
    logic [63:0] full_word;
    full_word = 64'(word);
    return full_word[31:0];
  endfunction

  function automatic bit word_ok(logic [WIDTH-1:0] word);
    return word == word_of(seq_of(word));
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 100) begin
      $display("%t %s: ERROR %s", $time, NAME, what);
    end
  endtask

  // Starts an episode at a reset assertion edge of either side; words pushed before it must
  // never be read once the read side reports the end of the flush.
  task automatic open_episode();
    if (!episode_open) begin
      episode_open = 1;
      episode_first = next_seq;
    end
    exact = 0;
  endtask

  // Every word pushed from now on must arrive, but those reported dropped.
  task automatic start_exact();
    exact = 1;
    expect_seq = next_seq;
    episode_open = 0;
  endtask

  // Presents one word at the next write edge, whatever push_percent says.
  task automatic send_probe();
    probe_pending = 1;
  endtask

  // WRITE SIDE
  bit write_reset_seen = 0;
  always @(posedge write_clk) if (write_reset && $time > 60_000) write_reset_seen = 1;
  bit write_reset_before = 1;
  bit [WIDTH-1:0] last_word;
  int unsigned presented_seq = 0;
  bit presented = 0;

  initial begin
    push = 0;
    push_data = '0;
    forever begin
      @(posedge write_clk);
      #(WRITE_DRIVE_PS / 2);
      if (write_reset_seen && $isunknown({write_drop, write_flush_event})) begin
        fail("unknown control output on the write side");
      end
      // the beat of this edge
      if (presented) begin
        pushes++;
        if (write_reset_before || write_reset) begin
          forbidden[presented_seq] = 1;
        end
        if (write_drop) begin
          dropped[presented_seq] = 1;
          if (debug) $display("%t %s drop %0d", $time, NAME, presented_seq);
          write_drops++;
        end
      end else if (write_drop && write_reset_seen) begin
        fail("drop without a push");
      end
      if (write_flush_event && write_reset_seen) begin
        write_events++;
      end
      write_reset_before = write_reset;
      #(WRITE_DRIVE_PS / 2);
      presented = probe_pending || ($urandom_range(99) < push_percent);
      if (probe_pending && presented) begin
        probe_pending = 0;
        probe_seq = next_seq;
        probe_time = $time;
        if (debug) $display("%t %s probe %0d", $time, NAME, next_seq);
      end
      push = presented;
      if (presented) begin
        presented_seq = next_seq;
        push_data = word_of(next_seq);
        next_seq++;
      end
    end
  end

  // READ SIDE
  // No output is judged before the read reset has acted once, which is certain only after the
  // first few edges of a random start.
  bit read_reset_seen = 0;
  always @(posedge read_clk) if (read_reset && $time > 60_000) read_reset_seen = 1;
  int pop_wait = 0;
  bit read_reset_before = 1;

  always @(posedge read_clk) begin
    if (pop && POP_GAP > 0) begin
      pop_wait <= POP_GAP;
    end else if (pop_wait > 0) begin
      pop_wait <= pop_wait - 1;
    end
  end

  assign pop_enable = !pop_hold && pop_wait == 0;

  initial begin
    forever begin
      @(posedge read_clk);
      #(READ_DRIVE_PS);
      if (read_reset_seen && $isunknown({read_valid, read_drop, read_flush_event})) begin
        fail("unknown control output on the read side");
      end
      if (read_valid && read_reset_seen) begin
        int unsigned seq;
        seq = seq_of(read_data);
        reads++;
        if (debug && probe_seq != 0) $display("%t %s read %0d", $time, NAME, seq);
        if (read_reset) begin
          fail("word delivered while the read side is in reset");
        end
        if (!word_ok(read_data)) begin
          fail($sformatf("corrupt word %h", read_data));
        end
        if (seq <= last_read_seq) begin
          fail($sformatf("word %0d after word %0d: replayed or out of order", seq, last_read_seq));
        end
        if (forbidden.exists(seq)) begin
          fail($sformatf("word %0d was taken in reset", seq));
        end
        if (dropped.exists(seq)) begin
          fail($sformatf("word %0d was reported dropped", seq));
        end
        if (seq < stale_limit) begin
          fail($sformatf("stale word %0d delivered after a flush (limit %0d)", seq, stale_limit));
        end
        if (exact) begin
          while (dropped.exists(expect_seq)) begin
            expect_seq++;
          end
          if (seq != expect_seq) begin
            fail($sformatf("word %0d where %0d was due", seq, expect_seq));
          end
          expect_seq = seq + 1;
        end
        if (probe_seq != 0 && seq == probe_seq) begin
          last_latency = $time - probe_time;
          probe_seq = 0;
        end
        last_read_seq = seq;
      end
      if (read_drop && read_reset_seen) begin
        read_drops++;
      end
      if (read_flush_event && read_reset_seen) begin
        read_events++;
        if (episode_open) begin
          stale_limit = episode_first;
          episode_open = 0;
        end
      end
      read_reset_before = read_reset;
    end
  end

  // Flush state of both sides, for a run that hangs.
  task automatic dump_state();
    $display("%s write flag %b done %b ack %b blocked %b, read flag %b done %b ack %b blocked %b, events %0d %0d",
             NAME, g_fifo.u_dut.u_write.u_flush.flag, g_fifo.u_dut.u_write.u_flush.done_q,
             g_fifo.u_dut.u_write.u_flush.ack, g_fifo.u_dut.u_write.u_flush.blocked,
             g_fifo.u_dut.u_read.u_flush.flag, g_fifo.u_dut.u_read.u_flush.done_q,
             g_fifo.u_dut.u_read.u_flush.ack, g_fifo.u_dut.u_read.u_flush.blocked, write_events, read_events);
  endtask

endmodule
