diff -ru a/rtl/sfg_merge.sv b/rtl/sfg_merge.sv
--- a/rtl/sfg_merge.sv
+++ b/rtl/sfg_merge.sv
@@ -60,6 +60,7 @@
   logic [40:0] next_entry;
   logic out_clk;
   logic [39:0] out_values;
+  logic out_first;
 
   assign queue_reset = core_reset | merge_reset;
 
@@ -242,8 +243,20 @@
     end
   end
 
-  // Widen each 10-bit value to its 16-bit lane
-  for (genvar k = 0; k < 4; k++) begin : g_lane
+  // Mark the first beat of each window.
+  // The register says whether the next valid beat starts a window. It stays on the ungated clock,
+  // as out_valid and out_last do, so that a spare flop on their leaf can take it in a metal-only change.
+  always_ff @(posedge core_clk) begin
+    if (queue_reset)
+      out_first <= 1'b1;
+    else if (out_valid)
+      out_first <= out_last;
+  end
+
+  // Widen each 10-bit value to its 16-bit lane, with the window's first beat in bit 15 of lane 0
+  assign out_data[15:0] = {out_first, 5'd0, out_values[9:0]};
+
+  for (genvar k = 1; k < 4; k++) begin : g_lane
     assign out_data[16 * k +: 16] = {6'd0, out_values[10 * k +: 10]};
   end
 
@@ -282,5 +295,11 @@
   a_last_direct: assert property (@(posedge core_clk) disable iff (queue_reset !== 1'b0)
                                   !(push && push_entry[40]))
     else $error("a window's last position was delayed in the FIFO");
+  a_first_after_last: assert property (@(posedge core_clk) disable iff (queue_reset !== 1'b0)
+                                       out_valid && out_last |=> out_first)
+    else $error("the beat after a window's last beat is not marked as a window's first");
+  a_first_once: assert property (@(posedge core_clk) disable iff (queue_reset !== 1'b0)
+                                 out_valid && !out_last |=> !out_first)
+    else $error("a beat inside a window is marked as a window's first");
 
 endmodule
