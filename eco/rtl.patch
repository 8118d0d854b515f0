diff -ru a/rtl/sfg_scheduler.sv b/rtl/sfg_scheduler.sv
--- a/rtl/sfg_scheduler.sv
+++ b/rtl/sfg_scheduler.sv
@@ -11,6 +11,7 @@
   input  logic [ENGINES-1:0] window_slot,
 
   output logic [ENGINES-1:0] engine_ready,
+  output logic [ENGINES-1:0] engine_active,
   output logic [ENGINES-1:0] engine_slot,
   output logic [ENGINES-1:0] cmd_valid,
   output logic [2:0]         cmd_pass [ENGINES],
@@ -50,6 +51,17 @@
   localparam int LONGEST_WAIT = (LONGEST_PASS > READY_WAIT + 1) ? LONGEST_PASS : READY_WAIT + 1;
   localparam int COUNT_BITS = $clog2(LONGEST_WAIT);
 
+  // Back-projection 3 runs on after the engine reports ready. Its unit makes its last bank request
+  // in the cycle before this one, counted from its command, and the bank port register of
+  // sfg_engine_ctrl puts the last chip enable in this cycle. The engine's clock stays on for
+  // TAIL_MARGIN cycles more.
+  localparam int BACK_LAST_END = START_DELAY + PASS_CYCLES_BACK_LAST;
+  localparam int TAIL_MARGIN = 16;
+
+  // Countdown loaded when busy falls, READY_WAIT + 1 cycles after the back-projection 3 command,
+  // so that it reaches zero in the cycle after BACK_LAST_END + TAIL_MARGIN
+  localparam int TAIL_WAIT = BACK_LAST_END + TAIL_MARGIN - READY_WAIT;
+
   localparam logic [2:0] LAST_INDEX = 3'd6;
   localparam logic [2:0] WAIT_INDEX = 3'd7;
 
@@ -74,10 +86,15 @@
       3'd3: return COUNT_BITS'(PASS_CYCLES_RESID - 1);
       3'd4: return COUNT_BITS'(PASS_CYCLES_BACK - 1);
       3'd5: return COUNT_BITS'(PASS_CYCLES_RESID - 1);
-      default: return COUNT_BITS'(READY_WAIT);
+      3'd6: return COUNT_BITS'(READY_WAIT);
+      default: return COUNT_BITS'(TAIL_WAIT);
     endcase
   endfunction
 
+  if (TAIL_WAIT < 1 || TAIL_WAIT >= 2 ** COUNT_BITS) begin : g_tail_check
+    $error("sfg_scheduler needs TAIL_WAIT from 1 to %0d, not %0d", 2 ** COUNT_BITS - 1, TAIL_WAIT);
+  end
+
   if (LOAD_TO_INIT_CYCLES < 0) begin : g_init_check
     $error("sfg_scheduler needs LOAD_TO_INIT_CYCLES of 0 or more, not %0d", LOAD_TO_INIT_CYCLES);
   end
@@ -120,23 +137,23 @@
 
     // Step through the passes
     always_ff @(posedge core_clk) begin
-      if (start) begin
-        if (INIT_OFFSET == 1) begin
-          phase <= 3'd1;
-          countdown <= pass_wait(3'd0);
-        end
-        else begin
-          phase <= 3'd0;
-          countdown <= COUNT_BITS'(INIT_OFFSET - 2);
-        end
-      end
-      else if (due) begin
+      if (start)
+        phase <= (INIT_OFFSET == 1) ? 3'd1 : 3'd0;
+      else if (due)
         phase <= (phase == LAST_INDEX) ? WAIT_INDEX : phase + 3'd1;
+    end
+
+    // The countdown times each pass while busy, and after the wait it times the tail of
+    // back-projection 3, during which the engine is ready but still active
+    always_ff @(posedge core_clk) begin
+      if (tile_reset[e])
+        countdown <= '0;
+      else if (start)
+        countdown <= (INIT_OFFSET == 1) ? pass_wait(3'd0) : COUNT_BITS'(INIT_OFFSET - 2);
+      else if (due)
         countdown <= pass_wait(phase);
-      end
-      else if (busy) begin
+      else if (busy || countdown != '0)
         countdown <= countdown - 1'b1;
-      end
     end
 
     always_ff @(posedge core_clk) begin
@@ -151,6 +168,7 @@
     end
 
     assign engine_ready[e] = !busy;
+    assign engine_active[e] = busy || (countdown != '0);
 
     a_start_when_ready: assert property (@(posedge core_clk) disable iff (tile_reset[e] !== 1'b0) start |-> !busy)
       else $error("engine %0d got a window before it was ready", e);
diff -ru a/rtl/sfg_top.sv b/rtl/sfg_top.sv
--- a/rtl/sfg_top.sv
+++ b/rtl/sfg_top.sv
@@ -70,6 +70,7 @@
 
   // Pass commands and settings to the tiles
   logic [ENGINES-1:0] engine_ready;
+  logic [ENGINES-1:0] engine_active;
   logic [ENGINES-1:0] engine_slot;
   logic [ENGINES-1:0] cmd_valid;
   logic [2:0] cmd_pass [ENGINES];
@@ -151,26 +152,27 @@
     reset_replica <= reset_central;
   end
 
-  // Gate each engine's tile and banks while the engine holds no window.
-  // The hold keeps the clock for the frame writes that follow the last load beat, and for the end of
-  // back-projection 3, which runs on after the engine reports ready and while its last results leave.
+  // Gate each engine's tile and banks while the engine holds no window, from the top's own state.
+  // The scheduler keeps an engine active from its window's last beat to 16 cycles after the last bank
+  // enable of back-projection 3; the hold keeps the clock for the frame writes that follow each
+  // load beat and for the units' reset after a tile reset.
   localparam int TILE_CLOCK_HOLD = 16;
 
   for (genvar e = 0; e < ENGINES; e++) begin : g_tile_clock
     logic [$clog2(TILE_CLOCK_HOLD + 1)-1:0] hold;
-    logic active;
+    logic reload;
     logic enable;
 
-    assign active = tile_reset[e] || ld_valid[e] || cmd_valid[e] || !engine_ready[e] || res_valid[e];
+    assign reload = tile_reset[e] || ld_valid[e];
 
     always_ff @(posedge core_clk) begin
-      if (active)
+      if (reload)
         hold <= $bits(hold)'(TILE_CLOCK_HOLD);
       else if (hold != '0)
         hold <= hold - 1'b1;
     end
 
-    assign enable = active || (hold != '0);
+    assign enable = reload || (hold != '0) || engine_active[e];
 
     sfg_clock_gate u_tile_gate (
       .clk      (core_clk),
@@ -241,6 +243,7 @@
     .window_end      (window_end),
     .window_slot     (window_slot),
     .engine_ready    (engine_ready),
+    .engine_active   (engine_active),
     .engine_slot     (engine_slot),
     .cmd_valid       (cmd_valid),
     .cmd_pass        (cmd_pass),
