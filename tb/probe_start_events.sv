// Prints each start event and the RX index where its pairing begins, beside the testbench's notes.
module probe_start_events;
  always @(posedge im2c_tb.dut.clk_core) begin
    if (im2c_tb.dut.u_control.restart_q)
      $display("PROBE t=%0t restart, RESTARTS was %0d", $time, im2c_tb.dut.u_control.restarts_q);
    if (im2c_tb.dut.u_control.pair_first)
      $display("PROBE t=%0t pairing begins, START_RX <= %0d", $time, im2c_tb.dut.u_control.rx_index_q);
  end
endmodule

bind im2c_tb probe_start_events u_probe_start_events ();
