diff -ru a/rtl/im2c.sv b/rtl/im2c.sv
--- a/rtl/im2c.sv
+++ b/rtl/im2c.sv
@@ -295,6 +295,7 @@
   logic [31:0]  capture_index;
   logic         capture_busy;
   logic         capture_done;
+  logic         capture_stop;
   logic         update_half;
   logic         read_tx;
   logic         read_rx;
@@ -312,6 +313,7 @@
     .write_clk    (gclk_capture),
     .reset        (core_reset),
     .restart      (restart),
+    .stop         (capture_stop),
     .start        (capture_start),
     .start_half   (capture_half),
     .start_index  (capture_index),
@@ -436,6 +438,7 @@
     .update_half        (update_half),
     .capture_busy       (capture_busy),
     .capture_done       (capture_done),
+    .capture_stop       (capture_stop),
     .adapt_start        (adapt_start),
     .step_size          (step_size),
     .forget             (forget),
diff -ru a/rtl/im2c_capture.sv b/rtl/im2c_capture.sv
--- a/rtl/im2c_capture.sv
+++ b/rtl/im2c_capture.sv
@@ -4,6 +4,7 @@
   input  logic         write_clk,      // gated clock of the write side
   input  logic         reset,
   input  logic         restart,
+  input  logic         stop,           // kernel stopped, nothing left in flight
   input  logic         start,          // with the pair_valid of pair 0 of the block
   input  logic         start_half,
   input  logic [31:0]  start_index,    // RX index m of the first sample and regressor value
@@ -47,12 +48,14 @@
   logic        tx_complete;
   logic        rx_complete;
   logic        reg_complete;
+  logic        abort;
 
   assign rx_offset = paired_index - base_index;
   assign reg_offset = r_index - base_index;
   assign tx_complete = tx_count[8];
   assign rx_complete = rx_count[8];
   assign reg_complete = reg_count[8];
+  assign abort = stop & ~(tx_complete & rx_complete & reg_complete);
 
   assign tx_write = active & ~restart & pair_valid & odd_pair & ~tx_complete;
   assign rx_write = active & ~restart & paired_valid & (rx_offset[31:8] == 24'd0);
@@ -75,7 +78,7 @@
       reg_count <= 9'd0;
     end else begin
       done <= active & ~done & tx_complete & rx_complete & reg_complete;
-      if (done) begin
+      if (done | abort) begin
         active <= 1'b0;
       end
       if (active & pair_valid & ~tx_complete) begin
diff -ru a/rtl/im2c_control.sv b/rtl/im2c_control.sv
--- a/rtl/im2c_control.sv
+++ b/rtl/im2c_control.sv
@@ -62,6 +62,7 @@
   output logic              update_half,
   input  logic              capture_busy,
   input  logic              capture_done,
+  output logic              capture_stop,
 
   output logic              adapt_start,
   output logic [15:0]       step_size,
@@ -662,6 +663,7 @@
   // has its gate open; then one pulse goes to all of them.
   logic restart_event;
   logic restart_issue;
+  logic capture_aborted;
 
   // The first flush event of each FIFO after a core reset ends the flush of
   // that reset, which has cleared the core already, so it starts nothing.
@@ -684,7 +686,10 @@
                        | (cancel_on & ~cancel_q)
                        | (|(flush_event & ~reset_flush))
                        | (stream_q & (underrun | overrun | drift));
-  assign restart_issue = restart_pending & ready[FILTER0] & ready[FILTER1] & ready[KERNEL] & ready[CAPTURE];
+  // After an aborted capture the restart does not wait for the capture gate,
+  // which is closed, because the capture unit is idle already.
+  assign restart_issue = restart_pending & ready[FILTER0] & ready[FILTER1] & ready[KERNEL]
+                       & (ready[CAPTURE] | capture_aborted);
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -743,6 +748,12 @@
   assign capture_half = grid_half;
   assign capture_index = {1'b0, pair_count[31:1]};
   assign capture_finished = capture_done & capture_active;
+
+  // A capture that the stopped kernel can no longer complete is aborted once
+  // the values in flight have landed. capture_active stays set until the
+  // next restart, as for a stalled capture, so no capture starts before it.
+  assign capture_stop = ~kernel_mode & ~stream_q & ~regressor_busy & ~kernel_busy;
+  assign capture_aborted = capture_active & ~capture_busy;
   assign update_finished = adapt_done & update_active;
 
   always_ff @(posedge clk) begin
@@ -877,7 +888,7 @@
   assign need[FILTER0] = tx0_on | half_on_q[0] | filter_busy[0];
   assign need[FILTER1] = tx1_on | half_on_q[1] | filter_busy[1];
   assign need[KERNEL] = kernel_mode | stream_q | use_cancel_q | regressor_busy | kernel_busy;
-  assign need[CAPTURE] = capture_busy | capture_active | (adapt_on & stream_q & grid_next);
+  assign need[CAPTURE] = capture_busy | (adapt_on & stream_q & grid_next);
   assign need[ADAPT] = update_request | update_active | adapt_start_q | adapt_busy;
 
   assign hold[FILTER0] = host_wants_filter0 | tap_write[0] | commit_request | commit_armed
@@ -1021,7 +1032,7 @@
 
   assign read_address = r1_word[15:0];
   assign status_word = {26'd0, ~(use_cancel_q & pairing), snapshot_busy, commit_pending,
-                        update_busy, capture_active, pairing};
+                        update_busy, capture_busy, pairing};
 
   // Reads of the coefficient blocks, with entry 0 for the holes between them.
   always_comb begin
