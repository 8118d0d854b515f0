// Scan chain shift check

module scan_chain_check #(
  parameter int CHAIN = 0,
  parameter int PATTERN_BITS = 128
) (
  input  logic clock,
  input  logic scan_out,
  output logic scan_in,
  output logic done,
  output logic failed
);

  int length;
  int invert;
  int cycle;
  int compared;
  int mismatches;
  int unknown;
  logic [15:0] lfsr;
  logic pattern [$];
  logic expected;

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    failed = 1'b0;

    // Take the traced length and sense of this chain
    if (!$value$plusargs($sformatf("scan_length_%0d=%%d", CHAIN), length) ||
        !$value$plusargs($sformatf("scan_invert_%0d=%%d", CHAIN), invert)) begin
      $fatal(1, "chain %0d: no traced length or sense", CHAIN);
    end

    // Draw a pattern of its own for each chain, so that crossed chains show
    lfsr = 16'hace1 ^ 16'(CHAIN * 16'h1357);
    for (int bit_index = 0; bit_index < length + PATTERN_BITS; bit_index++) begin
      pattern.push_back(lfsr[0]);
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    $display("chain %0d: shifting %0d bits through %0d flops", CHAIN, PATTERN_BITS, length);

    // Sample the output and drive the next bit between rising edges
    for (cycle = 0; cycle < length + PATTERN_BITS; cycle++) begin
      @(negedge clock);
      if (cycle >= length) begin
        expected = pattern[cycle - length] ^ invert[0];
        compared++;
        if ($isunknown(scan_out)) begin
          unknown++;
          if (unknown <= 4)
            $display("chain %0d: bit %0d leaves unknown", CHAIN, cycle - length);
        end
        else if (scan_out !== expected) begin
          mismatches++;
          if (mismatches <= 4)
            $display("chain %0d: bit %0d leaves as %b, expected %b", CHAIN, cycle - length, scan_out, expected);
        end
      end
      scan_in = pattern[cycle];
    end

    failed = (unknown != 0) || (mismatches != 0) || (compared != PATTERN_BITS);
    $display("chain %0d: %0d flops, %0d bits compared, %0d unknown, %0d wrong, %s",
             CHAIN, length, compared, unknown, mismatches, failed ? "FAIL" : "pass");
    done = 1'b1;
  end

endmodule
