// Reset synchronizer

module sfg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;

  // Synchronize assertion as well as release, so every flop behind it resets on a clock edge
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    rst <= meta;
  end

endmodule
