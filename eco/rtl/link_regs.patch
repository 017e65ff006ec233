--- a/rtl/link/link_regs.sv
+++ b/rtl/link/link_regs.sv
@@ -149,6 +149,13 @@
     end
   end
 
+  // sticky loss flag, cleared with the overflow counter
+  logic overflow_seen;
+
+  always_ff @(posedge clk) begin
+    overflow_seen <= rst_n & ((overflow_add != 7'd0) | (overflow_seen & ~clear_overflow));
+  end
+
   // histogram reads go to the lane of addr[7]
   assign hist_rd_req  = {2{req_q & ~we_q & hist_space}} & {addr_q[7], ~addr_q[7]};
   assign hist_rd_bin  = addr_q[6:1];
@@ -166,7 +173,7 @@
       plain_data = {2'd0, timeout_limit};
     end
     if (select[2]) begin
-      plain_data = {21'd0, status_fifo_level, 1'b0, status_fifo_empty, status_bist_mode, status_ready};
+      plain_data = {21'd0, status_fifo_level, overflow_seen, status_fifo_empty, status_bist_mode, status_ready};
     end
     if (select[3]) begin
       plain_data = drop_count;
