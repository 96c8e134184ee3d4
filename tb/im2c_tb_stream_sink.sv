module im2c_tb_stream_sink #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tvalid,
  input  logic [WIDTH-1:0] tdata
);
  timeunit 1ps;
  timeprecision 1ps;

  logic [WIDTH-1:0] seen [$];        // beats sent since this domain's reset ended
  longint           seen_cycle [$];
  longint           cycle;
  logic             sync_first;
  logic             sync_reset;
  logic             released;        // the domain has left its first reset
  int               errors;

  initial begin
    cycle = 0;
    sync_first = 1'b1;
    sync_reset = 1'b1;
    released = 1'b0;
    errors = 0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    sync_reset = sync_first;
    sync_first = !rst_n;
    if (!sync_reset)
      released = 1'b1;
    if (sync_reset) begin
      seen.delete();
      seen_cycle.delete();
    end
  end

  // SAMPLE
  // Outputs are read in the middle of the cycle, for the edge that ends it.
  always @(negedge clk) begin
    if (sync_reset) begin
      if (released && tvalid !== 1'b0) begin
        if (errors < 10)
          $display("MISS t=%0t ns %m: tvalid %b while its domain is in reset", $time / 1000, tvalid);
        errors = errors + 1;
      end
    end else if (tvalid === 1'b1) begin
      if ($isunknown(tdata)) begin
        if (errors < 10)
          $display("MISS t=%0t ns %m: tdata unknown with tvalid high", $time / 1000);
        errors = errors + 1;
      end
      seen.push_back(tdata);
      seen_cycle.push_back(cycle + 1);
    end else if (tvalid !== 1'b0) begin
      if (errors < 10)
        $display("MISS t=%0t ns %m: tvalid unknown after reset", $time / 1000);
      errors = errors + 1;
    end
  end

endmodule
