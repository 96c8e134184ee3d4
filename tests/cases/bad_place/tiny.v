module tiny (
  input  clk,
  input  d,
  output q,
  output spare_out
);
  wire first_n;
  wire second_n;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(first_n));
  INVx1_ASAP7_75t_R invert (.A(first_n), .Y(q));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(first_n), .QN(second_n));
  BUFx2_ASAP7_75t_R drive (.A(second_n), .Y(spare_out));
  fakeram7_256x32 ram_a (.clk(clk));
  fakeram7_256x32 ram_b (.clk(clk));
endmodule
