# SPARE CELLS
# A cluster holds the gates and flops below, with their inputs on tie cells of its own.
export SPARE_CLUSTER = INVx1_ASAP7_75t_R:3 BUFx4_ASAP7_75t_R:1 NAND2xp67_ASAP7_75t_R:2 NOR2xp67_ASAP7_75t_R:2 \
  AND2x2_ASAP7_75t_R:1 OR2x2_ASAP7_75t_R:1 AO21x1_ASAP7_75t_R:1 OA21x2_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 \
  XOR2x1_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:2
export SPARE_TIE_LOADS = 10

# Cluster centres keep clear of the macros with their halos and of the trunk's buffers. One
# cluster stands beside each anchor, where the likely changes lie.
export SPARE_MACRO_MARGIN_UM = 4
export SPARE_TRUNK_MARGIN_UM = 5

# Every register lies within this Manhattan distance of a cluster centre, and a register of
# clk_tx or clk_rx within the shorter one.
export SPARE_CENTRE_UM = 18
export SPARE_SMALL_DOMAIN_CENTRE_UM = 10
export SPARE_ANCHORS = u_cg_adapt.u_icg u_cg_capture.u_icg u_cg_filter0.u_icg u_cg_filter1.u_icg u_cg_kernel.u_icg \
  u_control.step_q* u_control.status_q* u_ingress.u_tx_fifo.u_write.* u_ingress.u_rx_fifo.u_write.* \
  u_egress.u_rx_fifo.u_read.*
