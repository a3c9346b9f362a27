--- a/rtl/rqe_regs.sv
+++ b/rtl/rqe_regs.sv
@@ -38,6 +38,7 @@
   input  logic [1:0]            buf_committed,
   input  logic [1:0]            buf_ended,
   input  logic                  load_next_buf,
+  input  logic                  order_error,
   input  logic [6:0]            queue_count,
   input  logic [4:0]            rob_count,
   input  logic [31:0]           repair_count,
@@ -428,7 +429,7 @@
   // Status word
   logic [31:0] status_word;
 
-  assign status_word = {11'd0, rob_count, queue_count, load_next_buf,
+  assign status_word = {10'd0, order_error, rob_count, queue_count, load_next_buf,
                         buf_ended[1], buf_committed[1], buf_state1,
                         buf_ended[0], buf_committed[0], buf_state0};
 
--- a/rtl/rqe_sym_load.sv
+++ b/rtl/rqe_sym_load.sv
@@ -2,7 +2,8 @@
 // row, worked out from the word counter, and presented to the banks in the next cycle.
 // Blocks fill buffers 0 and 1 in turn from reset. This unit also keeps each buffer's
 // state, committed and ended flags and outstanding count, and frees a buffer in the
-// cycle after it is ended with nothing outstanding.
+// cycle after it is ended with nothing outstanding. It also flags a block that is
+// ended out of load order.
 module rqe_sym_load (
   input  logic         clk,
   input  logic         reset,
@@ -24,6 +25,7 @@
   output logic [1:0]   buf_committed,
   output logic [1:0]   buf_ended,
   output logic         load_next_buf,
+  output logic         order_error,
 
   input  logic         commit_valid,
   input  logic         commit_buf,
@@ -209,6 +211,24 @@
     count_never_wraps: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(down && !up && (count[k] == 5'd0)));
   end
 
+  // Order error
+  // A block ended while the other buffer still holds an older block that is not
+  // ended. The older block is the one in the buffer that the next load goes into,
+  // when that buffer is loaded. Only rst_n clears the flag.
+  logic other_buf;
+  logic older_open;
+
+  assign other_buf = !end_buf;
+  assign older_open = (state[other_buf] == LOADED) && !buf_ended[other_buf] && (load_next_buf == other_buf);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      order_error <= 1'b0;
+    end else if (end_valid && older_open) begin
+      order_error <= 1'b1;
+    end
+  end
+
   assign buf_state0 = state[0];
   assign buf_state1 = state[1];
 
--- a/rtl/rqe_top.sv
+++ b/rtl/rqe_top.sv
@@ -100,6 +100,7 @@
   logic [1:0]   buf_committed;
   logic [1:0]   buf_ended;
   logic         load_next_buf;
+  logic         order_error;
   logic         commit_valid;
   logic         commit_buf;
   logic         end_valid;
@@ -127,6 +128,7 @@
     .buf_committed   (buf_committed),
     .buf_ended       (buf_ended),
     .load_next_buf   (load_next_buf),
+    .order_error     (order_error),
     .commit_valid    (commit_valid),
     .commit_buf      (commit_buf),
     .end_valid       (end_valid),
@@ -389,6 +391,7 @@
     .buf_committed   (buf_committed),
     .buf_ended       (buf_ended),
     .load_next_buf   (load_next_buf),
+    .order_error     (order_error),
     .queue_count     (queue_count),
     .rob_count       (rob_count),
     .repair_count    (repair_count),
