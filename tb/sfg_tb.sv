// Sackville-SFG top-level testbench

module sfg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sfg_model_pkg::*;
  import sfg_tb_pkg::*;

  // Cycles from a window's last beat within which its init may still start
  localparam int INIT_MARGIN = 40;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic out_valid;
  logic [63:0] out_data;
  logic out_last;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_in = 1'b0;
  logic ring_out;
  logic ring_ready;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sfg_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_ready(ring_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period_ns = 0.941;
  real ring_period_ns = 10.0;
  sfg_tb_stimulus stimulus = new(1);

  // Clocks
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;

    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // Start the ring clock off any simple ratio of the core clock's phase. Its
  // halves are whole picoseconds, so that a period of whole core periods stays
  // locked to the core clock.
  initial begin
    int period_ps;

    #3.377;
    forever begin
      period_ps = $rtoi(ring_period_ns * 1000.0 + 0.5);
      #((period_ps / 2) / 1000.0);
      ring_clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0);
      ring_clk = 1'b0;
    end
  end

  // Cycle counts; a process woken by a rising edge reads the index of that edge
  longint cycle = 0;
  longint ring_cycle = 0;

  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  // core_rst_n as the last four edges took it, newest first
  bit port_reset_history [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_edge_time = $realtime;
    for (int i = 3; i > 0; i--)
      port_reset_history[i] = port_reset_history[i - 1];
    port_reset_history[0] = core_rst_n !== 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_edge_time = $realtime;
  end

  // Step off a coming edge of either clock, so that a reset edge never races a clock edge
  task automatic clear_of_edges();
    if (core_edge_time + core_period_ns - $realtime < 0.05 || ring_edge_time + ring_period_ns - $realtime < 0.05)
      #0.1;
  endtask

  // Reporting
  int errors = 0;

  function automatic void note(input string text);
    $display("%10.1f ns  %s", $realtime, text);
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("%10.1f ns  ERROR %s", $realtime, text);
    if (errors == 20) begin
      $display("%10.1f ns  stopping after 20 errors", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Report what the register checks in the units found
  always @(negedge core_clk) begin
    while (rule_faults.size() != 0)
      fail(rule_faults.pop_front());
  end

  // ---------------------------------------------------------------------
  // Settings that the core holds, as far as the bench knows
  // ---------------------------------------------------------------------

  settings_t core_settings = RESET_SETTINGS;
  settings_t pending_settings = RESET_SETTINGS;
  bit settings_pending = 1'b0;

  // Windows that the bench has accepted and not yet seen leave
  sfg_tb_window expected [$];

  // A change is in flight: windows whose init may come after it may take it.
  function automatic void settings_begin(input settings_t next);
    pending_settings = next;
    settings_pending = 1'b1;
    foreach (expected[w]) begin
      if (cycle - expected[w].last_cycle <= INIT_MARGIN)
        expected[w].add_candidate(next);
    end
  endfunction

  // The core is known to hold the pending settings.
  function automatic void settings_end();
    if (settings_pending)
      core_settings = pending_settings;
    settings_pending = 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------

  bit monitor_on = 1'b0;
  longint core_fall_edge = 0;
  longint core_rise_edge = -100;
  bit core_reset_flushed = 1'b1;
  bit settings_awaited = 1'b0;
  longint ring_fall_edge = 0;
  longint ring_rise_edge = -100;
  int core_resets = 0;
  int ring_resets = 0;

  // Core cycle of the first ring edge at which a transfer could start after the resets
  bit transfer_awaited = 1'b0;
  longint transfer_edge = -1;

  // Record the index of the first edge after each reset edge
  always @(negedge core_rst_n) begin
    core_fall_edge = cycle;
    core_reset_flushed = 1'b0;
    transfer_awaited = 1'b1;
    transfer_edge = -1;
  end

  // The core takes the ring's current settings before it accepts a beat.
  always @(posedge core_rst_n) begin
    core_rise_edge = cycle;
    settings_awaited = 1'b1;
    settings_end();
  end

  always @(negedge ring_rst_n) begin
    ring_fall_edge = ring_cycle;
    if (transfer_awaited)
      transfer_edge = -1;
    if (monitor_on)
      settings_begin(RESET_SETTINGS);
  end

  // A request can rise only at a ring edge with both resets over, and the core
  // synchronizes it over two of its own edges before it can take it.
  always @(posedge ring_clk) begin
    if (transfer_awaited && transfer_edge < 0 && core_rst_n === 1'b1 && ring_rst_n === 1'b1
        && ring_ready === 1'b1)
      transfer_edge = cycle;
  end

  always @(posedge ring_rst_n)
    ring_rise_edge = ring_cycle;

  // ---------------------------------------------------------------------
  // Tile pins as the ports predict them
  // ---------------------------------------------------------------------

  // The interface fixes when a beat and a command reach a tile and which tile
  // takes a window. Where a netlist has no tile pins left (a flattened one),
  // the activity checker runs on this prediction, and elsewhere it compares
  // the prediction with the pins.
  localparam int PIN_DELAY = 3;
  localparam int TIMELINE = 2048;
  localparam int PASS_CODES [7] = '{0, 1, 3, 2, 4, 1, 5};
  localparam int PASS_STARTS [7] = '{0, 266, 538, 819, 1091, 1372, 1644};

  longint activity_cycle = 0;
  bit predicted_load [ENGINES * TIMELINE];
  int predicted_beat [ENGINES * TIMELINE];
  int predicted_command [ENGINES * TIMELINE];
  bit pins_uncertain [ENGINES] = '{default: 1'b0};
  int round_robin_last = -1;
  int load_engine = -1;
  bit prediction_lost = 1'b0;

  initial begin
    for (int i = 0; i < ENGINES * TIMELINE; i++) begin
      predicted_load[i] = 1'b0;
      predicted_beat[i] = -1;
      predicted_command[i] = -1;
    end
  end

  function automatic void lose_prediction(input string why);
    if (!prediction_lost)
      note($sformatf("tile pins no longer predicted from the ports: %s", why));
    prediction_lost = 1'b1;
  endfunction

  // Next enabled engine after the last one, with the mask that the core holds
  function automatic int next_engine();
    logic [11:0] mask;

    mask = core_settings.engine_mask;
    if (settings_pending && pending_settings.engine_mask != mask)
      lose_prediction("an engine_mask change was in flight at a first beat");
    for (int step = 1; step <= ENGINES; step++) begin
      if (mask[(round_robin_last + step + ENGINES) % ENGINES])
        return (round_robin_last + step + ENGINES) % ENGINES;
    end
    return -1;
  endfunction

  // A beat taken at this edge reaches its tile's ld pins PIN_DELAY cycles on,
  // and a window's last beat does so in cycle 0 of its init pass. A beat taken
  // as the core reset falls may or may not get there before the reset, so its
  // tile's pins are not judged until that tile is held in reset.
  function automatic void predict_beat(input int beat, input bit in_core_reset);
    longint due;

    if (beat == 0) begin
      load_engine = next_engine();
      round_robin_last = load_engine;
    end
    if (load_engine < 0)
      return;
    if (in_core_reset) begin
      pins_uncertain[load_engine] = 1'b1;
      return;
    end
    due = activity_cycle + PIN_DELAY;
    predicted_load[TIMELINE * load_engine + int'(due % TIMELINE)] = 1'b1;
    predicted_beat[TIMELINE * load_engine + int'(due % TIMELINE)] = beat;
    if (beat == WINDOW_BEATS - 1) begin
      for (int p = 0; p < 7; p++)
        predicted_command[TIMELINE * load_engine + int'((due + PASS_STARTS[p]) % TIMELINE)] = PASS_CODES[p];
    end
  endfunction

  // A core reset drops every window in flight and starts the order at engine 0
  function automatic void predict_reset(input int e);
    for (int i = 0; i < TIMELINE; i++) begin
      predicted_load[TIMELINE * e + i] = 1'b0;
      predicted_beat[TIMELINE * e + i] = -1;
      predicted_command[TIMELINE * e + i] = -1;
    end
    round_robin_last = -1;
    load_engine = -1;
  endfunction

  // ---------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------

  beats_t in_beats;
  int in_count = 0;
  bit in_discard = 1'b0;
  longint in_first_cycle = 0;
  longint last_counted_end = -1;
  int idle_since_end = 0;
  int out_position = 0;

  int windows_in = 0;
  int windows_out = 0;
  int windows_lost = 0;
  int discarded_parts = 0;
  int framing_errors = 0;
  longint beats_accepted = 0;
  longint first_beats [$];

  int latency_reference = -1;
  int latency_min = 0;
  int latency_max = 0;

  function automatic void complete_window();
    sfg_tb_window window;

    window = new();
    window.index = windows_in;
    window.frame = sfg_model_frame(in_beats);
    window.first_cycle = in_first_cycle;
    window.last_cycle = cycle;
    window.add_candidate(core_settings);
    if (settings_pending)
      window.add_candidate(pending_settings);
    expected.push_back(window);
    first_beats.push_back(in_first_cycle);
    last_counted_end = cycle;
    idle_since_end = 0;
    windows_in++;
  endfunction

  function automatic void finish_window(input sfg_tb_window window);
    int latency;

    latency = int'(cycle - window.last_cycle);
    if (latency_reference < 0) begin
      latency_reference = latency;
      latency_min = latency;
      latency_max = latency;
      note($sformatf("window %0d: latency %0d cycles", window.index, latency));
    end
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency != latency_reference)
      fail($sformatf("window %0d: latency %0d cycles, earlier windows %0d", window.index, latency, latency_reference));
    if (latency > LATENCY_LIMIT)
      fail($sformatf("window %0d: latency %0d cycles, above %0d", window.index, latency, LATENCY_LIMIT));
    windows_out++;
    if (windows_out % 8 == 0)
      note($sformatf("%0d windows out, latency %0d", windows_out, latency));
  endfunction

  function automatic void check_output(input bit in_core_reset);
    sfg_tb_window window;
    int i;
    int j;

    if (out_valid !== 1'b1) begin
      if (out_valid !== 1'b0 && !in_core_reset)
        fail("out_valid is unknown");
      return;
    end

    if (expected.size() == 0) begin
      fail("out_valid high with no window outstanding");
      return;
    end

    window = expected[0];
    if (out_position == 0)
      window.compute();

    // Compare the whole word, so the upper six bits of each lane must be zero
    if (!window.check(out_position, out_data) && !window.reported) begin
      window.reported = 1'b1;
      i = 2 + out_position / 12;
      j = 2 + out_position % 12;
      fail($sformatf("window %0d position %0d (i %0d, j %0d): out_data %h, expected %h (%s)",
                     window.index, out_position, i, j, out_data, window.expected_data(out_position),
                     settings_text(window.candidates[0])));
    end

    if (out_last !== (out_position == WINDOW_POSITIONS - 1))
      fail($sformatf("window %0d position %0d: out_last %b", window.index, out_position, out_last));

    out_position++;
    if (out_position == WINDOW_POSITIONS) begin
      finish_window(window);
      void'(expected.pop_front());
      out_position = 0;
    end
  endfunction

  function automatic void check_input(input bit in_core_reset, input longint since_fall);
    bit handshake;

    handshake = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;

    if (!handshake) begin
      idle_since_end++;

      // Only the first beat of a window may wait.
      if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1 && !in_core_reset && core_reset_flushed
          && (in_count != 0 || in_discard))
        fail($sformatf("s_axis_tready low at beat %0d of a window", in_count));
      return;
    end

    if (in_core_reset && since_fall > 2)
      fail($sformatf("beat transferred %0d edges after core_rst_n fell", since_fall));
    beats_accepted++;

    // Beats after a long window, up to the next TLAST
    if (in_discard) begin
      lose_prediction("beats discarded after a long window");
      if (s_axis_tlast === 1'b1)
        in_discard = 1'b0;
      return;
    end

    predict_beat(in_count, in_core_reset);

    // First beat rules
    if (in_count == 0) begin
      in_first_cycle = cycle;
      if (last_counted_end >= 0 && idle_since_end < SPACING_CYCLES)
        fail($sformatf("first beat after %0d cycles without a beat since the previous window's last beat (%0d cycles ago)",
                       idle_since_end, cycle - last_counted_end));
      if (core_settings.engine_mask == 0 && !settings_pending && !in_core_reset)
        fail("first beat accepted while engine_mask is 0");
    end

    in_beats[in_count] = s_axis_tdata;
    if (in_count == WINDOW_BEATS - 1) begin
      complete_window();
      if (s_axis_tlast !== 1'b1) begin
        in_discard = 1'b1;
        framing_errors++;
      end
      in_count = 0;
    end
    else if (s_axis_tlast === 1'b1) begin
      lose_prediction("a part ended early with s_axis_tlast");
      in_count = 0;
      discarded_parts++;
      framing_errors++;
    end
    else begin
      in_count++;
    end
  endfunction

  // Drop everything that a core reset discards
  function automatic void flush_for_reset();
    if (expected.size() != 0 || in_count != 0 || out_position != 0)
      note($sformatf("core reset: %0d windows dropped, %0d beats of a load dropped", expected.size(), in_count));
    windows_lost += expected.size();
    expected.delete();
    out_position = 0;
    in_count = 0;
    in_discard = 1'b0;
    last_counted_end = -1;
    core_reset_flushed = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    bit in_core_reset;
    longint since_fall;
    longint since_rise;

    if (monitor_on) begin
      in_core_reset = core_rst_n !== 1'b1;
      since_fall = cycle - core_fall_edge + 1;
      since_rise = cycle - core_rise_edge + 1;

      // Control outputs known out of reset
      if (!in_core_reset && since_rise > 3 && $isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");

      // Core reset at the ports; it never falls near an edge here, so the
      // synchronizer asserts at the second edge and not at the third.
      if (in_core_reset && since_fall > 2 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready not low %0d edges after core_rst_n fell", since_fall));
      if (in_core_reset && since_fall > 3 && out_valid !== 1'b0)
        fail($sformatf("out_valid not low %0d edges after core_rst_n fell", since_fall));
      if (!in_core_reset && since_rise <= 3 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high %0d edges after core_rst_n rose", since_rise));
      if (settings_awaited && s_axis_tready === 1'b1)
        fail("s_axis_tready high after a core reset before the ring left its own reset");
      if (transfer_awaited && !in_core_reset && s_axis_tready === 1'b1) begin
        if (transfer_edge < 0 || cycle - transfer_edge < 2)
          fail($sformatf("s_axis_tready high %0d edges after core_rst_n rose, before a settings transfer that started after the resets could complete",
                         since_rise));
        transfer_awaited = 1'b0;
      end

      check_output(in_core_reset);
      check_input(in_core_reset, since_fall);

      if (in_core_reset && !core_reset_flushed && since_fall >= 3)
        flush_for_reset();
      if (settings_awaited && !in_core_reset && ring_ready === 1'b1)
        settings_awaited = 1'b0;

      // Every window must be out within the latency limit
      if (expected.size() != 0) begin
        if (cycle - expected[0].last_cycle > LATENCY_LIMIT) begin
          fail($sformatf("window %0d: %0d positions out %0d cycles after its last beat",
                         expected[0].index, out_position, LATENCY_LIMIT));
          void'(expected.pop_front());
          out_position = 0;
        end
      end
    end
  end

  // Ring reset and ready at the ports
  bit ring_monitor_on = 1'b0;

  always @(posedge ring_clk) begin
    longint since_fall;
    longint since_rise;

    if (monitor_on || ring_monitor_on) begin
      since_fall = ring_cycle - ring_fall_edge + 1;
      since_rise = ring_cycle - ring_rise_edge + 1;
      if (ring_rst_n !== 1'b1 && since_fall > 3 && ring_ready !== 1'b0)
        fail($sformatf("ring_ready not low %0d ring edges after ring_rst_n fell", since_fall));
      if (ring_rst_n === 1'b1 && since_rise <= 2 && ring_ready !== 1'b0)
        fail($sformatf("ring_ready high %0d ring edges after ring_rst_n rose", since_rise));
      if (ring_rst_n === 1'b1 && since_rise > 4 && ring_ready !== 1'b1)
        fail($sformatf("ring_ready not high %0d ring edges after ring_rst_n rose", since_rise));
      if (ring_ready === 1'b1 && $isunknown(ring_out))
        fail("ring_out is unknown");
    end
  end

  // ---------------------------------------------------------------------
  // Bank enables and gated clocks of each engine
  // ---------------------------------------------------------------------

  // Row of the specification's table that enables bank in cycle offset of a pass
  function automatic bit pass_row(input int code, input int bank, input int offset, output bit write);
    write = 1'b0;
    case (code)
      0: begin
        if ((bank == FRAME0 || bank == FRAME1) && offset >= 3 && offset <= 256
            && !(offset inside {245, 246, 249, 250, 253, 254}))
          return 1'b1;
        if (bank == SUB0 && offset >= 12 && offset <= 267) begin
          write = 1'b1;
          return 1'b1;
        end
      end
      1, 2: begin
        if (bank == (code == 1 ? SUB0 : SUB1) && offset >= 3 && offset <= 258)
          return 1'b1;
        if (bank == FRAME0 && (offset inside {7, 11, 15, 19, 262, 264, 266, 268}
                               || (offset >= 22 && offset <= 259 && offset % 4 >= 2)))
          return 1'b1;
        if (bank == FRAME1 && (offset inside {9, 13, 17, 21, 263, 265, 267, 269}
                               || (offset >= 24 && offset <= 261 && offset % 4 <= 1)))
          return 1'b1;
        if (bank == RESID && offset >= 11 && offset <= 273 && !(offset <= 24 && offset % 2 == 0)) begin
          write = 1'b1;
          return 1'b1;
        end
      end
      3, 4: begin
        if (bank == RESID && offset >= 3 && offset <= 258)
          return 1'b1;
        if (bank == (code == 3 ? SUB0 : SUB1) && offset >= 23 && offset <= 278)
          return 1'b1;
        if (bank == (code == 3 ? SUB1 : SUB0) && offset >= 27 && offset <= 282) begin
          write = 1'b1;
          return 1'b1;
        end
      end
      5: begin
        if (bank == RESID && offset >= 3 && offset <= 242)
          return 1'b1;
        if (bank == SUB0 && offset >= 23 && offset <= 246)
          return 1'b1;
        if (bank == SUB1 && offset >= 27 && offset <= 250) begin
          write = 1'b1;
          return 1'b1;
        end
      end
      default: ;
    endcase
    return 1'b0;
  endfunction

  // Gate open in cycle offset of a pass
  function automatic bit pass_gate(input int code, input int gate, input int offset);
    case (gate)
      INIT_GATE: return code == 0 && offset >= 1 && offset <= 266;
      RESID_GATE: return (code == 1 || code == 2) && offset >= 1 && offset <= 272;
      BACK_GATE: return ((code == 3 || code == 4) && offset >= 1 && offset <= 281) || (code == 5 && offset >= 1 && offset <= 249);
      default: return code == 5 && offset >= 61 && offset <= 248 && (offset - 27) % 16 >= 2 && (offset - 27) % 16 <= 13;
    endcase
  endfunction

  // Two passes at most are in flight on an engine, the new one and the tail of the last
  int pass_code [2 * ENGINES] = '{default: -1};
  longint pass_start [2 * ENGINES] = '{default: -1};
  bit load_delay [2 * ENGINES] = '{default: 1'b0};
  int load_beat [2 * ENGINES] = '{default: -1};
  int reset_run [ENGINES] = '{default: 0};
  bit activity_armed [ENGINES] = '{default: 1'b0};
  bit gate_expected [GATES * ENGINES] = '{default: 1'b0};
  bit gate_judged [GATES * ENGINES] = '{default: 1'b0};
  longint bank_cycles_checked = 0;
  longint gate_cycles_checked = 0;
  longint gate_edges = 0;
  int gates_missing = 0;
  bit probes_counted = 1'b0;
  bit activity_off = 1'b0;
  bit tile_pins_probed = 1'b0;
  bit rules_off = 1'b0;

  // Every bank and tile has exactly one probe; a gate without one goes unchecked
  function automatic void count_probes();
    int probes;

    probes = 0;
    for (int e = 0; e < ENGINES; e++) begin
      probes += tile_probes[e];
      for (int b = 0; b < BANKS; b++)
        probes += bank_probes[BANKS * e + b];
      for (int g = 0; g < GATES; g++)
        probes += gate_probes[GATES * e + g];
    end
    if (probes == 0) begin
      activity_off = 1'b1;
      rules_off = 1'b1;
      note("no pin probes in this build (tb/sfg_tb_probes.sv left out), so bank enables and gated clocks are not checked");
      return;
    end

    tile_pins_probed = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      if (tile_probes[e] != 1)
        tile_pins_probed = 1'b0;
      if (tile_probes[e] > 1)
        fail($sformatf("tile %0d has %0d pin probes", e, tile_probes[e]));
    end
    if (!tile_pins_probed)
      note("tile pins not found (a flattened netlist), so they are predicted from the ports");
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_probes[BANKS * e + b] != 1)
          fail($sformatf("bank u_%s_%0d has %0d pin probes", BANK_NAMES[b], e, bank_probes[BANKS * e + b]));
      end
      for (int g = 0; g < GATES; g++) begin
        if (gate_probes[GATES * e + g] != 1)
          gates_missing++;
      end
    end
    if (gates_missing != 0)
      note($sformatf("%0d of %0d engine clock gates not found by name, so their gated clocks are not checked in this run",
                     gates_missing, ENGINES * GATES));

    // Every unit has exactly one register check, or a flattened design none
    probes = 0;
    for (int e = 0; e < ENGINES * RULES; e++)
      probes += rule_checks[e];
    if (probes == 0) begin
      rules_off = 1'b1;
      note("engine units not found by name (a flattened design), so their register rules are not checked");
    end
    else begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int r = 0; r < RULES; r++) begin
          if (rule_checks[RULES * e + r] != 1)
            fail($sformatf("engine %0d has %0d checks of the %s", e, rule_checks[RULES * e + r], RULE_NAMES[r]));
        end
      end
    end
  endfunction

  function automatic void check_engine(input int e);
    bit in_reset;
    bit first_after;
    bit rows_apply;
    int rows [BANKS];
    bit ce_expected [BANKS];
    bit we_expected [BANKS];
    bit write;
    bit gate_now [GATES];
    bit gate_open;
    bit loaded;
    bit pin_ld;
    int pin_cmd;
    bit predicted_ld;
    int predicted_cmd;
    int pin_beat;
    int load_address;
    int offset;
    int slot;
    int moment;

    // Take this cycle's tile pins from the probe, or else from the prediction
    moment = TIMELINE * e + int'(activity_cycle % TIMELINE);
    predicted_ld = predicted_load[moment];
    predicted_cmd = predicted_command[moment];
    pin_beat = prediction_lost ? -1 : predicted_beat[moment];
    predicted_load[moment] = 1'b0;
    predicted_beat[moment] = -1;
    predicted_command[moment] = -1;
    if (tile_pins_probed) begin
      in_reset = tile_core_rst[e] === 1'b1;
      pin_ld = tile_ld_valid[e] === 1'b1;
      pin_cmd = tile_cmd_valid[e] === 1'b1 ? int'(tile_cmd_pass[e]) : -1;
      if (activity_armed[e] && in_reset != port_reset_history[3])
        fail($sformatf("tile %0d: core_rst %b, predicted %b from core_rst_n", e, in_reset, port_reset_history[3]));
      if (activity_armed[e] && !prediction_lost && !pins_uncertain[e] && !in_reset
          && (pin_ld != predicted_ld || pin_cmd != predicted_cmd))
        fail($sformatf("tile %0d: ld_valid %b and command %0d, predicted %b and %0d from the ports",
                       e, pin_ld, pin_cmd, predicted_ld, predicted_cmd));
    end
    else begin
      in_reset = port_reset_history[3];
      pin_ld = predicted_ld;
      pin_cmd = predicted_cmd;
    end
    if (!tile_pins_probed && (prediction_lost || pins_uncertain[e])) begin
      if (in_reset && reset_run[e] >= 2)
        pins_uncertain[e] = 1'b0;
      reset_run[e] = in_reset ? reset_run[e] + 1 : 0;
      gate_judged[GATES * e + 0] = 1'b0;
      gate_judged[GATES * e + 1] = 1'b0;
      gate_judged[GATES * e + 2] = 1'b0;
      gate_judged[GATES * e + 3] = 1'b0;
      return;
    end

    // Track the tile's reset: its rows hold for two cycles, and the rules hold again
    // from the second cycle after it falls
    first_after = !in_reset && reset_run[e] > 0;
    reset_run[e] = in_reset ? reset_run[e] + 1 : 0;
    if (reset_run[e] >= 3)
      activity_armed[e] = 1'b1;
    if (!activity_armed[e])
      return;
    rows_apply = !in_reset || reset_run[e] <= 2;
    if (!rows_apply) begin
      pass_code[2 * e] = -1;
      pass_code[2 * e + 1] = -1;
      load_delay[2 * e] = 1'b0;
      load_delay[2 * e + 1] = 1'b0;
      predict_reset(e);
      pins_uncertain[e] = 1'b0;
    end

    // Take a pass command in its cycle 0
    if (rows_apply && pin_cmd >= 0) begin
      slot = pass_start[2 * e + 0] <= pass_start[2 * e + 1] ? 0 : 1;
      if (pass_code[2 * e + slot] >= 0 && activity_cycle - pass_start[2 * e + slot] <= 283)
        fail($sformatf("engine %0d: pass %0d commanded while passes %0d and %0d are still in flight",
                       e, pin_cmd, pass_code[2 * e + 0], pass_code[2 * e + 1]));
      pass_code[2 * e + slot] = pin_cmd;
      pass_start[2 * e + slot] = activity_cycle;
    end

    // Expected enables from the passes in flight and the load
    for (int b = 0; b < BANKS; b++) begin
      rows[b] = 0;
      ce_expected[b] = 1'b0;
      we_expected[b] = 1'b0;
    end
    for (int g = 0; g < GATES; g++)
      gate_now[g] = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (pass_code[2 * e + p] < 0)
        continue;
      offset = int'(activity_cycle - pass_start[2 * e + p]);
      if (offset > 283) begin
        pass_code[2 * e + p] = -1;
        continue;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (pass_row(pass_code[2 * e + p], b, offset, write)) begin
          rows[b]++;
          ce_expected[b] = 1'b1;
          we_expected[b] |= write;
        end
      end
      for (int g = 0; g < GATES; g++)
        gate_now[g] |= pass_gate(pass_code[2 * e + p], g, offset);
    end
    loaded = load_delay[2 * e + 1];
    load_address = load_beat[2 * e + 1];
    if (loaded) begin
      rows[FRAME0]++;
      rows[FRAME1]++;
      ce_expected[FRAME0] = 1'b1;
      ce_expected[FRAME1] = 1'b1;
      we_expected[FRAME0] = 1'b1;
      we_expected[FRAME1] = 1'b1;
    end
    load_delay[2 * e + 1] = load_delay[2 * e + 0];
    load_delay[2 * e + 0] = rows_apply && pin_ld;
    load_beat[2 * e + 1] = load_beat[2 * e + 0];
    load_beat[2 * e + 0] = rows_apply && pin_ld ? pin_beat : -1;

    // Compare the bank pins, all of them low from the third reset cycle
    if (!first_after) begin
      bank_cycles_checked++;
      for (int b = 0; b < BANKS; b++) begin
        if (!rows_apply) begin
          if (bank_ce[BANKS * e + b] !== 1'b0)
            fail($sformatf("u_%s_%0d: ce_in %b in reset cycle %0d of the tile, expected 0",
                           BANK_NAMES[b], e, bank_ce[BANKS * e + b], reset_run[e]));
          continue;
        end
        if (rows[b] > 1)
          fail($sformatf("u_%s_%0d: %0d rows of the pass tables enable it in one cycle", BANK_NAMES[b], e, rows[b]));
        if (b <= FRAME1 && loaded && load_address >= 0 && rows[b] == 1 && bank_addr[BANKS * e + b] !== 8'(load_address))
          fail($sformatf("u_%s_%0d: beat %0d of a window written to address %0d", BANK_NAMES[b], e, load_address,
                         bank_addr[BANKS * e + b]));
        if (bank_ce[BANKS * e + b] !== ce_expected[b] || bank_we[BANKS * e + b] !== we_expected[b])
          fail($sformatf("u_%s_%0d: ce_in %b we_in %b, expected %b %b (passes %0d at cycle %0d, %0d at cycle %0d, load %b)",
                         BANK_NAMES[b], e, bank_ce[BANKS * e + b], bank_we[BANKS * e + b], ce_expected[b], we_expected[b],
                         pass_code[2 * e + 0], activity_cycle - pass_start[2 * e + 0], pass_code[2 * e + 1],
                         activity_cycle - pass_start[2 * e + 1], loaded && b <= FRAME1));
      end
    end

    // Judge the edge that ended the last cycle, then set up this cycle's
    for (int g = 0; g < GATES; g++) begin
      gate_open = gate_pulse[GATES * e + g];
      gate_pulse[GATES * e + g] = 1'b0;
      if (gate_probes[GATES * e + g] != 1)
        continue;
      if (gate_open)
        gate_edges++;
      if (gate_judged[GATES * e + g]) begin
        gate_cycles_checked++;
        if (gate_open != gate_expected[GATES * e + g])
          fail($sformatf("engine %0d: gate %s %s in cycle %0d, expected %s", e, GATE_NAMES[g],
                         gate_open ? "open" : "closed", activity_cycle - 1, gate_expected[GATES * e + g] ? "open" : "closed"));
      end
      if (g != RESULT_GATE && (reset_run[e] >= 2 || first_after)) begin
        gate_expected[GATES * e + g] = 1'b1;
        gate_judged[GATES * e + g] = 1'b1;
      end
      else begin
        gate_expected[GATES * e + g] = rows_apply && gate_now[g];
        gate_judged[GATES * e + g] = !first_after;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    activity_cycle++;
    if (!probes_counted) begin
      probes_counted = 1'b1;
      count_probes();
    end
    for (int e = 0; e < ENGINES && !activity_off; e++)
      check_engine(e);
  end

  // ---------------------------------------------------------------------
  // Input stream driver
  // ---------------------------------------------------------------------

  int gap_percent = 0;
  int gap_max = 1;
  int stall_beat = -1;
  int stall_cycles = 0;
  bit abort_load = 1'b0;
  int load_beats = 0;
  int windows_sent = 0;
  longint driver_cycle = -1;

  // The driver changes its outputs only at falling edges, and learns that a beat
  // was taken from the monitor's count, so that no rising edge sees it race.
  task automatic align_driver();
    if (!(core_clk === 1'b0 && driver_cycle == cycle))
      @(negedge core_clk);
    driver_cycle = cycle;
  endtask

  task automatic idle_cycles(input int count);
    align_driver();
    s_axis_tvalid = 1'b0;
    repeat (count) @(negedge core_clk);
    driver_cycle = cycle;
  endtask

  // Hold one beat until it is taken; return 0 if a reset aborted it
  task automatic put_beat(input logic [127:0] data, input logic last, output bit taken);
    longint accepted_before;

    align_driver();
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    accepted_before = beats_accepted;
    taken = 1'b0;
    forever begin
      @(negedge core_clk);
      driver_cycle = cycle;
      if (beats_accepted != accepted_before) begin
        taken = 1'b1;
        break;
      end
      if (abort_load)
        break;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Send the beats of one window; last_beat -1 sends no TLAST, drop_beat is skipped
  task automatic send_window(input int kind = NATURAL, input int last_beat = WINDOW_BEATS - 1,
                             input int beat_count = WINDOW_BEATS, input int drop_beat = -1);
    bit taken;

    stimulus.make(kind);
    abort_load = 1'b0;
    load_beats = 0;
    windows_sent++;
    for (int n = 0; n < beat_count; n++) begin
      if (n == drop_beat)
        continue;

      // Insert the stall or a random gap
      if (n == stall_beat && stall_cycles > 0)
        idle_cycles(stall_cycles);
      else if (n > 0 && gap_percent > 0 && stimulus.chance(gap_percent))
        idle_cycles(stimulus.range(1, gap_max));

      put_beat(stimulus.beat(n), n == last_beat, taken);
      if (!taken) begin
        abort_load = 1'b0;
        return;
      end
      load_beats = n + 1;
    end
  endtask

  // First beats a fixed number of cycles apart where the block allows
  task automatic send_periodic(input int count, input int period, input int kind = NATURAL);
    longint start;

    for (int w = 0; w < count; w++) begin
      start = cycle;
      send_window(kind);
      while (cycle < start + period)
        @(negedge core_clk);
    end
  endtask

  // The source always valid
  task automatic send_back_to_back(input int count, input int kind = NATURAL);
    for (int w = 0; w < count; w++)
      send_window(kind);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Wait until every accepted window has left
  task automatic drain();
    longint start;

    start = cycle;
    while (expected.size() != 0 && cycle - start < LATENCY_LIMIT + 200)
      @(negedge core_clk);
    wait_core(20);
  endtask

  // Wait until the driver has had beat number beat of window number window taken
  task automatic wait_load(input int window, input int beat);
    while (!(windows_sent > window || (windows_sent == window && load_beats > beat)))
      @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------------
  // Register ring master
  // ---------------------------------------------------------------------

  settings_t ring_contents = RESET_SETTINGS;
  settings_t ring_settings = RESET_SETTINGS;

  // Shift the whole ring; bit 0 goes first and comes back last.
  task automatic ring_shift_word(input logic [41:0] write, output logic [41:0] read,
                                 input bit recirculate = 1'b0, input bit update_level = 1'b0);
    int position;
    int waited;

    position = 0;
    waited = 0;
    read = '0;
    while (position < RING_BITS) begin
      @(negedge ring_clk);
      if (ring_ready === 1'b1) begin
        read[position] = ring_out;
        ring_in = recirculate ? ring_out : write[position];
        ring_shift = 1'b1;
        ring_update = update_level;
        position++;
      end
      else begin
        ring_shift = 1'b0;
        ring_update = 1'b0;
        waited++;
        if (waited > 200) begin
          fail("ring_ready stayed low for 200 ring cycles");
          return;
        end
      end
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_update_pulse();
    int waited;

    waited = 0;
    @(negedge ring_clk);
    while (ring_ready !== 1'b1 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_ready !== 1'b1)
      fail("ring_ready stayed low for 200 ring cycles");
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Read the ring without changing it; the status is taken at the idle edge before
  task automatic ring_read(output logic [41:0] word);
    @(negedge ring_clk);
    ring_shift_word('0, word, 1'b1);
  endtask

  task automatic ring_write(input settings_t next, input bit wait_applied = 1'b1, input bit check_cleared = 1'b0);
    logic [41:0] old;

    ring_shift_word({2'b00, next}, old);
    if (old[39:0] !== ring_contents)
      fail($sformatf("ring shifted out %h, expected %h", old[39:0], ring_contents));
    ring_contents = next;
    ring_write_update(wait_applied, check_cleared);
  endtask

  // Apply what the ring holds
  task automatic ring_write_update(input bit wait_applied = 1'b1, input bit check_cleared = 1'b0);
    bit changed;

    changed = ring_contents[38:0] != ring_settings[38:0];
    settings_begin(ring_contents);
    ring_update_pulse();
    ring_settings = ring_contents;
    if (wait_applied)
      ring_wait_applied(check_cleared && changed);
  endtask

  // Read until settings_applied is 1, at most twice after the first read
  task automatic ring_wait_applied(input bit expect_zero_first = 1'b0);
    logic [41:0] word;
    int reads;

    ring_read(word);
    if (expect_zero_first && word[RING_SETTINGS_APPLIED] !== 1'b0)
      fail("settings_applied read 1 two ring cycles after an update that changed a setting");
    reads = 1;
    while (word[RING_SETTINGS_APPLIED] !== 1'b1 && reads < 3) begin
      ring_read(word);
      reads++;
    end
    if (word[RING_SETTINGS_APPLIED] !== 1'b1)
      fail($sformatf("settings_applied still %b after %0d reads", word[RING_SETTINGS_APPLIED], reads));
    if (word[39:0] !== ring_contents)
      fail($sformatf("ring read back %h, expected %h", word[39:0], ring_contents));
    settings_end();
  endtask

  // Read the ring and compare its fields; -1 leaves a status bit unchecked
  task automatic ring_expect(input int framing_error, input int settings_applied);
    logic [41:0] word;

    ring_read(word);
    if (word[39:0] !== ring_contents)
      fail($sformatf("ring read back %h (%s), expected %h", word[39:0], settings_text(word[39:0]), ring_contents));
    if (framing_error >= 0 && word[RING_FRAMING_ERROR] !== framing_error[0])
      fail($sformatf("framing_error read %b, expected %0d", word[RING_FRAMING_ERROR], framing_error));
    if (settings_applied >= 0 && word[RING_SETTINGS_APPLIED] !== settings_applied[0])
      fail($sformatf("settings_applied read %b, expected %0d", word[RING_SETTINGS_APPLIED], settings_applied));
  endtask

  task automatic ring_wait(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Change the arithmetic settings between windows and wait until the core holds them
  task automatic configure(input int step, input int clamp_lo, input int clamp_hi, input bit check_cleared = 1'b0);
    settings_t next;

    next = ring_contents;
    next.error_clear = 1'b0;
    next.step = 3'(step);
    next.clamp_lo = 12'(clamp_lo);
    next.clamp_hi = 12'(clamp_hi);
    ring_write(next, 1'b1, check_cleared);
    note($sformatf("settings now %s", settings_text(next)));
  endtask

  task automatic write_mask(input logic [11:0] mask, input bit wait_applied = 1'b1);
    settings_t next;

    next = ring_contents;
    next.error_clear = 1'b0;
    next.engine_mask = mask;
    ring_write(next, wait_applied);
  endtask

  // Request one clear of framing_error and wait two rounds of the handshake
  task automatic request_error_clear();
    settings_t next;

    next = ring_contents;
    next.error_clear = 1'b1;
    ring_write(next, 1'b0);
    settings_end();
    ring_wait(30);
  endtask

  // Clear framing_error and read it back as 0
  task automatic clear_framing_error();
    request_error_clear();
    ring_expect(0, 1);
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  // Assert core_rst_n at a fraction of a cycle after an edge, for a number of cycles
  task automatic core_reset_pulse(input real phase, input int cycles = CORE_RESET_CYCLES);
    @(posedge core_clk);
    #(phase * core_period_ns);
    core_rst_n = 1'b0;
    core_resets++;
    note($sformatf("core_rst_n low for %0d cycles at phase %0.2f", cycles, phase));
    fork
      begin
        #(cycles * core_period_ns);
        core_rst_n = 1'b1;
      end
      begin
        // Abort the driver's window once tready is low
        repeat (3) @(posedge core_clk);
        abort_load = 1'b1;
      end
    join
  endtask

  // Assert ring_rst_n, optionally shifting and updating while it is low
  task automatic ring_reset_pulse(input real phase, input int cycles = RING_RESET_CYCLES, input bit junk = 1'b1);
    @(posedge ring_clk);
    #(phase * ring_period_ns);
    ring_rst_n = 1'b0;
    ring_resets++;
    note($sformatf("ring_rst_n low for %0d ring cycles at phase %0.2f", cycles, phase));
    fork
      begin
        #(cycles * ring_period_ns);
        ring_rst_n = 1'b1;
      end
      begin
        // Shift and update while ring_ready is low; all of it must be ignored.
        while (junk && ring_rst_n !== 1'b1) begin
          @(negedge ring_clk);
          if (ring_rst_n !== 1'b1) begin
            ring_shift = stimulus.chance(70);
            ring_update = stimulus.chance(50);
            ring_in = stimulus.chance(50);
          end
        end
      end
    join
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
    ring_contents = RESET_SETTINGS;
    ring_settings = RESET_SETTINGS;
  endtask

  // Both resets from time zero, then the first configuration
  task automatic start_up(input int step = 2, input int clamp_lo = 0, input int clamp_hi = 4095);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES + 2) @(posedge ring_clk);
    monitor_on = 1'b1;
    #(0.31 * ring_period_ns);
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #(0.43 * core_period_ns);
    core_rst_n = 1'b1;
    note("resets released");

    // Wait for the first transfer
    ring_wait(25);
    ring_expect(0, 1);
    if (step != 2 || clamp_lo != 0 || clamp_hi != 4095)
      configure(step, clamp_lo, clamp_hi);
    @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  task automatic print_power_window(input string name, input realtime start_ns, input realtime end_ns);
    $display("FIGURE %s_start_ns %0.1f", name, start_ns);
    $display("FIGURE %s_end_ns %0.1f", name, end_ns);
  endtask

  // Full load, 4K 120 Hz
  task automatic run_workload();
    realtime steady_start;

    start_up();
    note("36 windows, one every 205 cycles");
    send_periodic(12, 205, NATURAL);
    steady_start = $realtime;
    send_periodic(24, 205, NATURAL);
    print_power_window("steady", steady_start, $realtime);
    drain();
  endtask

  // Half rate, 4K 60 Hz
  task automatic run_half();
    realtime steady_start;

    start_up();
    note("20 windows, one every 410 cycles");
    send_periodic(8, 410, NATURAL);
    steady_start = $realtime;
    send_periodic(12, 410, NATURAL);
    print_power_window("steady", steady_start, $realtime);
    drain();
  endtask

  // Blanking: configured, no input
  task automatic run_idle();
    realtime idle_start;
    longint edges_before;

    start_up(3, 16, 4000);
    write_mask(12'hfff);
    note("no input for 8,000 cycles");
    wait_core(200);
    idle_start = $realtime;
    edges_before = gate_edges;
    wait_core(8000);
    print_power_window("idle", idle_start, $realtime);

    // No engine holds a window, so none of its gated clocks may run
    if (activity_off)
      note("idle gated clocks not checked: no pin probes in this build");
    else if (gates_missing != 0)
      note($sformatf("idle gated clocks not checked: %0d engine clock gates not found by name", gates_missing));
    else begin
      $display("FIGURE idle_gated_clock_edges %0d", gate_edges - edges_before);
      if (gate_edges != edges_before)
        fail($sformatf("%0d gated clock edges in the engines' gates during the idle stretch", gate_edges - edges_before));
    end
    if (windows_out != 0 || expected.size() != 0)
      fail("output during the idle stretch");
    note("one window after the idle stretch");
    send_window(NATURAL);
    drain();
  endtask

  // Source always valid from idle
  task automatic run_peak();
    real average;
    int first;
    int last;

    start_up();
    note("32 windows with the source always valid");
    send_back_to_back(32, MIXED);
    drain();

    // Steady state once every engine has had a window
    first = 12;
    last = first_beats.size() - 1;
    if (last - first < 12) begin
      fail($sformatf("only %0d windows taken", first_beats.size()));
      return;
    end
    average = real'(first_beats[last] - first_beats[first]) / real'(last - first);
    $display("FIGURE peak_window_cycles %0.1f", average);
    if (average > 166.7)
      fail($sformatf("peak rate %0.1f cycles a window, above 166.7", average));
  endtask

  // Resets of each domain, alone and together
  task automatic run_resets();
    real phases [4] = '{0.13, 0.37, 0.61, 0.89};
    int beats [4] = '{40, 77, -1, 126};
    int target;

    start_up(3, 0, 4095);

    // Core reset alone in mid-traffic, then the ring's current settings (step 3)
    for (int p = 0; p < 4; p++) begin
      target = windows_sent + 5;
      fork
        send_periodic(8, 205, MIXED);
        begin
          if (beats[p] >= 0)
            wait_load(target, beats[p]);
          else begin
            // Between loads, with windows in the engines
            wait_load(target, WINDOW_BEATS - 1);
            wait_core(30);
          end
          core_reset_pulse(phases[p]);
        end
      join
      drain();
    end

    // A core reset alone leaves settings_applied at 1
    ring_expect(0, 1);

    // Two ring updates while the core is in reset; the last one wins
    note("two ring updates during a core reset");
    target = windows_sent + 3;
    fork
      send_periodic(4, 205, NATURAL);
      begin
        wait_load(target, 20);
        @(posedge core_clk);
        #(0.55 * core_period_ns);
        core_rst_n = 1'b0;
        core_resets++;
        repeat (3) @(posedge core_clk);
        abort_load = 1'b1;
        configure_no_wait(5, 100, 3900);
        configure_no_wait(6, 0, 4000);
        ring_wait(3);
        #(0.21 * core_period_ns);
        core_rst_n = 1'b1;
      end
    join
    ring_wait_applied();
    send_periodic(3, 205, NATURAL);
    drain();

    // Ring reset alone in mid-traffic, with shifts while it is low
    note("ring reset in mid-traffic");
    target = windows_sent + 4;
    fork
      send_periodic(10, 205, NATURAL);
      begin
        wait_load(target, 30);
        ring_reset_pulse(0.42);

        // Start shifting in the first ring cycle after the release
        ring_expect(0, 0);
        ring_wait(20);
        ring_wait_applied();
      end
    join
    drain();

    // Ring resets at successive cycles of the transfer, with windows in flight
    note("ring resets at successive cycles of the transfer");
    configure(4, 50, 4050);
    fork
      send_periodic(12, 205, MIXED);
      begin
        for (int offset = 0; offset < 12; offset++) begin
          ring_reset_pulse(0.07 * offset + 0.05);
          ring_wait(2 + offset);
        end
        ring_wait(20);
        ring_wait_applied();
      end
    join
    send_periodic(2, 205, NATURAL);
    drain();

    // Core resets across a transfer, each followed by a window with step 3
    note("core resets at successive cycles of the transfer");
    configure(3, 0, 4095);
    for (int offset = 0; offset < 4; offset++) begin
      ring_wait(1);
      wait_core(offset * 17 + 3);
      core_reset_pulse(0.2 * offset + 0.1);
      send_periodic(offset + 1, 205, NATURAL);
      drain();
    end

    // Both together, core released first while the ring stays in reset
    note("both resets together, core released first");
    configure(5, 0, 4095);
    target = windows_sent + 4;
    fork
      send_periodic(6, 205, NATURAL);
      begin
        wait_load(target, 64);
        @(posedge ring_clk);
        #(0.27 * ring_period_ns);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        core_resets++;
        ring_resets++;
        repeat (3) @(posedge core_clk);
        abort_load = 1'b1;
        wait_core(CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
        ring_wait(12);
        ring_rst_n = 1'b1;
        ring_contents = RESET_SETTINGS;
        ring_settings = RESET_SETTINGS;
        ring_wait(20);
        ring_wait_applied();
      end
    join
    drain();

    // Both together, ring released first
    note("both resets together, ring released first");
    configure(7, 200, 3800);
    target = windows_sent + 3;
    fork
      send_periodic(5, 205, NATURAL);
      begin
        wait_load(target, 100);
        #(0.64 * core_period_ns);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        core_resets++;
        ring_resets++;
        repeat (3) @(posedge core_clk);
        abort_load = 1'b1;
        #(RING_RESET_CYCLES * ring_period_ns);
        ring_rst_n = 1'b1;
        ring_contents = RESET_SETTINGS;
        ring_settings = RESET_SETTINGS;
        wait_core(7);
        core_rst_n = 1'b1;
        ring_wait(20);
        ring_wait_applied();
      end
    join
    drain();
    if (windows_lost == 0)
      fail("no window was in flight at any core reset");
  endtask

  task automatic configure_no_wait(input int step, input int clamp_lo, input int clamp_hi);
    settings_t next;

    next = ring_contents;
    next.error_clear = 1'b0;
    next.step = 3'(step);
    next.clamp_lo = 12'(clamp_lo);
    next.clamp_hi = 12'(clamp_hi);
    ring_write(next, 1'b0);
  endtask

  // Ring writes in mid-traffic, read-back and the engine mask
  task automatic run_ring();
    logic [41:0] word;
    settings_t next;
    int positions [8] = '{0, 1, 19, 37, 64, 90, 126, 127};
    logic [11:0] masks [8] = '{12'h001, 12'h800, 12'h0f0, 12'h100, 12'h003, 12'h555, 12'h020, 12'hfff};
    int target;

    start_up();
    ring_expect(0, 1);

    // Arithmetic settings with windows in flight before and after
    send_periodic(10, 205, NATURAL);
    configure(5, 0, 4095, 1'b1);
    send_periodic(3, 205, NATURAL);
    configure(5, 300, 4095, 1'b1);
    send_periodic(3, 205, MIXED);
    configure(5, 300, 3500, 1'b1);
    send_periodic(3, 205, MIXED);
    configure(0, 1000, 2500, 1'b1);
    send_periodic(3, 205, NATURAL);

    // Two updates in quick succession
    note("two updates in quick succession");
    configure_no_wait(1, 100, 4095);
    configure(6, 0, 3000);
    send_periodic(3, 205, NATURAL);

    // An update with no change leaves settings_applied at 1
    ring_write_update(1'b0);
    ring_expect(0, 1);
    settings_end();

    // ring_update is ignored while ring_shift is high
    next = ring_contents;
    next.error_clear = 1'b0;
    next.step = 3'd7;
    ring_shift_word({2'b00, next}, word, 1'b0, 1'b1);
    ring_contents = next;
    ring_expect(0, 1);
    send_periodic(3, 205, NATURAL);
    next.step = 3'd6;
    ring_shift_word({2'b00, next}, word);
    ring_contents = next;

    // Every field with random values
    for (int trial = 0; trial < 2; trial++) begin
      next = ring_contents;
    next.error_clear = 1'b0;
      next.step = 3'(stimulus.range(0, 7));
      next.clamp_lo = 12'(stimulus.range(0, 1500));
      next.clamp_hi = 12'(stimulus.range(2500, 4095));
      next.engine_mask = 12'(stimulus.range(1, 4095));
      ring_write(next, 1'b1, 1'b1);
      note($sformatf("settings now %s", settings_text(next)));
      send_periodic(2, 205, MIXED);
    end
    next.engine_mask = 12'hfff;
    ring_write(next);

    // Mask of 0 written at several beats of a stretched load
    for (int trial = 0; trial < 8; trial++) begin
      note($sformatf("engine_mask 0 after beat %0d of a load", positions[trial]));
      next = ring_contents;
    next.error_clear = 1'b0;
      next.engine_mask = 12'h000;
      ring_shift_word({2'b00, next}, word);
      ring_contents = next;
      gap_percent = 60;
      gap_max = 4;
      target = windows_sent + 1;
      fork
        send_window(NATURAL);
        begin
          wait_load(target, positions[trial]);
          ring_write_update(1'b1, 1'b1);
        end
      join
      gap_percent = 0;

      // The next first beat must wait until a bit is set
      fork
        send_window(NATURAL);
        begin
          wait_core(300);
          if (load_beats != 0)
            fail("a first beat was taken with engine_mask 0");
          write_mask(masks[trial]);
        end
      join
    end
    drain();

    // Few engines, so windows wait for an engine to be ready
    note("two engines enabled, source always valid");
    write_mask(12'h210);
    send_back_to_back(4, NATURAL);
    note("one engine enabled, source always valid");
    write_mask(12'h040);
    send_back_to_back(2, NATURAL);
    write_mask(12'hfff);
    send_back_to_back(4, NATURAL);
    drain();
  endtask

  // Settings of the return run. The word with bit i at i mod 2 writes A, and
  // one shift of a 0 into it leaves B in the write fields.
  localparam logic [41:0] RETURN_WORD = {21{2'b10}};
  localparam settings_t RETURN_A = '{error_clear: 1'b1, engine_mask: 12'h555, clamp_hi: 12'd1365,
                                     clamp_lo: 12'd1365, step: 3'd2};
  localparam settings_t RETURN_B = '{error_clear: 1'b0, engine_mask: 12'haaa, clamp_hi: 12'd2730,
                                     clamp_lo: 12'd2730, step: 3'd5};
  localparam int RETURN_PHASES = 8;
  localparam int RETURN_IDLE = 16;

  // Assert both resets clear of the clock edges, set the ring clock while they
  // are low, and release them as start_up does
  task automatic return_reset(input real period_ns);
    @(negedge ring_clk);
    clear_of_edges();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_resets++;
    ring_resets++;
    ring_period_ns = period_ns;
    repeat (RING_RESET_CYCLES + 2) @(posedge ring_clk);
    #(0.31 * ring_period_ns);
    ring_rst_n = 1'b1;
    ring_contents = RESET_SETTINGS;
    ring_settings = RESET_SETTINGS;
    @(posedge core_clk);
    #(0.43 * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  // Drive the ring's inputs for the next rising edge
  task automatic return_edge(input bit shift, input bit update, input logic data);
    if (ring_ready !== 1'b1)
      fail($sformatf("ring_ready %b at ring edge %0d of the return run", ring_ready, ring_cycle + 1));
    ring_shift = shift;
    ring_update = update;
    ring_in = data;
    @(negedge ring_clk);
  endtask

  // One run from both resets: A applied and settled, B and A again within four
  // edges u to u+3, idle edges, then the whole ring read round itself. Bit 41
  // of the word holds the status of the last edge before the read.
  task automatic return_trial(input real period_ns, input int phase, input int idle,
                              output logic [41:0] word);
    settings_t back;

    return_reset(period_ns);

    // Write A and wait until the core holds it
    ring_shift_word(RETURN_WORD, word);
    if (word[39:0] !== RESET_SETTINGS)
      fail($sformatf("ring shifted out %h after the resets, expected %h", word[39:0], RESET_SETTINGS));
    ring_contents = RETURN_A;
    ring_write_update();
    ring_wait(60 + phase);

    // Shift in a 0 and apply B, then shift in a 1 and apply A. Bit 39 takes
    // framing_error on the way, so A comes back without its clear request.
    back = RETURN_A;
    back.error_clear = 1'b0;
    return_edge(1'b1, 1'b0, 1'b0);
    settings_begin(RETURN_B);
    return_edge(1'b0, 1'b1, 1'b0);
    return_edge(1'b1, 1'b0, 1'b1);
    settings_begin(back);
    return_edge(1'b0, 1'b1, 1'b0);
    ring_contents = back;
    ring_settings = back;

    // Leave idle edges, then read
    repeat (idle)
      return_edge(1'b0, 1'b0, 1'b0);
    for (int position = 0; position < RING_BITS; position++) begin
      word[position] = ring_out;
      return_edge(1'b1, 1'b0, ring_out);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    if (word[40:0] !== {1'b0, back})
      fail($sformatf("phase %0d, k = %0d: ring read back %h (%s), framing_error %b, expected %h and 0",
                     phase, idle, word[39:0], settings_text(word[39:0]), word[RING_FRAMING_ERROR], back));
  endtask

  // Judge one phase's reads, k = 0 first: 0 at the update edge, no fall from
  // 1 to 0, and 1 from bound on. The first wrong read fails with the whole row.
  function automatic int judge_return(input string clock, input int phase, input logic [RETURN_IDLE - 1:0] reads,
                                      input int bound);
    string row;
    string expected;
    int first_one;
    int wrong;

    row = "";
    first_one = -1;
    wrong = -1;
    for (int idle = 0; idle < RETURN_IDLE; idle++) begin
      row = {row, $sformatf("%b", reads[idle])};
      if (first_one < 0 && reads[idle] === 1'b1)
        first_one = idle;
      if (wrong >= 0)
        continue;
      if (idle == 0 && reads[idle] !== 1'b0) begin
        wrong = idle;
        expected = "0 at the update edge";
      end
      else if (idle > 0 && reads[idle - 1] === 1'b1 && reads[idle] !== 1'b1) begin
        wrong = idle;
        expected = $sformatf("1 after the 1 at k = %0d", idle - 1);
      end
      else if (idle >= bound && reads[idle] !== 1'b1) begin
        wrong = idle;
        expected = $sformatf("1 from k = %0d", bound);
      end
      else if ($isunknown(reads[idle])) begin
        wrong = idle;
        expected = "0 or 1";
      end
    end

    note($sformatf("%s, phase %0d: settings_applied for k = 0 to %0d reads %s%s", clock, phase, RETURN_IDLE - 1,
                   row, first_one < 0 ? "" : $sformatf(", first 1 at k = %0d", first_one)));
    if (wrong >= 0)
      fail($sformatf("%s, phase %0d, k = %0d: settings_applied read %b, expected %s (reads for k = 0 to %0d: %s)",
                     clock, phase, wrong, reads[wrong], expected, RETURN_IDLE - 1, row));
    return first_one;
  endfunction

  // Settings changed and changed back within four ring edges, read k idle
  // edges after the second update, each k from its own resets. The phase moves
  // the whole case across one round of the handshake, at the bench's ring
  // clock and at exactly 11 core periods.
  task automatic run_ring_return();
    real periods [2];
    string clock;
    logic [41:0] word;
    logic [RETURN_IDLE - 1:0] reads;
    int bound;
    int first_one;
    int earliest;
    int latest;

    periods[0] = ring_period_ns;
    periods[1] = 11 * $rtoi(core_period_ns * 1000.0 + 0.5) / 1000.0;
    start_up();
    note($sformatf("return run: A is %s, B is %s", settings_text(RETURN_A), settings_text(RETURN_B)));

    for (int setting = 0; setting < 2; setting++) begin
      clock = $sformatf("ring_clk %0.3f ns", periods[setting]);

      // An update can fall just after a transfer with the old values started.
      // That round ends, and one with the new values must then be acknowledged,
      // so two rounds of at most six cycles of each clock give the bound, with
      // the 12 core cycles rounded up to whole ring periods.
      bound = 12 + $rtoi($ceil(12.0 * core_period_ns / periods[setting]));
      note($sformatf("%s: %0d phases, k = 0 to %0d idle edges after the update that restores A, 1 due by k = %0d",
                     clock, RETURN_PHASES, RETURN_IDLE - 1, bound));
      earliest = RETURN_IDLE;
      latest = -1;
      for (int phase = 0; phase < RETURN_PHASES; phase++) begin
        for (int idle = 0; idle < RETURN_IDLE; idle++) begin
          return_trial(periods[setting], phase, idle, word);
          reads[idle] = word[RING_SETTINGS_APPLIED];
        end
        first_one = judge_return(clock, phase, reads, bound);
        if (first_one >= 0 && first_one < earliest)
          earliest = first_one;
        if (first_one > latest)
          latest = first_one;
      end
      if (latest < 0)
        note($sformatf("%s: no phase read 1", clock));
      else
        note($sformatf("%s: first 1 at k = %0d to %0d over the phases", clock, earliest, latest));
    end

    // The core must hold A after the return
    ring_wait_applied();
    note("two windows after the return");
    send_periodic(2, 205, NATURAL);
    drain();
  endtask

  // TLAST early, late and missing, a lost beat, and the error flag
  task automatic run_framing();
    int parts_before;
    int flood_cycles;
    int flood_zero_reads;
    bit flooding;
    settings_t next;
    logic [41:0] word;

    stimulus.upper_noise = 1'b1;
    start_up();
    ring_expect(0, 1);

    // Engines busy, then TLAST at beat 64
    note("TLAST at beat 64");
    send_back_to_back(13, NATURAL);
    send_window(NATURAL, 64, 65);
    send_back_to_back(3, NATURAL);
    ring_wait(30);
    ring_expect(1, 1);
    clear_framing_error();

    // TLAST at beat 140: 128 beats are a window, 13 are discarded
    note("TLAST at beat 140");
    send_back_to_back(12, NATURAL);
    send_window(NATURAL, 140, 141);
    send_back_to_back(3, NATURAL);
    ring_wait(30);
    ring_expect(1, 1);
    clear_framing_error();

    // No TLAST: the next window up to its TLAST is discarded
    note("TLAST missing");
    send_back_to_back(12, NATURAL);
    send_window(NATURAL, -1);
    send_window(NATURAL);
    send_back_to_back(3, NATURAL);
    ring_wait(30);
    ring_expect(1, 1);
    clear_framing_error();

    // One beat lost upstream: only that window is lost
    note("beat 50 lost upstream");
    send_back_to_back(12, NATURAL);
    send_window(NATURAL, WINDOW_BEATS - 1, WINDOW_BEATS, 50);
    send_back_to_back(3, NATURAL);
    ring_wait(30);
    ring_expect(1, 1);
    drain();

    // A core reset alone clears the flag
    note("core reset with framing_error set");
    core_reset_pulse(0.5);
    ring_wait(30);
    ring_expect(0, 1);

    // With a one-beat part taken in every cycle, every clear meets a framing error, so
    // framing_error must read 1 at every capture, however soon after a clear it falls.
    note("clears requested while every beat is a framing error");
    clear_framing_error();
    parts_before = discarded_parts;
    flood_cycles = 0;
    flood_zero_reads = 0;
    flooding = 1'b1;
    fork
      begin
        align_driver();
        while (flooding) begin
          s_axis_tdata = {8{4'h0, 12'(stimulus.next())}};
          s_axis_tlast = 1'b1;
          s_axis_tvalid = 1'b1;
          flood_cycles++;
          @(negedge core_clk);
        end
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        driver_cycle = cycle;
      end
      begin
        ring_wait(30);
        next = ring_contents;
        next.error_clear = 1'b1;
        ring_shift_word({2'b00, next}, word);
        ring_contents = next;
        for (int delay = 0; delay < 16; delay++) begin
          ring_update_pulse();
          ring_wait(delay);
          ring_read(word);
          if (word[RING_FRAMING_ERROR] !== 1'b1)
            flood_zero_reads++;
        end
        flooding = 1'b0;
      end
    join

    // Judge only if a part was taken in every cycle of the flood
    if (discarded_parts - parts_before != flood_cycles)
      fail($sformatf("only %0d of %0d one-beat parts taken, so no clear could be made to meet an error",
                     discarded_parts - parts_before, flood_cycles));
    else if (flood_zero_reads != 0)
      fail($sformatf("framing_error read 0 in %0d of 16 reads while every cycle had a framing error", flood_zero_reads));
    next = ring_contents;
    next.error_clear = 1'b0;
    ring_write(next, 1'b0);
    ring_wait(30);
    ring_expect(1, 1);
    clear_framing_error();

    // Normal windows after all of it
    send_periodic(4, 205, NATURAL);
    drain();
    if (framing_errors == 0)
      fail("no framing error was seen");
  endtask

  // The specification fixes these results without the model
  function automatic void check_model_constant(input int step, input int clamp_lo, input int clamp_hi,
                                               input int value, input string what);
    result_t result;

    result = sfg_model_window(stimulus.frame, step, clamp_lo, clamp_hi);
    foreach (result[p, k]) begin
      if (result[p][k] != 10'(value)) begin
        fail($sformatf("model gives %0d at position %0d lane %0d of %s, expected %0d", result[p][k], p, k, what, value));
        return;
      end
    end
  endfunction

  // Full scale, zero, clamps, contrast and every step
  task automatic run_extremes();
    // Check the model where the answer is known
    stimulus.flat(4095);
    check_model_constant(2, 0, 4095, 1023, "a full-scale window");
    check_model_constant(2, 0, 4093, 1023, "a full-scale window with clamp_hi 4093");
    stimulus.flat(0);
    check_model_constant(2, 0, 4095, 0, "a zero window");
    stimulus.natural();
    check_model_constant(2, 3000, 1000, 250, "clamp_lo 3000 above clamp_hi 1000");
    check_model_constant(5, 2048, 2048, 512, "equal clamp limits at 2048");

    start_up();
    note("full-scale and zero windows");
    stimulus.flat(4095);
    send_window(PREPARED);
    stimulus.flat(0);
    send_window(PREPARED);
    stimulus.flat(4095);
    send_window(PREPARED);

    for (int limit = 4093; limit <= 4095; limit++) begin
      configure(2, 0, limit);
      stimulus.flat(4095);
      send_window(PREPARED);
    end

    note("clamp_lo above clamp_hi");
    configure(2, 3000, 1000);
    send_window(NATURAL);
    send_window(CONTRAST);
    configure(2, 2048, 2048);
    send_window(NATURAL);

    note("contrast that saturates the residual");
    configure(2, 0, 4095);
    stimulus.checkerboard(1, 0, 4095);
    send_window(PREPARED);
    stimulus.checkerboard(2, 0, 4095);
    send_window(PREPARED);
    stimulus.boundary(0, 16, 0, 4095);
    send_window(PREPARED);
    stimulus.boundary(1, 5, 4095, 0);
    send_window(PREPARED);
    stimulus.boundary(2, 31, 0, 4095);
    send_window(PREPARED);
    stimulus.noise();
    send_window(PREPARED);
    stimulus.checkerboard(1, 4095, 0);
    send_window(PREPARED);

    note("every step value");
    for (int step = 0; step < 8; step++) begin
      configure(step, 0, 4095);
      send_window(CONTRAST);
      send_window(NATURAL);
    end
    drain();
  endtask

  // Gaps, stalls and the source always valid after an idle gap
  task automatic run_stalls();
    stimulus.upper_noise = 1'b1;
    start_up();

    note("random gaps within and between windows");
    gap_percent = 25;
    gap_max = 6;
    for (int w = 0; w < 12; w++) begin
      send_window(MIXED);
      idle_cycles(stimulus.range(0, 120));
    end
    gap_percent = 0;

    note("80-cycle stall inside a window, then a window back to back");
    stall_beat = 70;
    stall_cycles = 80;
    send_window(NATURAL);
    stall_beat = -1;
    stall_cycles = 0;
    send_back_to_back(3, NATURAL);

    note("idle gap, then the source always valid");
    drain();
    wait_core(1500);
    send_back_to_back(14, MIXED);

    note("long random stalls");
    gap_percent = 5;
    gap_max = 40;
    send_back_to_back(6, NATURAL);
    gap_percent = 0;
    drain();
  endtask

  // Resets at their minimum lengths from a random register state
  task automatic run_start();
    int start_seed;
    int fall_cycle;
    int target;

    // Name the start state that the simulator was asked for
    if ($value$plusargs("start_seed=%d", start_seed))
      note($sformatf("registers start from random values, simulator seed %0d", start_seed));
    else if ($test$plusargs("verilator+rand+reset+2")) begin
      start_seed = 0;
      void'($value$plusargs("verilator+seed+%d", start_seed));
      note($sformatf("registers start from random values, Verilator seed %0d as first given", start_seed));
    end
    else begin
      fail("no random start state was asked for (+start_seed=N or +verilator+rand+reset+2), so the run cannot check one");
      return;
    end

    // Hold the design's assertions off until the core reset has acted, because a random start state need not meet their invariants
    $assertoff(0, dut);

    // Place the core reset against the ring reset, which is low from time zero
    case (seed % 4)
      0: fall_cycle = 0;
      1: fall_cycle = stimulus.range(5, 30);
      2: fall_cycle = stimulus.range(36, 41);
      default: fall_cycle = stimulus.range(60, 200);
    endcase
    ring_rst_n = 1'b0;
    ring_monitor_on = 1'b1;
    transfer_awaited = 1'b1;
    if (fall_cycle != 0)
      core_rst_n = 1'b1;
    note($sformatf("ring_rst_n low for %0d ring cycles, core_rst_n low for %0d cycles from cycle %0d",
                   RING_RESET_CYCLES, CORE_RESET_CYCLES, fall_cycle));
    fork
      begin
        #(RING_RESET_CYCLES * ring_period_ns);
        ring_rst_n = 1'b1;
      end
      begin
        if (fall_cycle != 0) begin
          #((fall_cycle + 0.3) * core_period_ns);
          core_rst_n = 1'b0;
        end
        core_resets++;
        fork
          begin
            #(CORE_RESET_CYCLES * core_period_ns);
            core_rst_n = 1'b1;
          end
          begin
            // Judge the core only once its reset can have acted
            repeat (4) @(posedge core_clk);
            monitor_on = 1'b1;
          end
        join
      end
    join
    $asserton(0, dut);
    note("resets released, design assertions on");

    // One window to every engine, first beats as early as the block allows
    send_periodic(13, 205, MIXED);

    // New settings, then a core reset alone in mid-traffic
    configure(5, 100, 3900);
    send_periodic(3, 205, NATURAL);
    target = windows_sent + 2;
    fork
      send_periodic(4, 205, NATURAL);
      begin
        wait_load(target, stimulus.range(0, WINDOW_BEATS - 1));
        core_reset_pulse(0.1 * stimulus.range(1, 9));
      end
    join
    send_periodic(2, 205, MIXED);
    drain();
    ring_expect(0, 1);
  endtask

  // Round of the settings transfer in core cycles (six ring cycles) and the
  // ring cycles from an anchoring ring reset to the base edge of the sweep
  localparam int SWEEP_OFFSETS = 64;
  localparam int SWEEP_BASE = 192;
  localparam int SWEEP_LEAD = 40;
  localparam int SWEEP_RING_FIRST = 38;

  // One core reset at a cycle of the transfer, alone or with a ring reset
  task automatic sweep_reset(input bit with_ring, input int offset);
    longint anchor;
    int core_periods;
    int ring_periods;
    settings_t next;

    // Anchor the handshake with a ring reset once the last window has started
    ring_reset_pulse(0.37, RING_RESET_CYCLES, 1'b0);
    anchor = ring_cycle;

    // Settings unlike the reset values and the last offset's, so a stale copy shows
    next = RESET_SETTINGS;
    next.step = 3'(3 + offset % 5);
    next.clamp_lo = 12'(offset * 3);
    next.clamp_hi = 12'(4095 - offset * 5);
    ring_write(next);

    drain();
    if (expected.size() != 0) begin
      fail("sweep: a window was still out when the next reset was due");
      return;
    end
    if (ring_cycle >= anchor + SWEEP_BASE - 6) begin
      fail($sformatf("sweep: ring cycle %0d already past the start of the window at %0d", ring_cycle, anchor + SWEEP_BASE - 6));
      return;
    end

    // Start a window six ring cycles ahead, so that the reset takes it in its
    // load or its first passes
    while (ring_cycle < anchor + SWEEP_BASE - 6)
      @(posedge ring_clk);
    core_periods = offset + (with_ring ? SWEEP_LEAD : 0);
    ring_periods = core_periods - (offset % 2 != 0 ? SWEEP_RING_FIRST : 0);
    fork
      send_window(MIXED);
      begin
        while (ring_cycle < anchor + SWEEP_BASE)
          @(posedge ring_clk);

        // Time each reset from the base ring edge in whole core periods, so that
        // the offsets step through the round exactly, whatever the core clock's phase
        fork
          begin
            #(core_periods * core_period_ns + 0.2);
            clear_of_edges();
            core_rst_n = 1'b0;
            core_resets++;
            fork
              begin
                #(CORE_RESET_CYCLES * core_period_ns);
                core_rst_n = 1'b1;
              end
              begin
                repeat (3) @(posedge core_clk);
                abort_load = 1'b1;
              end
            join
          end
          begin
            if (with_ring) begin
              #(ring_periods * core_period_ns + 0.2);
              clear_of_edges();
              ring_rst_n = 1'b0;
              ring_resets++;
              #(RING_RESET_CYCLES * ring_period_ns);
              ring_rst_n = 1'b1;
              ring_contents = RESET_SETTINGS;
              ring_settings = RESET_SETTINGS;
            end
          end
        join
      end
    join

    // The first beat after the resets starts a window with the ring's settings
    send_window(NATURAL);
    wait_core(INIT_MARGIN + 8);
  endtask

  // Core resets stepped through every core cycle of one round of the transfer
  task automatic run_sweep();
    start_up();
    send_window(NATURAL);
    wait_core(INIT_MARGIN + 8);

    note($sformatf("core reset alone at %0d offsets in the transfer", SWEEP_OFFSETS));
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      sweep_reset(1'b0, offset);
      if (offset % 8 == 7)
        note($sformatf("%0d core resets alone done", offset + 1));
    end

    note($sformatf("core reset with a ring reset at %0d offsets in the transfer", SWEEP_OFFSETS));
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      sweep_reset(1'b1, offset);
      if (offset % 8 == 7)
        note($sformatf("%0d core resets with a ring reset done", offset + 1));
    end

    drain();
    ring_expect(0, 1);
    if (windows_out != 2 * SWEEP_OFFSETS + 1)
      fail($sformatf("%0d windows out, expected one after each of %0d resets and one before", windows_out, 2 * SWEEP_OFFSETS));
    if (windows_lost == 0)
      fail("no window was in flight at any core reset");
  endtask

  // ---------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------

  longint watchdog_cycles = 100000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(seed);
    $display("sfg_tb: test %s, seed %0d", test_name, seed);

    // Allow each run about twice its length
    case (test_name)
      "ring_return": watchdog_cycles = 1400000;
      "workload", "half", "peak", "idle": watchdog_cycles = 30000;
      "stalls", "start": watchdog_cycles = 40000;
      "sweep": watchdog_cycles = 700000;
      default: watchdog_cycles = 100000;
    endcase

    case (test_name)
      "workload": run_workload();
      "half": run_half();
      "idle": run_idle();
      "peak": run_peak();
      "resets": run_resets();
      "ring": run_ring();
      "ring_return": run_ring_return();
      "framing": run_framing();
      "extremes": run_extremes();
      "stalls": run_stalls();
      "start": run_start();
      "sweep": run_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    wait_core(200);
    if (expected.size() != 0)
      fail($sformatf("%0d windows never left", expected.size()));
    $display("sfg_tb: %0d windows in, %0d out, %0d lost to core resets, %0d discarded parts, %0d framing errors",
             windows_in, windows_out, windows_lost, discarded_parts, framing_errors);
    if (windows_out > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    else if (test_name != "idle") begin
      fail("no window came out");
    end
    $display("FIGURE cycles %0d", cycle);
    if (activity_off)
      $display("sfg_tb: bank pins and gated clocks not checked, no pin probes in this build");
    else begin
      $display("sfg_tb: bank pins checked in %0d engine cycles, gated clocks in %0d gate cycles (%0d gates unchecked)",
               bank_cycles_checked, gate_cycles_checked, gates_missing);
      if (bank_cycles_checked == 0)
        fail("no engine cycle had its bank pins checked");
    end
    while (rule_faults.size() != 0)
      fail(rule_faults.pop_front());
    if (rules_off)
      $display("sfg_tb: register rules of the engine units not checked in this build");
    else begin
      $display("sfg_tb: register rules judged at %0d initializer loads, %0d residual reset edges, %0d back-projection starts and %0d read data changes",
               rule_events[LOAD_WINDOW], rule_events[PIPELINE_RESET], rule_events[LIMIT_LOAD], rule_events[READ_HOLD]);
      for (int r = 0; r < RULES; r++) begin
        if (rule_events[r] == 0)
          fail($sformatf("the %s was never judged", RULE_NAMES[r]));
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    #1;
    while (cycle < watchdog_cycles)
      @(posedge core_clk);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
