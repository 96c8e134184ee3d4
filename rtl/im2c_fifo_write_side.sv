// Write side of a two-clock FIFO: macro write registers, Gray write pointer and drops.
module im2c_fifo_write_side #(
  parameter int ADDR_WIDTH = 7,
  parameter int WIDTH      = 64,
  parameter bit ANSWER_IN_RESET = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic                  drop,           // pulse: a push lost to a full FIFO
  output logic                  drop_toggle,    // changes on every drop
  output logic                  flush_event,
  output logic                  ram_wen,
  output logic [ADDR_WIDTH-1:0] ram_waddr,
  output logic [WIDTH-1:0]      ram_wdata,
  output logic [ADDR_WIDTH:0]   write_gray,
  input  logic [ADDR_WIDTH:0]   read_gray,      // unsynchronized
  output logic                  flag,
  output logic                  ack,
  input  logic                  far_flag,
  input  logic                  far_ack
);

  logic                clear;
  logic                blocked;
  logic [ADDR_WIDTH:0] read_gray_sync;
  logic [ADDR_WIDTH:0] write_bin_q;
  logic [ADDR_WIDTH:0] write_bin_next;
  logic [ADDR_WIDTH:0] lead_gray_q;     // counts the word still in the macro registers
  logic                full;
  logic                accept;
  logic                overflow;
  logic                drop_q;

  // FLUSH AND CROSSING
  im2c_fifo_flush #(
    .ANSWER_IN_RESET (ANSWER_IN_RESET)
  ) u_flush (
    .clk         (clk),
    .reset       (reset),
    .far_flag    (far_flag),
    .far_ack     (far_ack),
    .flag        (flag),
    .ack         (ack),
    .clear       (clear),
    .blocked     (blocked),
    .flush_event (flush_event)
  );

  im2c_sync #(
    .WIDTH      (ADDR_WIDTH + 1),
    .RESETTABLE (1'b0)
  ) u_sync_read_gray (
    .clk   (clk),
    .reset (1'b0),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // FULL AND ACCEPT
  assign full = lead_gray_q == {~read_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], read_gray_sync[ADDR_WIDTH-2:0]};
  assign accept = push && !blocked && !full;
  assign overflow = push && !blocked && full;
  assign write_bin_next = write_bin_q + 1'b1;

  // MACRO WRITE REGISTERS
  always_ff @(posedge clk) begin
    ram_wen <= accept;
    if (accept) begin
      ram_waddr <= write_bin_q[ADDR_WIDTH-1:0];
      ram_wdata <= push_data;
    end
  end

  // POINTERS
  // write_gray follows the lead pointer one cycle later, on the edge at which the macro takes
  // the word. It stands still while our own reset or request is up, so a word taken on the
  // reset assertion edge never reaches the read side.
  always_ff @(posedge clk) begin
    if (clear) begin
      write_bin_q <= '0;
      lead_gray_q <= '0;
      write_gray <= '0;
    end else begin
      if (accept) begin
        write_bin_q <= write_bin_next;
        lead_gray_q <= write_bin_next ^ (write_bin_next >> 1);
      end
      if (!reset && !flag) begin
        write_gray <= lead_gray_q;
      end
    end
  end

  // DROPS
  // The toggle is cleared only with the pointers, while the read side ignores it.
  always_ff @(posedge clk) begin
    drop_q <= overflow;
    if (clear) begin
      drop_toggle <= 1'b0;
    end else if (overflow) begin
      drop_toggle <= !drop_toggle;
    end
  end

  assign drop = drop_q && !reset;

endmodule
