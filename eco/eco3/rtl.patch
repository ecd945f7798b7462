diff -ru a/rtl/cayenne.sv b/rtl/cayenne.sv
--- a/rtl/cayenne.sv	2026-12-23 07:59:22.036928735 +0000
+++ b/rtl/cayenne.sv	2026-12-23 07:59:22.202248288 +0000
@@ -144,7 +144,7 @@
   logic                        front_idle;
   logic [15:0]                 discarded_gray;
   logic [15:0]                 occasions_gray;
-  logic [8:0]                  result;
+  logic [9:0]                  result;
   logic [15:0]                 framing_errors_gray;
   logic [15:0]                 overflows_gray;
 
diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv	2026-12-23 07:59:22.035744949 +0000
+++ b/rtl/cfg_regs.sv	2026-12-23 07:59:22.207153720 +0000
@@ -53,7 +53,7 @@
   input  logic         smp_reset_level,
   input  logic [15:0]  discarded_gray,
   input  logic [15:0]  occasions_gray,
-  input  logic [8:0]   result,
+  input  logic [9:0]   result,
   input  logic [15:0]  framing_errors_gray,
   input  logic [15:0]  overflows_gray
 );
@@ -78,7 +78,7 @@
   localparam logic [13:0] WORD_DISCARDED = 14'h00E;
   localparam logic [13:0] WORD_OCCASIONS = 14'h00F;
 
-  localparam logic [31:0] ID_VALUE = 32'hCA5E0110 + 32'(KERNEL_TAPS);
+  localparam logic [31:0] ID_VALUE = 32'hCA5E0130 + 32'(KERNEL_TAPS);
 
   initial assert (KERNEL_TAPS >= 1 && KERNEL_TAPS <= 3);
 
@@ -101,8 +101,8 @@
   logic [15:0] occasions_seen;
   logic [15:0] framing_errors_seen;
   logic [15:0] overflows_seen;
-  logic [8:0] result_sync;
-  logic [8:0] result_seen;
+  logic [9:0] result_sync;
+  logic [9:0] result_seen;
 
   sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_engine_idle_sync (
     .clk   (clk),
@@ -144,7 +144,7 @@
   // A core reset clears the result flops asynchronously, and unequal reset
   // arrival can leave a mixed value in the synchronizer one cycle before the
   // core reset level is seen. The held copy is cleared while it is seen.
-  sync_2ff #(.WIDTH(9), .RESET_VALUE(9'h000)) u_result_sync (
+  sync_2ff #(.WIDTH(10), .RESET_VALUE(10'h000)) u_result_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (result),
@@ -153,9 +153,9 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      result_seen <= 9'h000;
+      result_seen <= 10'h000;
     end else begin
-      result_seen <= core_reset_seen ? 9'h000 : result_sync;
+      result_seen <= core_reset_seen ? 10'h000 : result_sync;
     end
   end
 
@@ -330,7 +330,7 @@
         access_error = is_write && !engine_writable;
       end
       WORD_RESULT: begin
-        read_value = {20'h0, result_seen[8:5], 3'h0, result_seen[4:0]};
+        read_value = {20'h0, result_seen[8:5], 2'h0, result_seen[9], result_seen[4:0]};
         access_error = is_write || core_reset_seen;
       end
       WORD_FRAMING_ERRORS: begin
diff -ru a/rtl/peak_search.sv b/rtl/peak_search.sv
--- a/rtl/peak_search.sv	2026-12-23 07:59:22.036145619 +0000
+++ b/rtl/peak_search.sv	2026-12-23 07:59:22.204305679 +0000
@@ -29,6 +29,7 @@
   output logic         rq_push,
   output logic [63:0]  rq_data,
   input  logic         rq_full,
+  output logic         rq_wait,
 
   output logic [8:0]   peak_delay,
   output logic [31:0]  peak_gain,
@@ -145,6 +146,8 @@
   end
 
   assign rq_push = step_q == STEP_REPORT && !rq_full;
+  // the report waits for room in the queue
+  assign rq_wait = step_q == STEP_REPORT && rq_full;
   assign post_done = (step_q == STEP_DECIDE && !found_q) || rq_push;
   assign post_found = found_q;
 
diff -ru a/rtl/seq_ctrl.sv b/rtl/seq_ctrl.sv
--- a/rtl/seq_ctrl.sv	2026-12-23 07:59:22.035804040 +0000
+++ b/rtl/seq_ctrl.sv	2026-12-23 07:59:22.205140071 +0000
@@ -14,7 +14,8 @@
   output logic         engine_idle,
   output logic [15:0]  discarded_gray,
   output logic [15:0]  occasions_gray,
-  output logic [8:0]   result,
+  output logic [9:0]   result,
+  input  logic         rq_wait,
 
   output logic         load_start,
   output logic         load_abort,
@@ -58,6 +59,7 @@
   logic [15:0] occasions_next;
   logic        rebuild_busy;
   logic        occasion_end;
+  logic        waited;
 
   // The release flop blocks a second decision on the same symbol, because
   // sym_ready only falls in the cycle after the release pulse.
@@ -176,11 +178,24 @@
   // threshold, and users counts to 8, one bit beyond the user index.
   assign occasion_end = state == S_POST && post_done && (!post_found || last_user);
 
+  // An occasion waited if one of its reports found the report queue full for
+  // at least one cycle. The last report is pushed after any wait, so the flag
+  // is complete when the occasion ends.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      result <= 9'd0;
+      waited <= 1'b0;
+    end else if (occasion_start) begin
+      waited <= 1'b0;
+    end else if (rq_wait) begin
+      waited <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result <= 10'd0;
     end else if (occasion_end) begin
-      result <= {occasion_num, !post_found, {1'b0, user_idx} + {3'd0, post_found}};
+      result <= {waited, occasion_num, !post_found, {1'b0, user_idx} + {3'd0, post_found}};
     end
   end
 
diff -ru a/rtl/sic_core.sv b/rtl/sic_core.sv
--- a/rtl/sic_core.sv	2026-12-23 07:59:22.036522455 +0000
+++ b/rtl/sic_core.sv	2026-12-23 07:59:22.203740862 +0000
@@ -35,7 +35,7 @@
   output logic         engine_idle,
   output logic [15:0]  discarded_gray,
   output logic [15:0]  occasions_gray,
-  output logic [8:0]   result,
+  output logic [9:0]   result,
 
   output logic         rpt_valid,
   input  logic         rpt_ready,
@@ -69,6 +69,7 @@
   logic         rq_push;
   logic [63:0]  rq_data;
   logic         rq_full;
+  logic         rq_wait;
 
   logic [8:0]   peak_delay;
   logic [31:0]  peak_gain;
@@ -101,6 +102,7 @@
     .discarded_gray     (discarded_gray),
     .occasions_gray     (occasions_gray),
     .result             (result),
+    .rq_wait            (rq_wait),
     .load_start         (load_start),
     .load_abort         (load_abort),
     .fwd_start          (fwd_start),
@@ -176,6 +178,7 @@
     .rq_push      (rq_push),
     .rq_data      (rq_data),
     .rq_full      (rq_full),
+    .rq_wait      (rq_wait),
     .peak_delay   (peak_delay),
     .peak_gain    (peak_gain),
     .peak_kernel  (peak_kernel)
