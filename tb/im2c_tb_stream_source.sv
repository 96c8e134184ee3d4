module im2c_tb_stream_source #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             tvalid,
  output logic [WIDTH-1:0] tdata
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int SKEW_PS = 50;

  logic [WIDTH-1:0] pending [$];     // beats waiting to be driven
  bit               hold;            // drive nothing while set
  logic [WIDTH-1:0] taken [$];       // beats accepted since this domain's reset ended
  logic [WIDTH-1:0] previous [$];    // beats of the epoch before the last reset
  longint           taken_cycle [$];
  longint           cycle;           // rising edges so far
  logic             sync_first;      // bench copy of the reset synchronizer
  logic             sync_reset;

  initial begin
    hold = 1'b0;
    cycle = 0;
    sync_first = 1'b1;
    sync_reset = 1'b1;
  end

  // ACCEPTANCE
  // A beat counts when the synchronized reset is low before the edge that samples it.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (sync_reset) begin
      if (taken.size() > 0)
        previous = taken;
      taken.delete();
      taken_cycle.delete();
    end else if (tvalid === 1'b1) begin
      taken.push_back(tdata);
      taken_cycle.push_back(cycle);
    end
    sync_reset = sync_first;
    sync_first = !rst_n;
  end

  // DRIVE
  initial begin
    tvalid = 1'b0;
    tdata = '0;
    forever begin
      @(posedge clk);
      #(SKEW_PS);
      if (!hold && pending.size() > 0) begin
        tvalid = 1'b1;
        tdata = pending.pop_front();
      end else
        tvalid = 1'b0;
    end
  end

endmodule
