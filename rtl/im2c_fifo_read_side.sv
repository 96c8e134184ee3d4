// Read side of a two-clock FIFO: macro read registers, Gray read pointer and landing register.
module im2c_fifo_read_side #(
  parameter int ADDR_WIDTH = 7,
  parameter int WIDTH      = 64,
  parameter bit ANSWER_IN_RESET = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  pop_enable,     // a word may be taken in this cycle
  output logic                  pop,            // a word is taken in this cycle
  output logic                  read_valid,     // read_data holds a new word
  output logic [WIDTH-1:0]      read_data,
  output logic                  drop,           // pulse per drop on the write side
  output logic                  flush_event,
  output logic                  ram_ren,
  output logic [ADDR_WIDTH-1:0] ram_raddr,
  input  logic [WIDTH-1:0]      ram_rdata,
  output logic [ADDR_WIDTH:0]   read_gray,
  input  logic [ADDR_WIDTH:0]   write_gray,     // unsynchronized
  input  logic                  drop_toggle,    // unsynchronized
  output logic                  flag,
  output logic                  ack,
  input  logic                  far_flag,
  input  logic                  far_ack
);

  logic                clear;
  logic                blocked;
  logic [ADDR_WIDTH:0] write_gray_sync;
  logic                drop_toggle_sync;
  logic                drop_toggle_seen_q;
  logic                drop_q;
  logic [ADDR_WIDTH:0] read_bin_q;
  logic [ADDR_WIDTH:0] read_bin_next;
  logic [ADDR_WIDTH:0] lead_gray_q;
  logic                empty;
  logic                rdata_valid_q;
  logic                landing_valid_q;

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
    .WIDTH      (ADDR_WIDTH + 2),
    .RESETTABLE (1'b0)
  ) u_sync_write (
    .clk   (clk),
    .reset (1'b0),
    .d     ({drop_toggle, write_gray}),
    .q     ({drop_toggle_sync, write_gray_sync})
  );

  // EMPTY AND POP
  assign empty = lead_gray_q == write_gray_sync;
  assign pop = pop_enable && !blocked && !empty;
  assign read_bin_next = read_bin_q + 1'b1;

  // MACRO READ REGISTERS
  always_ff @(posedge clk) begin
    ram_ren <= pop;
    if (pop) begin
      ram_raddr <= read_bin_q[ADDR_WIDTH-1:0];
    end
  end

  // POINTERS
  // read_gray frees a word one cycle after its pop, on the edge at which the macro reads it.
  always_ff @(posedge clk) begin
    if (clear) begin
      read_bin_q <= '0;
      lead_gray_q <= '0;
      read_gray <= '0;
    end else begin
      if (pop) begin
        read_bin_q <= read_bin_next;
        lead_gray_q <= read_bin_next ^ (read_bin_next >> 1);
      end
      read_gray <= lead_gray_q;
    end
  end

  // LANDING REGISTER
  // A flush drops the reads in flight, so no word from before it is delivered after it.
  always_ff @(posedge clk) begin
    rdata_valid_q <= ram_ren && !blocked;
    landing_valid_q <= rdata_valid_q && !blocked;
    if (rdata_valid_q) begin
      read_data <= ram_rdata;
    end
  end

  assign read_valid = landing_valid_q && !reset;

  // DROPS OF THE WRITE SIDE
  always_ff @(posedge clk) begin
    drop_toggle_seen_q <= drop_toggle_sync;
    drop_q <= (drop_toggle_sync ^ drop_toggle_seen_q) && !blocked;
  end

  assign drop = drop_q && !reset;

endmodule
