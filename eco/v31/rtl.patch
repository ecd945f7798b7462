diff -ru a/rtl/bfly_engine.sv b/rtl/bfly_engine.sv
--- a/rtl/bfly_engine.sv
+++ b/rtl/bfly_engine.sv
@@ -236,7 +236,6 @@
       read_req <= 4'd0;
       buf_rd_en <= 1'b0;
       mp_rd_resid <= 1'b0;
-      mp_rd_ref <= 1'b0;
     end else begin
       read_req[0] <= generate_item & is_bfly & !stage[0];
       read_req[1] <= generate_item & is_bfly & !stage[0];
@@ -244,7 +243,6 @@
       read_req[3] <= generate_item & (is_bfly & stage[0] | is_mult & is_copy & read_parity);
       buf_rd_en <= generate_item & is_load;
       mp_rd_resid <= generate_item & is_mult & !is_copy;
-      mp_rd_ref <= generate_item & is_mult;
 
       // one request per macro and cycle
       for (int macro = 0; macro < 4; macro++) begin
@@ -255,6 +253,15 @@
     end
   end
 
+  // the reference SRAM request takes the reset at a clock edge, as in the rebuilder
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      mp_rd_ref <= 1'b0;
+    end else begin
+      mp_rd_ref <= generate_item & is_mult;
+    end
+  end
+
   always_ff @(posedge clk) begin
     read_addr_even <= read_parity ? read_upper : read_lower;
     read_addr_odd <= read_parity ? read_lower : read_upper;
diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -517,14 +517,20 @@
   // toggle after a short reset. The guard lets that access finish.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      ref_req <= 1'b0;
       guard_count <= 2'd3;
     end else if (core_reset_seen) begin
-      ref_req <= 1'b0;
       guard_count <= 2'd3;
     end else if (guard_count != 2'd0) begin
       guard_count <= guard_count - 2'd1;
-    end else if (ref_launch) begin
+    end
+  end
+
+  // The request takes the cfg reset at a clock edge, so that a cfg reset can
+  // never raise the core's reference request between edges.
+  always_ff @(posedge clk) begin
+    if (!rst_n || core_reset_seen) begin
+      ref_req <= 1'b0;
+    end else if (guard_count == 2'd0 && ref_launch) begin
       ref_req <= !ref_req;
     end
   end
diff -ru a/rtl/rebuilder.sv b/rtl/rebuilder.sv
--- a/rtl/rebuilder.sv
+++ b/rtl/rebuilder.sv
@@ -106,7 +106,8 @@
   logic [4:0]  ref_quiet_q;
   logic        ref_new;
   logic        ref_go;
-  logic [2:0]  ref_pend_q;
+  logic        ref_go_q;
+  logic [3:0]  ref_pend_q;
   logic        ref_refused_q;
 
   function automatic logic [15:0] sat16(input logic signed [20:0] value);
@@ -128,9 +129,7 @@
     if (!rst_n) begin
       active_q <= 1'b0;
       count_q <= '0;
-      ref_run_q <= 1'b0;
       wr_run_q <= 1'b0;
-      ref_bin_q <= '0;
     end else begin
       if (rb_start) begin
         active_q <= 1'b1;
@@ -142,6 +141,24 @@
         active_q <= 1'b0;
       end
 
+
+      if (active_q && count_q == COUNT_WRITE_FIRST) begin
+        wr_run_q <= 1'b1;
+      end
+      if (rb_done) begin
+        wr_run_q <= 1'b0;
+      end
+    end
+  end
+
+  // Flops that form the reference SRAM requests take the reset at a clock edge. An
+  // asynchronous clear would change the macro's input flops inside an edge's window,
+  // and a reset that keeps the reference could then write a mixed word.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ref_run_q <= 1'b0;
+      ref_bin_q <= '0;
+    end else begin
       if (prelude) begin
         ref_run_q <= 1'b1;
         ref_bin_q <= start_bin;
@@ -151,13 +168,6 @@
       if (ref_run_q && count_q == COUNT_REF_LAST) begin
         ref_run_q <= 1'b0;
       end
-
-      if (active_q && count_q == COUNT_WRITE_FIRST) begin
-        wr_run_q <= 1'b1;
-      end
-      if (rb_done) begin
-        wr_run_q <= 1'b0;
-      end
     end
   end
 
@@ -277,7 +287,6 @@
   // reference access from the host
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      ref_seen_q <= 1'b0;
       ref_quiet_q <= '0;
       ref_pend_q <= '0;
       ref_refused_q <= 1'b0;
@@ -285,15 +294,14 @@
       ref_err <= 1'b0;
       ref_rdata <= '0;
     end else begin
-      ref_seen_q <= ref_req;
       if (!ref_quiet_q[4]) begin
         ref_quiet_q <= ref_quiet_q + 5'd1;
       end
-      ref_pend_q <= {ref_pend_q[1:0], ref_new};
+      ref_pend_q <= {ref_pend_q[2:0], ref_new};
       if (ref_new) begin
         ref_refused_q <= !engine_idle;
       end
-      if (ref_pend_q[2]) begin
+      if (ref_pend_q[3]) begin
         ref_ack <= !ref_ack;
         ref_err <= ref_refused_q;
         if (!ref_we && !ref_refused_q) begin
@@ -303,6 +311,18 @@
     end
   end
 
+  // A reset asserting at an edge can only clear ref_go, never raise it, because the
+  // toggle's copy takes the reset at the edge. The request flop then gives the
+  // macro the whole access or none.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ref_seen_q <= 1'b0;
+    end else begin
+      ref_seen_q <= ref_req;
+    end
+    ref_go_q <= ref_go;
+  end
+
   // Requests are only tracked for sixteen cycles after reset. The host side sees
   // the stretched core reset level within that time and returns its toggle to 0;
   // acting on that change would answer its next access with stale data.
@@ -314,8 +334,8 @@
   assign resid_rd_word = rd_run ? count_q[8:1] : mp_bin[8:1];
   assign resid_wr_word = wr_run_q ? wr_bin[8:1] : mp_copy_bin[8:1];
   assign resid_wr_data = wr_run_q ? wdata_q : mp_copy_data;
-  assign ref_rd_bank = ref_run_q ? ref_bin_q[0] : ref_go ? ref_addr[0] : mp_bin[0];
-  assign ref_rd_word = ref_run_q ? ref_bin_q[8:1] : ref_go ? ref_addr[8:1] : mp_bin[8:1];
+  assign ref_rd_bank = ref_run_q ? ref_bin_q[0] : ref_go_q ? ref_addr[0] : mp_bin[0];
+  assign ref_rd_word = ref_run_q ? ref_bin_q[8:1] : ref_go_q ? ref_addr[8:1] : mp_bin[8:1];
 
   for (genvar b = 0; b < 2; b++) begin : g_bank
     logic rebuild_rd;
@@ -331,8 +351,8 @@
     assign resid_rd_req[b] = rebuild_rd || engine_rd;
     assign resid_wr_req[b] = rebuild_wr || engine_wr;
     assign ref_rd_req[b] = (ref_run_q && ref_bin_q[0] == 1'(b)) || (mp_rd_ref && mp_bin[0] == 1'(b))
-                         || (ref_go && !ref_we && ref_addr[0] == 1'(b));
-    assign ref_wr_req[b] = ref_go && ref_we && ref_addr[0] == 1'(b);
+                         || (ref_go_q && !ref_we && ref_addr[0] == 1'(b));
+    assign ref_wr_req[b] = ref_go_q && ref_we && ref_addr[0] == 1'(b);
 
     always_ff @(posedge clk) begin
       assert (at_most_one({rebuild_rd, rebuild_wr, engine_rd, engine_wr}));
@@ -396,7 +416,7 @@
   always_ff @(posedge clk) begin
     assert (!(rd_run && mp_rd_resid));
     assert (!(wr_run_q && mp_copy_we));
-    assert (at_most_one({1'b0, ref_run_q, mp_rd_ref, ref_go}));
+    assert (!rst_n || at_most_one({1'b0, ref_run_q, mp_rd_ref, ref_go_q}));
   end
 
 endmodule
diff -ru a/rtl/sram_1p_256x32.sv b/rtl/sram_1p_256x32.sv
--- a/rtl/sram_1p_256x32.sv
+++ b/rtl/sram_1p_256x32.sv
@@ -75,8 +75,9 @@
     end
   end
 
+  // Requests that take their reset at an edge are unknown before the first one.
   always_ff @(posedge clk) begin
-    assert (!(rd_req && wr_req));
+    assert (!(rd_req === 1'b1 && wr_req === 1'b1));
   end
 
 endmodule
