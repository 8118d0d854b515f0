diff -u a/tb/sfg_tb.sv b/tb/sfg_tb.sv
--- a/tb/sfg_tb.sv
+++ b/tb/sfg_tb.sv
@@ -375,6 +375,106 @@
       note($sformatf("%0d windows out, latency %0d", windows_out, latency));
   endfunction
 
+  // ---------------------------------------------------------------------
+  // Window-start flag
+  // ---------------------------------------------------------------------
+
+  // The bench expects out_data[15] from the port's own history: the next valid
+  // beat starts a window after a beat with out_last and after a core reset.
+  bit flag_start_next = 1'b1;
+  bit flag_expected = 1'b0;
+  bit flag_after_reset = 1'b1;
+  bit flag_after_both = 1'b0;
+  bit flag_reset_taken = 1'b0;
+  bit flag_ring_in_reset = 1'b0;
+  string flag_cause = "the first core reset";
+  longint flag_last_valid = -1;
+  longint flag_window_first = -1;
+  int flag_beat = 0;
+  longint ring_release_edge = -1;
+
+  // Cases reached, for the run's summary
+  longint flag_beats = 0;
+  int flag_starts = 0;
+  int flag_starts_after_reset = 0;
+  int flag_starts_after_both = 0;
+  int flag_starts_back_to_back = 0;
+  int flag_starts_after_gap = 0;
+  longint flag_inner_after_gap = 0;
+  int flag_resets_in_output = 0;
+  int flag_beats_in_core_reset = 0;
+  int flag_inner_in_ring_reset = 0;
+  int flag_inner_after_ring_reset = 0;
+
+  // Note the first core edge after ring_rst_n rises
+  always @(posedge ring_rst_n)
+    ring_release_edge = cycle;
+
+  // Judge out_data[15] on a valid beat, then carry the port's history on
+  function automatic void check_window_flag(input bit in_core_reset, input longint since_fall);
+    if (out_valid === 1'b1) begin
+      flag_expected = flag_start_next;
+      flag_beats++;
+      if (out_data[15] !== flag_expected) begin
+        if (flag_expected)
+          fail($sformatf("out_data[15] %b on the first valid beat after %s, expected 1", out_data[15], flag_cause));
+        else
+          fail($sformatf("out_data[15] %b on beat %0d of the window that started in cycle %0d, expected 0",
+                         out_data[15], flag_beat + 1, flag_window_first));
+      end
+
+      // Count the cases that the run has reached
+      if (flag_expected) begin
+        flag_starts++;
+        if (flag_after_reset)
+          flag_starts_after_reset++;
+        if (flag_after_both)
+          flag_starts_after_both++;
+        if (!flag_after_reset && cycle == flag_last_valid + 1)
+          flag_starts_back_to_back++;
+        else if (!flag_after_reset)
+          flag_starts_after_gap++;
+        flag_window_first = cycle;
+        flag_beat = 0;
+      end
+      else begin
+        flag_beat++;
+        if (cycle != flag_last_valid + 1)
+          flag_inner_after_gap++;
+        if (ring_rst_n !== 1'b1)
+          flag_inner_in_ring_reset++;
+        if (cycle == ring_release_edge)
+          flag_inner_after_ring_reset++;
+      end
+      if (in_core_reset)
+        flag_beats_in_core_reset++;
+
+      flag_start_next = out_last === 1'b1;
+      if (flag_start_next) begin
+        flag_after_reset = 1'b0;
+        flag_after_both = 1'b0;
+        flag_cause = $sformatf("out_last in cycle %0d", cycle);
+      end
+      flag_last_valid = cycle;
+    end
+
+    // From the third edge of a core reset no beat of an old window can follow,
+    // so the next beat starts a window. A window cut there counts as a reset in
+    // mid-output.
+    if (in_core_reset && since_fall >= 3) begin
+      if (!flag_reset_taken && !flag_start_next)
+        flag_resets_in_output++;
+      flag_ring_in_reset = (flag_reset_taken && flag_ring_in_reset) || ring_rst_n !== 1'b1;
+      flag_reset_taken = 1'b1;
+      flag_start_next = 1'b1;
+      flag_after_reset = 1'b1;
+      flag_after_both = flag_ring_in_reset;
+      flag_cause = $sformatf("the core reset from cycle %0d%s", core_fall_edge, flag_ring_in_reset ? " with a ring reset" : "");
+    end
+    else if (!in_core_reset)
+      flag_reset_taken = 1'b0;
+  endfunction
+
   function automatic void check_output(input bit in_core_reset);
     sfg_tb_window window;
     int i;
@@ -408,6 +508,11 @@
     if (out_last !== (out_position == WINDOW_POSITIONS - 1))
       fail($sformatf("window %0d position %0d: out_last %b", window.index, out_position, out_last));
 
+    // Hold the model's flag to the port's history
+    if (sfg_model_window_start(out_position) !== flag_expected)
+      fail($sformatf("window %0d position %0d: the model's window-start flag is %b, the port's history gives %b",
+                     window.index, out_position, sfg_model_window_start(out_position), flag_expected));
+
     out_position++;
     if (out_position == WINDOW_POSITIONS) begin
       finish_window(window);
@@ -519,6 +624,7 @@
         transfer_awaited = 1'b0;
       end
 
+      check_window_flag(in_core_reset, since_fall);
       check_output(in_core_reset);
       check_input(in_core_reset, since_fall);
 
@@ -1510,6 +1616,8 @@
     $display("FIGURE peak_window_cycles %0.1f", average);
     if (average > 166.7)
       fail($sformatf("peak rate %0.1f cycles a window, above 166.7", average));
+    if (flag_starts_back_to_back == 0)
+      fail("no window started in the cycle after out_last");
   endtask
 
   // Resets of each domain, alone and together
@@ -1517,6 +1625,10 @@
     real phases [4] = '{0.13, 0.37, 0.61, 0.89};
     int beats [4] = '{40, 77, -1, 126};
     int tail_offsets [5] = '{118, 184, 249, 251, 266};
+    int leave_positions [4] = '{0, 11, 70, 130};
+    int cut_before;
+    int both_before;
+    int inner_before;
     int target;
 
     start_up(3, 0, 4095);
@@ -1684,10 +1796,98 @@
                        tail_resets_before, BACK_LAST_WRITE, tail_resets_after));
     end
 
+    // Core resets while a window leaves, alone and with a ring reset released
+    // after or before it. Each window after a reset is the next one to be cut.
+    note("core resets while a window leaves");
+    cut_before = flag_resets_in_output;
+    both_before = flag_starts_after_both;
+    send_window(MIXED);
+    for (int r = 0; r < 4; r++)
+      output_reset(leave_positions[r], phases[r], r >= 2, r == 3);
+    drain();
+    if (flag_resets_in_output - cut_before != 4)
+      fail($sformatf("%0d of 4 core resets cut a window's output", flag_resets_in_output - cut_before));
+    if (flag_starts_after_both == both_before)
+      fail("no window started after a core reset with a ring reset");
+
+    // Ring resets while windows leave, which the flag must ignore
+    note("ring resets while windows leave");
+    inner_before = flag_inner_after_ring_reset;
+    send_periodic(4, 205, NATURAL);
+    wait_position(3);
+    for (int r = 0; r < 12; r++) begin
+      ring_reset_pulse(0.07 * r + 0.05, RING_RESET_CYCLES, 1'b0);
+      ring_wait(r % 3);
+    end
+    ring_wait(20);
+    ring_wait_applied();
+    drain();
+    note($sformatf("%0d beats inside a window left in the first cycle after a ring reset",
+                   flag_inner_after_ring_reset - inner_before));
+    if (flag_inner_after_ring_reset == inner_before)
+      fail("no beat inside a window left in the first cycle after a ring reset");
+
     if (windows_lost == 0)
       fail("no window was in flight at any core reset");
   endtask
 
+  // Wait until the beat at position of the window in front has left
+  task automatic wait_position(input int position);
+    longint limit;
+
+    limit = cycle + LATENCY_LIMIT + 400;
+    while (out_position != position + 1 && cycle < limit)
+      @(negedge core_clk);
+    if (out_position != position + 1)
+      fail($sformatf("beat %0d of a window did not leave within %0d cycles", position, LATENCY_LIMIT + 400));
+  endtask
+
+  // Assert core_rst_n in the cycle after the beat at position of the window in
+  // front has left, and ring_rst_n with it if asked, then send one window. With
+  // ring_first the core reset is held until after the ring reset has ended.
+  task automatic output_reset(input int position, input real phase, input bit with_ring, input bit ring_first);
+    wait_position(position);
+    @(posedge core_clk);
+    #(phase * core_period_ns);
+    clear_of_edges();
+    core_rst_n = 1'b0;
+    core_resets++;
+    if (with_ring) begin
+      ring_rst_n = 1'b0;
+      ring_resets++;
+    end
+    note($sformatf("core_rst_n%s low after beat %0d of a window left", with_ring ? " and ring_rst_n" : "", position));
+    fork
+      begin
+        #((ring_first ? CORE_RESET_CYCLES + 50 : CORE_RESET_CYCLES) * core_period_ns);
+        core_rst_n = 1'b1;
+      end
+      begin
+        if (with_ring) begin
+          #(RING_RESET_CYCLES * ring_period_ns);
+          ring_rst_n = 1'b1;
+          ring_contents = RESET_SETTINGS;
+          ring_settings = RESET_SETTINGS;
+        end
+      end
+      begin
+        repeat (3) @(posedge core_clk);
+        abort_load = 1'b1;
+      end
+    join
+
+    // Send the window whose first beat must carry the flag
+    fork
+      send_window(NATURAL);
+      begin
+        if (with_ring) begin
+          ring_wait(20);
+          ring_wait_applied();
+        end
+      end
+    join
+  endtask
+
   // Send one window and assert the core reset so that it reaches the window's
   // tile in cycle offset of back-projection 3. The command is taken at the
   // tile's pins, or from the ports where there are no probes.
@@ -2282,6 +2482,7 @@
       "workload", "half", "peak", "idle": watchdog_cycles = 30000;
       "stalls", "start": watchdog_cycles = 40000;
       "sweep": watchdog_cycles = 700000;
+      "resets": watchdog_cycles = 160000;
       default: watchdog_cycles = 100000;
     endcase
 
@@ -2317,6 +2518,13 @@
       fail("no window came out");
     end
     $display("FIGURE cycles %0d", cycle);
+    $display("sfg_tb: window-start flag checked on %0d beats, %0d starts (%0d after a core reset, %0d with a ring reset, %0d back to back, %0d after a gap), %0d beats after a gap inside a window",
+             flag_beats, flag_starts, flag_starts_after_reset, flag_starts_after_both, flag_starts_back_to_back,
+             flag_starts_after_gap, flag_inner_after_gap);
+    $display("sfg_tb: window-start flag across resets: %0d core resets in mid-output, %0d beats in a core reset, %0d beats inside a window in a ring reset and %0d in the cycle after one",
+             flag_resets_in_output, flag_beats_in_core_reset, flag_inner_in_ring_reset, flag_inner_after_ring_reset);
+    if (flag_starts < windows_out)
+      fail($sformatf("%0d windows out, but only %0d window starts checked", windows_out, flag_starts));
     if (activity_off)
       $display("sfg_tb: bank pins and gated clocks not checked, no pin probes in this build");
     else begin
