// Prints the update counter when a run of the top-level testbench ends.
module probe_update_count;
  final
    $display("PROBE UPDATE_COUNT %0d", im2c_tb.dut.u_control.update_count_q);
endmodule

bind im2c_tb probe_update_count u_probe_update_count ();
