diff -ru a/rtl/sram_1p_256x32.sv b/rtl/sram_1p_256x32.sv
--- a/rtl/sram_1p_256x32.sv
+++ b/rtl/sram_1p_256x32.sv
@@ -21,17 +21,25 @@
   logic        read_done;
 
   // macro input register, no reset
+  // The macro ignores A_ADDR unless A_MEN, and A_DIN and A_BM unless A_WEN as well, so the
+  // address, data and mask hold between the accesses that use them.
   always_ff @(posedge clk) begin
     mem_en    <= rd_req | wr_req;
     mem_write <= wr_req;
     mem_read  <= rd_req;
-    mem_addr  <= wr_req ? wr_addr : rd_addr;
-    mem_din   <= wr_data;
+    if (rd_req || wr_req) begin
+      mem_addr <= wr_req ? wr_addr : rd_addr;
+    end
+    if (wr_req) begin
+      mem_din <= wr_data;
+    end
   end
 
   if (MASKED) begin : g_mask
     always_ff @(posedge clk) begin
-      mem_mask <= wr_mask;
+      if (wr_req) begin
+        mem_mask <= wr_mask;
+      end
     end
   end else begin : g_no_mask
     logic [31:0] mask_unused;
diff -ru a/rtl/sram_2p_256x32.sv b/rtl/sram_2p_256x32.sv
--- a/rtl/sram_2p_256x32.sv
+++ b/rtl/sram_2p_256x32.sv
@@ -20,16 +20,21 @@
   logic        read_done;
 
   // port a input register, no reset
+  // Each port's address and data are read only with its A_MEN or B_MEN, so they hold otherwise.
   always_ff @(posedge wr_clk) begin
-    write_en   <= wr_req;
-    write_addr <= wr_addr;
-    write_data <= wr_data;
+    write_en <= wr_req;
+    if (wr_req) begin
+      write_addr <= wr_addr;
+      write_data <= wr_data;
+    end
   end
 
   // port b input register, no reset
   always_ff @(posedge rd_clk) begin
-    read_en   <= rd_req;
-    read_addr <= rd_addr;
+    read_en <= rd_req;
+    if (rd_req) begin
+      read_addr <= rd_addr;
+    end
   end
 
   RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
