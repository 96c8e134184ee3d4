module im2c_tb_clock (
  input  int   period_ps,
  input  int   phase_ps,
  output logic clk
);
  timeunit 1ps;
  timeprecision 1ps;

  // The period is read every cycle, so a change takes effect at the next rising edge.
  initial begin
    clk = 1'b0;
    #1;
    #(phase_ps);
    forever begin
      clk = 1'b1;
      #(period_ps / 2);
      clk = 1'b0;
      #(period_ps - period_ps / 2);
    end
  end

endmodule
