diff -ru a/rtl/cayenne.sv b/rtl/cayenne.sv
--- a/rtl/cayenne.sv	2026-12-22 21:18:14.356031507 +0000
+++ b/rtl/cayenne.sv	2026-12-22 21:18:14.507977788 +0000
@@ -144,6 +144,7 @@
   logic                        front_idle;
   logic [15:0]                 discarded_gray;
   logic [15:0]                 occasions_gray;
+  logic [8:0]                  result;
   logic [15:0]                 framing_errors_gray;
   logic [15:0]                 overflows_gray;
 
@@ -198,6 +199,7 @@
     .smp_reset_level     (smp_reset_level),
     .discarded_gray      (discarded_gray),
     .occasions_gray      (occasions_gray),
+    .result              (result),
     .framing_errors_gray (framing_errors_gray),
     .overflows_gray      (overflows_gray)
   );
@@ -297,6 +299,7 @@
     .engine_idle    (engine_idle),
     .discarded_gray (discarded_gray),
     .occasions_gray (occasions_gray),
+    .result         (result),
     .rpt_valid      (rpt_valid),
     .rpt_ready      (rpt_ready),
     .rpt_data       (rpt_data)
diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv	2026-12-22 21:18:14.356075709 +0000
+++ b/rtl/cfg_regs.sv	2026-12-22 21:18:14.509618388 +0000
@@ -53,6 +53,7 @@
   input  logic         smp_reset_level,
   input  logic [15:0]  discarded_gray,
   input  logic [15:0]  occasions_gray,
+  input  logic [8:0]   result,
   input  logic [15:0]  framing_errors_gray,
   input  logic [15:0]  overflows_gray
 );
@@ -71,12 +72,13 @@
   localparam logic [13:0] WORD_INV_SCALE = 14'h008;
   localparam logic [13:0] WORD_ALIAS_OFFSET = 14'h009;
   localparam logic [13:0] WORD_GAIN = 14'h00A;
+  localparam logic [13:0] WORD_RESULT = 14'h00B;
   localparam logic [13:0] WORD_FRAMING_ERRORS = 14'h00C;
   localparam logic [13:0] WORD_OVERFLOWS = 14'h00D;
   localparam logic [13:0] WORD_DISCARDED = 14'h00E;
   localparam logic [13:0] WORD_OCCASIONS = 14'h00F;
 
-  localparam logic [31:0] ID_VALUE = 32'hCA5E0100 + 32'(KERNEL_TAPS);
+  localparam logic [31:0] ID_VALUE = 32'hCA5E0110 + 32'(KERNEL_TAPS);
 
   initial assert (KERNEL_TAPS >= 1 && KERNEL_TAPS <= 3);
 
@@ -99,6 +101,8 @@
   logic [15:0] occasions_seen;
   logic [15:0] framing_errors_seen;
   logic [15:0] overflows_seen;
+  logic [8:0] result_sync;
+  logic [8:0] result_seen;
 
   sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_engine_idle_sync (
     .clk   (clk),
@@ -137,6 +141,24 @@
     .q     (ack_seen)
   );
 
+  // A core reset clears the result flops asynchronously, and unequal reset
+  // arrival can leave a mixed value in the synchronizer one cycle before the
+  // core reset level is seen. The held copy is cleared while it is seen.
+  sync_2ff #(.WIDTH(9), .RESET_VALUE(9'h000)) u_result_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (result),
+    .q     (result_sync)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result_seen <= 9'h000;
+    end else begin
+      result_seen <= core_reset_seen ? 9'h000 : result_sync;
+    end
+  end
+
   sync_2ff #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_discarded_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -307,6 +329,10 @@
         read_value = {16'h0, gain};
         access_error = is_write && !engine_writable;
       end
+      WORD_RESULT: begin
+        read_value = {20'h0, result_seen[8:5], 3'h0, result_seen[4:0]};
+        access_error = is_write || core_reset_seen;
+      end
       WORD_FRAMING_ERRORS: begin
         read_value = {16'h0, gray_to_binary(framing_errors_seen)};
         access_error = is_write;
diff -ru a/rtl/seq_ctrl.sv b/rtl/seq_ctrl.sv
--- a/rtl/seq_ctrl.sv	2026-12-22 21:18:14.357004668 +0000
+++ b/rtl/seq_ctrl.sv	2026-12-22 21:18:14.506807567 +0000
@@ -14,6 +14,7 @@
   output logic         engine_idle,
   output logic [15:0]  discarded_gray,
   output logic [15:0]  occasions_gray,
+  output logic [8:0]   result,
 
   output logic         load_start,
   output logic         load_abort,
@@ -56,6 +57,7 @@
   logic [15:0] discarded_next;
   logic [15:0] occasions_next;
   logic        rebuild_busy;
+  logic        occasion_end;
 
   // The release flop blocks a second decision on the same symbol, because
   // sym_ready only falls in the cycle after the release pulse.
@@ -169,6 +171,19 @@
     end
   end
 
+  // result of the last finished occasion
+  // The occasion's last report was made unless a peak was not above the
+  // threshold, and users counts to 8, one bit beyond the user index.
+  assign occasion_end = state == S_POST && post_done && (!post_found || last_user);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result <= 9'd0;
+    end else if (occasion_end) begin
+      result <= {occasion_num, !post_found, {1'b0, user_idx} + {3'd0, post_found}};
+    end
+  end
+
   // rebuild write-back ends long before the next inverse transform
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/sic_core.sv b/rtl/sic_core.sv
--- a/rtl/sic_core.sv	2026-12-22 21:18:14.357051616 +0000
+++ b/rtl/sic_core.sv	2026-12-22 21:18:14.507212535 +0000
@@ -35,6 +35,7 @@
   output logic         engine_idle,
   output logic [15:0]  discarded_gray,
   output logic [15:0]  occasions_gray,
+  output logic [8:0]   result,
 
   output logic         rpt_valid,
   input  logic         rpt_ready,
@@ -99,6 +100,7 @@
     .engine_idle        (engine_idle),
     .discarded_gray     (discarded_gray),
     .occasions_gray     (occasions_gray),
+    .result             (result),
     .load_start         (load_start),
     .load_abort         (load_abort),
     .fwd_start          (fwd_start),
