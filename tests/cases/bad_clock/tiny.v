module tiny (
  input  clk_core,
  input  clk_tx,
  input  clk_rx,
  input  scan_en,
  input  late_enable,
  input  d,
  output [6:0] q
);
  wire trunk;
  wire [11:0] detour;
  wire [19:0] deep;
  wire [3:0] enable;
  wire [3:0] gated;
  wire [3:0] enable_n;

  BUFx4_ASAP7_75t_R root (.A(clk_core), .Y(trunk));

  // Enable registers of four gates; the adaptation gate is missing.
  DFFHQNx1_ASAP7_75t_R en_filter0 (.CLK(trunk), .D(d), .QN(enable_n[0]));
  DFFHQNx1_ASAP7_75t_R en_filter1 (.CLK(trunk), .D(d), .QN(enable_n[1]));
  DFFHQNx1_ASAP7_75t_R en_kernel (.CLK(trunk), .D(d), .QN(enable_n[2]));
  INVx1_ASAP7_75t_R en_filter0_inv (.A(enable_n[0]), .Y(enable[0]));
  INVx1_ASAP7_75t_R en_filter1_inv (.A(enable_n[1]), .Y(enable[1]));
  INVx1_ASAP7_75t_R en_kernel_inv (.A(enable_n[2]), .Y(enable[2]));

  ICGx1_ASAP7_75t_L \u_cg_filter0.u_icg (.CLK(trunk), .ENA(enable[0]), .SE(scan_en), .GCLK(gated[0]));
  ICGx1_ASAP7_75t_L \u_cg_filter1.u_icg (.CLK(trunk), .ENA(enable[1]), .SE(scan_en), .GCLK(gated[1]));
  ICGx1_ASAP7_75t_L \u_cg_kernel.u_icg (.CLK(trunk), .ENA(enable[2]), .SE(scan_en), .GCLK(gated[2]));

  // The capture gate hangs behind twelve buffers, and its enable comes late from a port.
  BUFx2_ASAP7_75t_R detour_0 (.A(trunk), .Y(detour[0]));
  BUFx2_ASAP7_75t_R detour_1 (.A(detour[0]), .Y(detour[1]));
  BUFx2_ASAP7_75t_R detour_2 (.A(detour[1]), .Y(detour[2]));
  BUFx2_ASAP7_75t_R detour_3 (.A(detour[2]), .Y(detour[3]));
  BUFx2_ASAP7_75t_R detour_4 (.A(detour[3]), .Y(detour[4]));
  BUFx2_ASAP7_75t_R detour_5 (.A(detour[4]), .Y(detour[5]));
  BUFx2_ASAP7_75t_R detour_6 (.A(detour[5]), .Y(detour[6]));
  BUFx2_ASAP7_75t_R detour_7 (.A(detour[6]), .Y(detour[7]));
  BUFx2_ASAP7_75t_R detour_8 (.A(detour[7]), .Y(detour[8]));
  BUFx2_ASAP7_75t_R detour_9 (.A(detour[8]), .Y(detour[9]));
  BUFx2_ASAP7_75t_R detour_10 (.A(detour[9]), .Y(detour[10]));
  BUFx2_ASAP7_75t_R detour_11 (.A(detour[10]), .Y(detour[11]));
  ICGx1_ASAP7_75t_L \u_cg_capture.u_icg (.CLK(detour[11]), .ENA(late_enable), .SE(scan_en), .GCLK(gated[3]));

  // Two flops behind gates, four free ones, one of them behind twenty buffers.
  DFFHQNx1_ASAP7_75t_R gated_0 (.CLK(gated[0]), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R gated_3 (.CLK(gated[3]), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R free_0 (.CLK(trunk), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R free_1 (.CLK(trunk), .D(d), .QN(q[3]));
  BUFx2_ASAP7_75t_R deep_0 (.A(trunk), .Y(deep[0]));
  BUFx2_ASAP7_75t_R deep_1 (.A(deep[0]), .Y(deep[1]));
  BUFx2_ASAP7_75t_R deep_2 (.A(deep[1]), .Y(deep[2]));
  BUFx2_ASAP7_75t_R deep_3 (.A(deep[2]), .Y(deep[3]));
  BUFx2_ASAP7_75t_R deep_4 (.A(deep[3]), .Y(deep[4]));
  BUFx2_ASAP7_75t_R deep_5 (.A(deep[4]), .Y(deep[5]));
  BUFx2_ASAP7_75t_R deep_6 (.A(deep[5]), .Y(deep[6]));
  BUFx2_ASAP7_75t_R deep_7 (.A(deep[6]), .Y(deep[7]));
  BUFx2_ASAP7_75t_R deep_8 (.A(deep[7]), .Y(deep[8]));
  BUFx2_ASAP7_75t_R deep_9 (.A(deep[8]), .Y(deep[9]));
  BUFx2_ASAP7_75t_R deep_10 (.A(deep[9]), .Y(deep[10]));
  BUFx2_ASAP7_75t_R deep_11 (.A(deep[10]), .Y(deep[11]));
  BUFx2_ASAP7_75t_R deep_12 (.A(deep[11]), .Y(deep[12]));
  BUFx2_ASAP7_75t_R deep_13 (.A(deep[12]), .Y(deep[13]));
  BUFx2_ASAP7_75t_R deep_14 (.A(deep[13]), .Y(deep[14]));
  BUFx2_ASAP7_75t_R deep_15 (.A(deep[14]), .Y(deep[15]));
  BUFx2_ASAP7_75t_R deep_16 (.A(deep[15]), .Y(deep[16]));
  BUFx2_ASAP7_75t_R deep_17 (.A(deep[16]), .Y(deep[17]));
  BUFx2_ASAP7_75t_R deep_18 (.A(deep[17]), .Y(deep[18]));
  BUFx2_ASAP7_75t_R deep_19 (.A(deep[18]), .Y(deep[19]));
  DFFHQNx1_ASAP7_75t_R free_deep (.CLK(deep[19]), .D(d), .QN(q[4]));
  fakeram7_256x32 ram (.clk(trunk));

  DFFHQNx1_ASAP7_75t_R tx_flop (.CLK(clk_tx), .D(d), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R rx_flop (.CLK(clk_rx), .D(d), .QN(q[6]));
endmodule
