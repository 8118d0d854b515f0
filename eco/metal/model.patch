diff -u a/model/sfg_model_pkg.sv b/model/sfg_model_pkg.sv
--- a/model/sfg_model_pkg.sv
+++ b/model/sfg_model_pkg.sv
@@ -230,13 +230,21 @@
     return f;
   endfunction
 
-  // Output word of position p on out_data
+  // Window-start flag of position p. A core reset drops whole windows, so the
+  // first beat after one is position 0 of the next window, as after out_last.
+  function automatic logic sfg_model_window_start(input int unsigned p);
+    /*verilator no_inline_task*/
+    return p == 0;
+  endfunction
+
+  // Output word of position p on out_data, with the window-start flag in bit 15
   function automatic logic [63:0] sfg_model_out_data(input result_t o, input int unsigned p);
     /*verilator no_inline_task*/
     logic [63:0] word;
 
     for (int k = 0; k < 4; k++)
       word[16 * k +: 16] = {6'b000000, o[p][k]};
+    word[15] = sfg_model_window_start(p);
     return word;
   endfunction
 
diff -u a/tests/sfg_model_check.sv b/tests/sfg_model_check.sv
--- a/tests/sfg_model_check.sv
+++ b/tests/sfg_model_check.sv
@@ -216,6 +216,16 @@
       errors++;
     record("output and bank words", errors);
 
+    // Check the window-start flag on the first, second and last positions
+    errors = 0;
+    if (sfg_model_out_data(o, 0) != 64'h03fc_03fd_03fe_83ff)
+      errors++;
+    if (sfg_model_out_data(o, 1) != 64'h03f8_03f9_03fa_03fb)
+      errors++;
+    if (sfg_model_out_data(o, 143) != 64'h01c0_01c1_01c2_01c3)
+      errors++;
+    record("window-start flag", errors);
+
     // Report
     $display("%0d passed, %0d failed", passed, failed);
     if (failed != 0)
