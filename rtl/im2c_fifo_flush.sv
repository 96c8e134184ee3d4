// Flush handshake of one side of a two-clock FIFO.
module im2c_fifo_flush #(
  parameter bit ANSWER_IN_RESET = 1'b0  // stream side: a reset that finds the core's request makes none
) (
  input  logic clk,
  input  logic reset,
  input  logic far_flag,       // flush request of the far side, unsynchronized
  input  logic far_ack,        // far acknowledgment of our request, unsynchronized
  output logic flag,           // our flush request
  output logic ack,            // our acknowledgment of the far request
  output logic clear,          // pointers clear at the end of this cycle
  output logic blocked,        // no transfer may start in this cycle
  output logic flush_event     // pulse: a flush has ended on this side
);

  logic far_flag_sync;
  logic far_ack_sync;
  logic answering_q;
  logic answering;
  logic done_q;
  logic blocked_q;
  logic event_q;

  // SYNCHRONIZERS
  // They are never reset, so that an acknowledgment from before our own reset stays visible
  // and is not taken for the answer to a new request.
  im2c_sync #(
    .WIDTH      (2),
    .RESETTABLE (1'b0)
  ) u_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     ({far_flag, far_ack}),
    .q     ({far_flag_sync, far_ack_sync})
  );

  // ANSWER IN RESET
  // A stream-side reset that overlaps a core reset sees the core's request and then makes no
  // request of its own for the rest of that reset. It answers the core's request after its
  // release, so the core side sees one flush and the overlap adds no start event.
  always_ff @(posedge clk) begin
    answering_q <= ANSWER_IN_RESET && reset && (answering_q || far_flag_sync);
  end

  assign answering = ANSWER_IN_RESET && reset && (answering_q || far_flag_sync);

  // REQUEST STATE
  // {flag, done_q}: 10 request, 11 clear, 01 release, 00 idle. A new request is raised only
  // while the far acknowledgment is low, which also brings the state out of any power-up value.
  always_ff @(posedge clk) begin
    if (answering) begin
      flag <= 1'b0;
      done_q <= 1'b0;
    end else if (reset && !far_ack_sync) begin
      flag <= 1'b1;
      done_q <= 1'b0;
    end else if (flag && !done_q) begin
      done_q <= far_ack_sync;
    end else if (flag) begin
      flag <= reset;
    end else if (done_q) begin
      done_q <= far_ack_sync;
    end
  end

  // ACKNOWLEDGMENT
  // A side in reset answers no request, so both flushes finish once both resets are released.
  always_ff @(posedge clk) begin
    ack <= far_flag_sync && !reset;
  end

  // In the last cycle of the clear state our reset is already released and the pointers are
  // already 0, so transfers may start in the first cycle after the release edge.
  assign clear = (far_flag_sync && !reset) || (flag && !done_q && far_ack_sync) || (flag && done_q && reset);
  assign blocked = reset || (flag && !done_q) || far_flag_sync || ack;

  // FLUSH EVENT
  always_ff @(posedge clk) begin
    blocked_q <= blocked;
    event_q <= blocked_q && !blocked;
  end

  assign flush_event = event_q && !reset;

endmodule
