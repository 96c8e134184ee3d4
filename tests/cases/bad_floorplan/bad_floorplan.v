module bad_floorplan (
  input        clk_core,
  input        clk_tx,
  input        clk_rx,
  input        scan_en,
  input  [7:0] scan_in,
  output [7:0] scan_out,
  input        msg_in_tvalid,
  input        tx_tvalid,
  input        rx_in_tvalid
);

  SDFHx1_ASAP7_75t_R chain_0 (.CLK(clk_core), .D(msg_in_tvalid), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain_1 (.CLK(clk_core), .D(msg_in_tvalid), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain_2 (.CLK(clk_core), .D(msg_in_tvalid), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain_3 (.CLK(clk_core), .D(msg_in_tvalid), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain_4 (.CLK(clk_core), .D(msg_in_tvalid), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R \u_rx_sync.meta_q (.CLK(clk_core), .D(msg_in_tvalid), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain_6 (.CLK(clk_core), .D(msg_in_tvalid), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain_7 (.CLK(clk_rx), .D(msg_in_tvalid), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R loose (.CLK(clk_tx), .D(tx_tvalid), .SE(scan_en), .QN());
  BUFx2_ASAP7_75t_R in_halo (.A(rx_in_tvalid), .Y());
  fakeregfile_128x64 \u_ingress.u_tx_fifo.u_ram.u_macro (.wclk(clk_tx), .rclk(clk_core));
  fakeram_256x128 \u_capture.u_tx_buf_0.u_macro (.clk(clk_core));
endmodule
