// Scan capture bench of the top level

`timescale 1ns/1ps

module scan_capture_top_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;
  int load_shifts;

  // Run both clocks at 100 MHz, the ring clock 3 ns behind, since they are asynchronous
  always #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #3.0;
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Top in test mode, resets released and the streams idle
  sfg_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(),
    .out_valid(),
    .out_data(),
    .out_last(),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_in(1'b0),
    .ring_out(),
    .ring_ready(),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // One chain driver a chain, each on the clock of its flops
  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    scan_capture_chain #(.CHAIN(chain)) check (
      .clock(chain == RING_CHAIN ? ring_clk : core_clk),
      .scan_en(scan_en),
      .scan_out(scan_out[chain]),
      .scan_in(scan_in[chain]),
      .done(done[chain]),
      .failed(failed[chain])
    );
  end

  // Drop scan_en between two core clock falls, which gives one capture edge of each clock
  initial begin
    if (!$value$plusargs("capture_shifts=%d", load_shifts)) begin
      $fatal(1, "no load length");
    end
    $display("capture: loading %0d shifts", load_shifts);
    repeat (load_shifts) @(posedge core_clk);
    @(negedge core_clk);
    scan_en = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b1;
    $display("capture: one capture edge after %0d shifts, unloading", load_shifts);
  end

  // Verdict on the second load
  initial begin
    wait (&done);
    if (|failed) begin
      $error("SCAN CAPTURE FAIL: second load broken in chains %b", failed);
    end
    else begin
      $display("SCAN CAPTURE UNLOAD PASS: %0d chains", CHAINS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 100000);
    $error("SCAN CAPTURE FAIL: chains %b still shifting", ~done);
    $finish;
  end

endmodule
