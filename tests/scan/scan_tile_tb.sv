// Scan shift bench of the engine tile

`timescale 1ns/1ps

module scan_tile_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  always #(PERIOD / 2) core_clk = ~core_clk;

  // Tile in shift mode, every functional input held low
  sfg_tile dut (
    .core_clk(core_clk),
    .core_rst(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ld_valid(1'b0),
    .ld_last(1'b0),
    .ld_data('0),
    .cmd_valid(1'b0),
    .cmd_pass('0),
    .cfg_step('0),
    .cfg_clamp_lo('0),
    .cfg_clamp_hi('0),
    .res_valid(),
    .res_last(),
    .res_data(),
    .frame0_ce(),
    .frame0_we(),
    .frame0_addr(),
    .frame0_wdata(),
    .frame0_rdata('0),
    .frame1_ce(),
    .frame1_we(),
    .frame1_addr(),
    .frame1_wdata(),
    .frame1_rdata('0),
    .sub0_ce(),
    .sub0_we(),
    .sub0_addr(),
    .sub0_wdata(),
    .sub0_rdata('0),
    .sub1_ce(),
    .sub1_we(),
    .sub1_addr(),
    .sub1_wdata(),
    .sub1_rdata('0),
    .resid_ce(),
    .resid_we(),
    .resid_addr(),
    .resid_wdata(),
    .resid_rdata('0)
  );

  // One checker a chain
  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    scan_chain_check #(.CHAIN(chain)) check (
      .clock(core_clk),
      .scan_out(scan_out[chain]),
      .scan_in(scan_in[chain]),
      .done(done[chain]),
      .failed(failed[chain])
    );
  end

  // Verdict
  initial begin
    wait (&done);
    if (|failed) begin
      $error("SCAN FAIL: chains %b failed", failed);
    end
    else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 100000);
    $error("SCAN FAIL: chains %b still shifting", ~done);
    $finish;
  end

endmodule
