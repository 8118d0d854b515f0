// Four-state reset check of the top

`timescale 1ns/1ps

module xcheck_top_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real RING_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 7;
  localparam int RING_RESET_CYCLES = 4;
  localparam int WINDOW_BEATS = 128;
  localparam int WINDOW_POSITIONS = 144;
  localparam int CYCLE_LIMIT = 4000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic out_valid;
  logic [63:0] out_data;
  logic out_last;
  logic ring_out;
  logic ring_ready;
  logic [15:0] scan_out;

  int unknown_count [string];
  int unknown_last [string];
  int core_cycles;
  int ring_cycles;
  int unknown;
  int ready_cycle = -1;
  int beats;
  int positions;
  int last_cycle = -1;
  bit core_checking;
  bit ring_checking;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Function mode with the ring idle; every register starts unknown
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
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .ring_ready(ring_ready),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  function automatic void report_unknown(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      unknown++;
      if (!unknown_count.exists(name))
        $display("%s unknown in cycle %0d", name, cycle);
      unknown_count[name]++;
      unknown_last[name] = cycle;
    end
  endfunction

  // Hold each reset for its minimum length and release it in its own domain
  initial begin
    $display("Resets asserted from an unknown start");
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_checking = 1'b1;
        $display("Core reset released at %0t ps", $time);
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
        $display("Ring reset released at %0t ps", $time);
      end
    join
  end

  // Check the core clock's outputs between its edges
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycles++;
      report_unknown("s_axis_tready", s_axis_tready, core_cycles);
      report_unknown("out_valid", out_valid, core_cycles);
      report_unknown("out_last", out_last, core_cycles);
      report_unknown("out_data[15]", out_data[15], core_cycles);
      for (int chain = 0; chain < 15; chain++)
        report_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain], core_cycles);
      if (out_valid === 1'b1)
        positions++;
      if (out_valid === 1'b1 && out_last === 1'b1)
        last_cycle = core_cycles;
    end
  end

  // Check the ring clock's outputs between its edges
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles++;
      report_unknown("ring_out", ring_out, ring_cycles);
      report_unknown("ring_ready", ring_ready, ring_cycles);
      report_unknown("scan_out[15]", scan_out[15], ring_cycles);
    end
  end

  // Send one window once the input is ready, so that the output stream runs too
  initial begin
    wait (core_checking && ring_checking);
    while (beats < WINDOW_BEATS) begin
      @(posedge core_clk);
      if (s_axis_tvalid && s_axis_tready === 1'b1)
        beats++;
      if (ready_cycle < 0 && s_axis_tready === 1'b1) begin
        ready_cycle = core_cycles;
        $display("s_axis_tready rose in cycle %0d", ready_cycle);
      end
      #(CORE_PERIOD / 4);
      s_axis_tvalid = (ready_cycle >= 0) && (beats < WINDOW_BEATS);
      for (int lane = 0; lane < 8; lane++)
        s_axis_tdata[16 * lane +: 16] = 16'((beats * 8 + lane) * 3 % 4096);
      s_axis_tlast = (beats == WINDOW_BEATS - 1);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    $display("Window of %0d beats sent by cycle %0d", beats, core_cycles);
  end

  // Verdict
  initial begin
    wait (core_checking && ring_checking);
    wait (last_cycle >= 0 || core_cycles >= CYCLE_LIMIT);
    repeat (32) @(negedge core_clk);
    $display("%0d core and %0d ring cycles checked, %0d unknown outputs, %0d positions out, last in cycle %0d",
             core_cycles, ring_cycles, unknown, positions, last_cycle);
    foreach (unknown_count[name])
      $display("%s unknown in %0d cycles, the last %0d", name, unknown_count[name], unknown_last[name]);
    if (unknown != 0)
      $error("XCHECK FAIL: %0d unknown control outputs after reset", unknown);
    else if (ready_cycle < 0 || positions != WINDOW_POSITIONS)
      $error("XCHECK FAIL: the window did not pass, ready in cycle %0d, %0d positions", ready_cycle, positions);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
