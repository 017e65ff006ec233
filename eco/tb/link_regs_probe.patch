--- /dev/null
+++ b/tb/link_regs_probe.sv
@@ -0,0 +1,29 @@
+// Bench helpers that reach into the RTL, for the builds of the patched RTL alone
+// (make sim-eco and sim4-eco). Sign-off's bench takes no file that looks inside
+// the design, and a netlist has none of these names.
+
+// preset of link 0's OVERFLOW_COUNT for the run flag_saturated
+module overflow_count_preset;
+  initial mtr_tb.preset_present = 1;
+
+  always @(posedge mtr_tb.preset_request) begin
+    @(negedge mtr_tb.core_clk);
+    force mtr_tb.dut.u_link0.u_regs.overflow_count = mtr_tb.preset_value;
+    #0.1;
+    release mtr_tb.dut.u_link0.u_regs.overflow_count;
+    mtr_tb.preset_request = 0;
+  end
+endmodule
+
+// overflow_seen of every link, which must be known once the first reset is over
+module overflow_seen_watch (
+  input logic clk,
+  input logic flag
+);
+  always @(negedge clk)
+    if (mtr_tb.x_watch && $isunknown(flag))
+      $error("overflow_seen unknown after reset in %m");
+endmodule
+
+bind mtr_tb overflow_count_preset u_overflow_count_preset ();
+bind link_regs overflow_seen_watch u_overflow_seen_watch (.clk(clk), .flag(overflow_seen));
