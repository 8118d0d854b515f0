diff --git a/tb/sfg_tb.sv b/tb/sfg_tb.sv
index f163eb0..d86a52b 100644
--- a/tb/sfg_tb.sv
+++ b/tb/sfg_tb.sv
@@ -639,6 +639,32 @@ module sfg_tb;
   longint gate_cycles_checked = 0;
   longint gate_edges = 0;
   int gates_missing = 0;
+
+  // Engine gate terms: cycles in a row with core_rst and ld_valid low at the
+  // tile, and the scheduler's busy state and countdown tail, which the pass
+  // commands time. Busy runs from the init command to cycle 117 of
+  // back-projection 3, and the tail from cycle 118 to 266.
+  localparam int TILE_HOLD = 16;
+  localparam int BUSY_LAST = 117;
+  localparam int TAIL_LAST = 266;
+  localparam int BACK_LAST_CODE = 5;
+  localparam int BACK_LAST_WRITE = 250;
+  int reload_quiet [ENGINES] = '{default: 0};
+  bit window_busy [ENGINES] = '{default: 1'b0};
+  longint busy_last [ENGINES] = '{default: -1};
+  longint tail_last [ENGINES] = '{default: -1};
+  longint back_last_start [ENGINES] = '{default: -1};
+  int quiet_before [ENGINES] = '{default: 0};
+  bit busy_before [ENGINES] = '{default: 1'b0};
+  bit tail_before [ENGINES] = '{default: 1'b0};
+  int needs_before [ENGINES] = '{default: 0};
+  bit idle_before [ENGINES] = '{default: 1'b0};
+  longint tile_gate_edges = 0;
+  int tile_gates_missing = 0;
+  longint cover_cycles_checked = 0;
+  longint quiet_cycles_checked = 0;
+  int tail_resets_before = 0;
+  int tail_resets_after = 0;
   bit probes_counted = 1'b0;
   bit activity_off = 1'b0;
   bit tile_pins_probed = 1'b0;
@@ -677,14 +703,19 @@ module sfg_tb;
         if (bank_probes[BANKS * e + b] != 1)
           fail($sformatf("bank u_%s_%0d has %0d pin probes", BANK_NAMES[b], e, bank_probes[BANKS * e + b]));
       end
-      for (int g = 0; g < GATES; g++) begin
+      for (int g = 0; g < TILE_GATE; g++) begin
         if (gate_probes[GATES * e + g] != 1)
           gates_missing++;
       end
+      if (gate_probes[GATES * e + TILE_GATE] != 1)
+        tile_gates_missing++;
     end
     if (gates_missing != 0)
       note($sformatf("%0d of %0d engine clock gates not found by name, so their gated clocks are not checked in this run",
-                     gates_missing, ENGINES * GATES));
+                     gates_missing, ENGINES * TILE_GATE));
+    if (tile_gates_missing != 0)
+      note($sformatf("%0d of %0d tile clock gates (g_tile_clock[t].u_tile_gate) not found by name, so their gated clocks and the cover check are not checked in this run",
+                     tile_gates_missing, ENGINES));
 
     // Every unit has exactly one register check, or a flattened design none
     probes = 0;
@@ -704,6 +735,107 @@ module sfg_tb;
     end
   endfunction
 
+  // Names of the needs in a mask: banks in bits 0 to 4, unit gates 5 to 7, res_valid 8
+  function automatic string needs_text(input int needs);
+    string text;
+
+    text = "";
+    for (int b = 0; b < BANKS; b++) begin
+      if (needs[b])
+        text = {text, " u_", BANK_NAMES[b], " ce_in"};
+    end
+    for (int g = 0; g < RESULT_GATE; g++) begin
+      if (needs[BANKS + g])
+        text = {text, " ", GATE_NAMES[g], " enable"};
+    end
+    if (needs[BANKS + RESULT_GATE])
+      text = {text, " res_valid"};
+    return text;
+  endfunction
+
+  // The engine gate must pass every edge that its tile or banks use, and no
+  // tile or bank clock may run once the engine is idle.
+  function automatic void check_tile_clock(input int e, input bit tile_edge, input bit [BANKS-1:0] bank_edges,
+                                           input bit pin_edge);
+    int needs;
+
+    if (gate_probes[GATES * e + TILE_GATE] == 1 && needs_before[e] != 0) begin
+      cover_cycles_checked++;
+      a_tile_clock_covers: assert (tile_edge)
+      else
+        fail($sformatf("engine %0d: u_tile_gate closed in cycle %0d while the tile needs its clock:%s",
+                       e, activity_cycle - 1, needs_text(needs_before[e])));
+    end
+
+    if (idle_before[e]) begin
+      quiet_cycles_checked++;
+      a_idle_tile_quiet: assert (!tile_edge && bank_edges == '0 && !pin_edge)
+      else
+        fail($sformatf("engine %0d: clock edge in idle cycle %0d (%0d cycles without core_rst or ld_valid, no window): gate %b, tile pin %b, banks %b",
+                       e, activity_cycle - 1, quiet_before[e], tile_edge, pin_edge, bank_edges));
+    end
+
+    // Record this cycle's needs for the edge that ends it
+    needs = 0;
+    if (activity_armed[e]) begin
+      for (int b = 0; b < BANKS; b++) begin
+        if (bank_ce[BANKS * e + b] === 1'b1)
+          needs[b] = 1'b1;
+      end
+      for (int g = 0; g <= RESULT_GATE; g++) begin
+        if (gate_probes[GATES * e + g] == 1 && gate_enable[GATES * e + g] === 1'b1)
+          needs[BANKS + g] = 1'b1;
+      end
+    end
+    needs_before[e] = needs;
+    idle_before[e] = 1'b0;
+  endfunction
+
+  // Predict the engine gate from the hold and the scheduler's state in this cycle
+  function automatic bit tile_gate_open(input int e, input bit in_reset, input bit pin_ld, input int pin_cmd);
+    bit busy;
+    bit tail;
+    bit open;
+    longint offset;
+
+    reload_quiet[e] = (in_reset || pin_ld) ? 0 : reload_quiet[e] + 1;
+    if (pin_cmd == PASS_CODES[0]) begin
+      window_busy[e] = 1'b1;
+      busy_last[e] = -1;
+    end
+    if (pin_cmd == BACK_LAST_CODE) begin
+      busy_last[e] = activity_cycle + BUSY_LAST;
+      tail_last[e] = activity_cycle + TAIL_LAST;
+      back_last_start[e] = activity_cycle;
+    end
+    busy = window_busy[e] && (busy_last[e] < 0 || activity_cycle <= busy_last[e]);
+    tail = !busy && activity_cycle <= tail_last[e];
+    open = reload_quiet[e] <= TILE_HOLD || busy || tail;
+    quiet_before[e] = reload_quiet[e];
+    busy_before[e] = busy;
+    tail_before[e] = tail;
+    idle_before[e] = !open;
+
+    // Count core resets that reach the tile in the tail, either side of the last sub 1 write
+    if (in_reset && tail) begin
+      offset = activity_cycle - back_last_start[e];
+      if (offset < BACK_LAST_WRITE)
+        tail_resets_before++;
+      else if (offset > BACK_LAST_WRITE)
+        tail_resets_after++;
+      note($sformatf("engine %0d: core_rst in cycle %0d of back-projection 3, in the tail", e, offset));
+    end
+
+    // A tile reset clears busy and the countdown at the edge that ends the cycle
+    if (in_reset) begin
+      window_busy[e] = 1'b0;
+      busy_last[e] = -1;
+      tail_last[e] = -1;
+      back_last_start[e] = -1;
+    end
+    return open;
+  endfunction
+
   function automatic void check_engine(input int e);
     bit in_reset;
     bit first_after;
@@ -724,6 +856,29 @@ module sfg_tb;
     int offset;
     int slot;
     int moment;
+    bit gate_seen [GATES];
+    bit [BANKS-1:0] bank_edges;
+    bit tile_open;
+    int judged_quiet;
+    bit judged_busy;
+    bit judged_tail;
+    longint judged_back;
+
+    // Take the edges that ended the last cycle, and the engine gate's terms in it
+    judged_quiet = quiet_before[e];
+    judged_busy = busy_before[e];
+    judged_tail = tail_before[e];
+    judged_back = back_last_start[e] < 0 ? -1 : activity_cycle - 1 - back_last_start[e];
+    for (int g = 0; g < GATES; g++) begin
+      gate_seen[g] = gate_pulse[GATES * e + g];
+      gate_pulse[GATES * e + g] = 1'b0;
+    end
+    for (int b = 0; b < BANKS; b++) begin
+      bank_edges[b] = bank_clock_pulse[BANKS * e + b];
+      bank_clock_pulse[BANKS * e + b] = 1'b0;
+    end
+    check_tile_clock(e, gate_seen[TILE_GATE], bank_edges, tile_probes[e] == 1 && tile_clock_pulse[e]);
+    tile_clock_pulse[e] = 1'b0;
 
     // Take this cycle's tile pins from the probe, or else from the prediction
     moment = TIMELINE * e + int'(activity_cycle % TIMELINE);
@@ -753,10 +908,8 @@ module sfg_tb;
       if (in_reset && reset_run[e] >= 2)
         pins_uncertain[e] = 1'b0;
       reset_run[e] = in_reset ? reset_run[e] + 1 : 0;
-      gate_judged[GATES * e + 0] = 1'b0;
-      gate_judged[GATES * e + 1] = 1'b0;
-      gate_judged[GATES * e + 2] = 1'b0;
-      gate_judged[GATES * e + 3] = 1'b0;
+      for (int g = 0; g < GATES; g++)
+        gate_judged[GATES * e + g] = 1'b0;
       return;
     end
 
@@ -778,6 +931,8 @@ module sfg_tb;
       pins_uncertain[e] = 1'b0;
     end
 
+    tile_open = tile_gate_open(e, in_reset, pin_ld, pin_cmd);
+
     // Take a pass command in its cycle 0
     if (rows_apply && pin_cmd >= 0) begin
       slot = pass_start[2 * e + 0] <= pass_start[2 * e + 1] ? 0 : 1;
@@ -794,7 +949,7 @@ module sfg_tb;
       ce_expected[b] = 1'b0;
       we_expected[b] = 1'b0;
     end
-    for (int g = 0; g < GATES; g++)
+    for (int g = 0; g < TILE_GATE; g++)
       gate_now[g] = 1'b0;
     for (int p = 0; p < 2; p++) begin
       if (pass_code[2 * e + p] < 0)
@@ -811,7 +966,7 @@ module sfg_tb;
           we_expected[b] |= write;
         end
       end
-      for (int g = 0; g < GATES; g++)
+      for (int g = 0; g < TILE_GATE; g++)
         gate_now[g] |= pass_gate(pass_code[2 * e + p], g, offset);
     end
     loaded = load_delay[2 * e + 1];
@@ -854,12 +1009,26 @@ module sfg_tb;
 
     // Judge the edge that ended the last cycle, then set up this cycle's
     for (int g = 0; g < GATES; g++) begin
-      gate_open = gate_pulse[GATES * e + g];
-      gate_pulse[GATES * e + g] = 1'b0;
+      gate_open = gate_seen[g];
       if (gate_probes[GATES * e + g] != 1)
         continue;
-      if (gate_open)
+      if (gate_open && g == TILE_GATE)
+        tile_gate_edges++;
+      else if (gate_open)
         gate_edges++;
+      if (g == TILE_GATE) begin
+        if (gate_judged[GATES * e + g]) begin
+          gate_cycles_checked++;
+          if (gate_open != gate_expected[GATES * e + g])
+            fail($sformatf("engine %0d: gate u_tile_gate %s in cycle %0d, expected %s (%0d cycles without core_rst or ld_valid, busy %b, tail %b%s)",
+                           e, gate_open ? "open" : "closed", activity_cycle - 1, gate_expected[GATES * e + g] ? "open" : "closed",
+                           judged_quiet, judged_busy, judged_tail,
+                           judged_back >= 0 ? $sformatf(", cycle %0d of back-projection 3", judged_back) : ""));
+        end
+        gate_expected[GATES * e + g] = tile_open;
+        gate_judged[GATES * e + g] = 1'b1;
+        continue;
+      end
       if (gate_judged[GATES * e + g]) begin
         gate_cycles_checked++;
         if (gate_open != gate_expected[GATES * e + g])
@@ -1281,6 +1450,7 @@ module sfg_tb;
   task automatic run_idle();
     realtime idle_start;
     longint edges_before;
+    longint tile_edges_before;
 
     start_up(3, 16, 4000);
     write_mask(12'hfff);
@@ -1288,6 +1458,7 @@ module sfg_tb;
     wait_core(200);
     idle_start = $realtime;
     edges_before = gate_edges;
+    tile_edges_before = tile_gate_edges;
     wait_core(8000);
     print_power_window("idle", idle_start, $realtime);
 
@@ -1301,6 +1472,15 @@ module sfg_tb;
       if (gate_edges != edges_before)
         fail($sformatf("%0d gated clock edges in the engines' gates during the idle stretch", gate_edges - edges_before));
     end
+    if (activity_off)
+      note("idle tile clocks not checked: no pin probes in this build");
+    else if (tile_gates_missing != 0)
+      note($sformatf("idle tile clocks not checked: %0d tile clock gates not found by name", tile_gates_missing));
+    else begin
+      $display("FIGURE idle_tile_clock_edges %0d", tile_gate_edges - tile_edges_before);
+      if (tile_gate_edges != tile_edges_before)
+        fail($sformatf("%0d edges at the tile clock gates during the idle stretch", tile_gate_edges - tile_edges_before));
+    end
     if (windows_out != 0 || expected.size() != 0)
       fail("output during the idle stretch");
     note("one window after the idle stretch");
@@ -1336,6 +1516,7 @@ module sfg_tb;
   task automatic run_resets();
     real phases [4] = '{0.13, 0.37, 0.61, 0.89};
     int beats [4] = '{40, 77, -1, 126};
+    int tail_offsets [5] = '{118, 184, 249, 251, 266};
     int target;
 
     start_up(3, 0, 4095);
@@ -1485,10 +1666,68 @@ module sfg_tb;
       end
     join
     drain();
+
+    // Core resets in the tail of back-projection 3, before and after its last sub 1 write
+    note("core resets in the tail of back-projection 3");
+    configure(3, 0, 4095);
+    for (int r = 0; r < 5; r++)
+      tail_reset(tail_offsets[r], phases[r % 4]);
+    send_periodic(2, 205, NATURAL);
+    drain();
+    if (activity_off)
+      note("core resets in a back-projection 3 tail not counted: no pin probes in this build");
+    else begin
+      $display("FIGURE tail_resets_before_write %0d", tail_resets_before);
+      $display("FIGURE tail_resets_after_write %0d", tail_resets_after);
+      if (tail_resets_before == 0 || tail_resets_after == 0)
+        fail($sformatf("core resets in a back-projection 3 tail: %0d before cycle %0d and %0d after it, expected some of each",
+                       tail_resets_before, BACK_LAST_WRITE, tail_resets_after));
+    end
+
     if (windows_lost == 0)
       fail("no window was in flight at any core reset");
   endtask
 
+  // Send one window and assert the core reset so that it reaches the window's
+  // tile in cycle offset of back-projection 3. The command is taken at the
+  // tile's pins, or from the ports where there are no probes.
+  task automatic tail_reset(input int offset, input real phase);
+    int count;
+    int engine;
+    longint command;
+
+    // Predict the command from the edge that takes the last beat
+    count = windows_in;
+    fork
+      send_window(MIXED);
+      begin
+        wait (windows_in != count);
+        engine = load_engine;
+        command = activity_cycle + PIN_DELAY + PASS_STARTS[6];
+      end
+    join
+
+    // Wait for the command at the tile
+    if (!activity_off) begin
+      while (back_last_start[engine] < command - 8 && activity_cycle < command + 8)
+        @(posedge core_clk);
+      if (back_last_start[engine] < command - 8) begin
+        fail($sformatf("engine %0d: no back-projection 3 command near cycle %0d", engine, command));
+        return;
+      end
+      command = back_last_start[engine];
+    end
+
+    // Assert core_rst_n after the next edge, so that the checker sees the tile's core_rst six cycles on
+    while (activity_cycle < command + offset - 6)
+      @(posedge core_clk);
+    core_reset_pulse(phase);
+
+    // Keep the stream quiet until the engine gate has closed. A load beat
+    // before then would reload the hold and hide a countdown left running.
+    idle_cycles(40);
+  endtask
+
   task automatic configure_no_wait(input int step, input int clamp_lo, input int clamp_hi);
     settings_t next;
 
@@ -2082,9 +2321,15 @@ module sfg_tb;
       $display("sfg_tb: bank pins and gated clocks not checked, no pin probes in this build");
     else begin
       $display("sfg_tb: bank pins checked in %0d engine cycles, gated clocks in %0d gate cycles (%0d gates unchecked)",
-               bank_cycles_checked, gate_cycles_checked, gates_missing);
+               bank_cycles_checked, gate_cycles_checked, gates_missing + tile_gates_missing);
+      $display("sfg_tb: tile clock open for its tile's needs in %0d engine cycles, tile and bank clocks quiet in %0d idle engine cycles",
+               cover_cycles_checked, quiet_cycles_checked);
       if (bank_cycles_checked == 0)
         fail("no engine cycle had its bank pins checked");
+      if (quiet_cycles_checked == 0)
+        fail("no idle engine cycle had its tile and bank clocks checked");
+      if (cover_cycles_checked == 0 && tile_gates_missing == 0)
+        fail("no engine cycle had its tile clock gate checked against the tile's needs");
     end
     while (rule_faults.size() != 0)
       fail(rule_faults.pop_front());
diff --git a/tb/sfg_tb_pkg.sv b/tb/sfg_tb_pkg.sv
index 8a4ad6d..86f55a3 100644
--- a/tb/sfg_tb_pkg.sv
+++ b/tb/sfg_tb_pkg.sv
@@ -48,28 +48,33 @@ package sfg_tb_pkg;
   localparam int SUB0 = 2;
   localparam int SUB1 = 3;
   localparam int RESID = 4;
-  localparam int GATES = 4;
+  localparam int GATES = 5;
   localparam int INIT_GATE = 0;
   localparam int RESID_GATE = 1;
   localparam int BACK_GATE = 2;
   localparam int RESULT_GATE = 3;
+  localparam int TILE_GATE = 4;
   localparam string BANK_NAMES [BANKS] = '{"frame0", "frame1", "sub0", "sub1", "resid"};
   localparam string GATE_NAMES [GATES] = '{"u_init.u_clock_gate", "u_resid.u_clock_gate", "u_back.u_clock_gate",
-                                            "u_result_gate"};
+                                            "u_result_gate", "u_tile_gate"};
 
   // Pins as the probes bound into the bank macro, the tile and the clock gate
   // cell last saw them; each probe counts itself so that a missing or doubled
   // one shows. Bank b of engine e is entry BANKS * e + b, gate g is GATES * e + g.
+  // A pulse flag records a rising clock edge until the checker takes it.
   int bank_probes [ENGINES * BANKS] = '{default: 0};
   logic bank_ce [ENGINES * BANKS] = '{default: 1'bx};
   logic bank_we [ENGINES * BANKS] = '{default: 1'bx};
   logic [7:0] bank_addr [ENGINES * BANKS] = '{default: 8'bx};
+  bit bank_clock_pulse [ENGINES * BANKS] = '{default: 1'b0};
   int tile_probes [ENGINES] = '{default: 0};
   logic tile_core_rst [ENGINES] = '{default: 1'bx};
   logic tile_ld_valid [ENGINES] = '{default: 1'bx};
   logic tile_cmd_valid [ENGINES] = '{default: 1'bx};
   logic [2:0] tile_cmd_pass [ENGINES] = '{default: 3'bx};
+  bit tile_clock_pulse [ENGINES] = '{default: 1'b0};
   int gate_probes [ENGINES * GATES] = '{default: 0};
+  logic gate_enable [ENGINES * GATES] = '{default: 1'bx};
   bit gate_pulse [ENGINES * GATES] = '{default: 1'b0};
 
   // Position of pattern in text at or after from, or -1
diff --git a/tb/sfg_tb_probes.sv b/tb/sfg_tb_probes.sv
index aeab4f2..8070a93 100644
--- a/tb/sfg_tb_probes.sv
+++ b/tb/sfg_tb_probes.sv
@@ -4,6 +4,7 @@
 module sfg_tb_bank_probe
   import sfg_tb_pkg::*;
 (
+  input logic clk,
   input logic ce_in,
   input logic we_in,
   input logic [7:0] addr_in
@@ -38,12 +39,18 @@ module sfg_tb_bank_probe
     end
   end
 
+  always @(posedge clk) begin
+    if (engine >= 0)
+      bank_clock_pulse[BANKS * engine + bank] = 1'b1;
+  end
+
 endmodule
 
-// Tile u_tile_t: reset, load and pass command pins
+// Tile u_tile_t: clock, reset, load and pass command pins
 module sfg_tb_tile_probe
   import sfg_tb_pkg::*;
 (
+  input logic core_clk,
   input logic core_rst,
   input logic ld_valid,
   input logic cmd_valid,
@@ -72,12 +79,18 @@ module sfg_tb_tile_probe
     end
   end
 
+  always @(posedge core_clk) begin
+    if (engine >= 0)
+      tile_clock_pulse[engine] = 1'b1;
+  end
+
 endmodule
 
-// Clock gate cell: a rising edge of its gated clock
+// Clock gate cell: its enable and a rising edge of its gated clock
 module sfg_tb_gate_probe
   import sfg_tb_pkg::*;
 (
+  input logic ENA,
   input logic GCLK
 );
 
@@ -99,8 +112,19 @@ module sfg_tb_gate_probe
       engine = engine_in_path(path, "u_merge.g_tile[");
       gate = RESULT_GATE;
     end
-    if (engine >= 0)
+    if (find_text(path, "g_tile_clock[") >= 0 && find_text(path, {".", GATE_NAMES[TILE_GATE], "."}) >= 0) begin
+      engine = engine_in_path(path, "g_tile_clock[");
+      gate = TILE_GATE;
+    end
+    if (engine >= 0) begin
       gate_probes[GATES * engine + gate]++;
+      gate_enable[GATES * engine + gate] = ENA;
+    end
+  end
+
+  always @(ENA) begin
+    if (engine >= 0)
+      gate_enable[GATES * engine + gate] = ENA;
   end
 
   always @(posedge GCLK) begin
@@ -112,16 +136,17 @@ endmodule
 
 // Bind the probes wherever the macro, the tile and the cell stand. These keep
 // their names in the RTL and in the netlists, where the wrappers are flattened.
-bind fakeram_256x64 sfg_tb_bank_probe u_tb_bank_probe (.ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
+bind fakeram_256x64 sfg_tb_bank_probe u_tb_bank_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
 
 bind sfg_tile sfg_tb_tile_probe u_tb_tile_probe (
+  .core_clk(core_clk),
   .core_rst(core_rst),
   .ld_valid(ld_valid),
   .cmd_valid(cmd_valid),
   .cmd_pass(cmd_pass)
 );
 
-bind ICGx1_ASAP7_75t_R sfg_tb_gate_probe u_tb_gate_probe (.GCLK(GCLK));
+bind ICGx1_ASAP7_75t_R sfg_tb_gate_probe u_tb_gate_probe (.ENA(ENA), .GCLK(GCLK));
 
 // Initializer u_init: loads of the line buffer and partial sums
 module sfg_tb_load_window_check
