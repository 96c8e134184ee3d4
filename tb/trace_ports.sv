// Writes every port transaction of the block with its clk_core edge to the file given by +trace.
module trace_ports (
  input logic        clk_core,
  input logic        clk_tx,
  input logic        clk_rx,
  input logic        tx_tvalid,
  input logic [63:0] tx_tdata,
  input logic        rx_in_tvalid,
  input logic [31:0] rx_in_tdata,
  input logic        rx_out_tvalid,
  input logic [31:0] rx_out_tdata,
  input logic        msg_in_tvalid,
  input logic        msg_in_tready,
  input logic [31:0] msg_in_tdata,
  input logic        msg_in_tlast,
  input logic        msg_out_tvalid,
  input logic        msg_out_tready,
  input logic [31:0] msg_out_tdata,
  input logic        msg_out_tlast,
  input logic        capture_active,   // capture unit, for the notes only
  input logic        capture_done,
  input logic        restart,
  input logic        capture_enable
);
  timeunit 1ps;
  timeprecision 1ps;

  string  path;
  int     file;
  longint edge_count;
  logic   ready_seen;
  logic   active_seen;
  logic   done_seen;
  logic   restart_seen;
  logic   enable_seen;

  initial begin
    file = 0;
    edge_count = 0;
    ready_seen = 1'bx;
    active_seen = 1'b0;
    done_seen = 1'b0;
    restart_seen = 1'b0;
    enable_seen = 1'bx;
    if ($value$plusargs("trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "cannot write the trace %s", path);
    end
  end

  final
    if (file != 0)
      $fclose(file);

  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  // MESSAGE PORT
  // Outputs are read in the middle of the cycle and stamped with the edge that ends it.
  always @(negedge clk_core) if (file != 0) begin
    if (msg_in_tvalid === 1'b1 && msg_in_tready === 1'b1)
      $fdisplay(file, "in %0d %08h %b", edge_count + 1, msg_in_tdata, msg_in_tlast);
    if (msg_out_tvalid === 1'b1 && msg_out_tready === 1'b1)
      $fdisplay(file, "out %0d %08h %b", edge_count + 1, msg_out_tdata, msg_out_tlast);
    if (msg_in_tready !== ready_seen) begin
      $fdisplay(file, "ready %0d %b", edge_count + 1, msg_in_tready);
      ready_seen = msg_in_tready;
    end
  end

  // INTERNAL NOTES
  // Lines that begin with # are not compared. They mark aborts, restarts and the capture gate.
  always @(negedge clk_core) if (file != 0) begin
    if (active_seen && !capture_active && !done_seen && !restart_seen)
      $fdisplay(file, "# abort %0d", edge_count);
    if (restart && !restart_seen)
      $fdisplay(file, "# restart %0d", edge_count);
    active_seen = capture_active;
    done_seen = capture_done;
    restart_seen = restart;
    if (capture_enable !== enable_seen)
      $fdisplay(file, "# enable %0d %b", edge_count, capture_enable);
    enable_seen = capture_enable;
  end

  // STREAMS
  always @(negedge clk_tx) if (file != 0)
    if (tx_tvalid === 1'b1)
      $fdisplay(file, "tx %0d %016h", edge_count, tx_tdata);

  always @(negedge clk_rx) if (file != 0) begin
    if (rx_in_tvalid === 1'b1)
      $fdisplay(file, "rx_in %0d %08h", edge_count, rx_in_tdata);
    if (rx_out_tvalid !== 1'b0)
      $fdisplay(file, "rx_out %0d %08h %b", edge_count, rx_out_tdata, rx_out_tvalid);
  end

  // A core reset ends an abort, as a restart does.
  function automatic void note_reset();
    if (file != 0)
      $fdisplay(file, "# reset %0d", edge_count);
  endfunction

  // Case results written by a testbench that drives the block itself.
  function automatic void note_case(string text);
    if (file != 0)
      $fdisplay(file, "case %0d %s", edge_count, text);
  endfunction

endmodule

`ifdef TRACE_LOCKED_BENCH
bind im2c_tb trace_ports u_trace_ports (
  .clk_core       (clk_core),
  .clk_tx         (clk_tx),
  .clk_rx         (clk_rx),
  .tx_tvalid      (tx_tvalid),
  .tx_tdata       (tx_tdata),
  .rx_in_tvalid   (rx_in_tvalid),
  .rx_in_tdata    (rx_in_tdata),
  .rx_out_tvalid  (rx_out_tvalid),
  .rx_out_tdata   (rx_out_tdata),
  .msg_in_tvalid  (msg_in_tvalid),
  .msg_in_tready  (msg_in_tready),
  .msg_in_tdata   (msg_in_tdata),
  .msg_in_tlast   (msg_in_tlast),
  .msg_out_tvalid (msg_out_tvalid),
  .msg_out_tready (msg_out_tready),
  .msg_out_tdata  (msg_out_tdata),
  .msg_out_tlast  (msg_out_tlast),
  .capture_active (dut.u_capture.active),
  .capture_done   (dut.u_capture.done),
  .restart        (dut.u_control.restart_q),
  .capture_enable (dut.en_capture_q)
);
`endif
