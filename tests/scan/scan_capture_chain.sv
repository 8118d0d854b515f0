// Scan chain load, capture and unload

module scan_capture_chain #(
  parameter int CHAIN = 0,
  parameter int MAX_SHIFTS = 8192
) (
  input  logic clock,
  input  logic scan_en,
  input  logic scan_out,
  output logic scan_in,
  output logic done,
  output logic failed
);

  int length;
  int invert;
  int load_shifts;
  int shifts;
  int unknown;
  int mismatches;
  int file;
  string folder;
  logic stream [0:2*MAX_SHIFTS-1];
  logic unload [0:3*MAX_SHIFTS];
  logic expected;

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    failed = 1'b0;

    // Take the traced chain and the planned loads
    if (!$value$plusargs($sformatf("scan_length_%0d=%%d", CHAIN), length) ||
        !$value$plusargs($sformatf("scan_invert_%0d=%%d", CHAIN), invert) ||
        !$value$plusargs("capture_shifts=%d", load_shifts) ||
        !$value$plusargs("capture_folder=%s", folder)) begin
      $fatal(1, "chain %0d: no traced length, sense, load length or folder", CHAIN);
    end
    if (load_shifts > MAX_SHIFTS || length > load_shifts) begin
      $fatal(1, "chain %0d: %0d flops and %0d shifts a load do not fit", CHAIN, length, load_shifts);
    end
    for (int bit_index = 0; bit_index < 2 * load_shifts; bit_index++) begin
      stream[bit_index] = 1'bx;
    end
    $readmemb($sformatf("%s/load_%0d.mem", folder, CHAIN), stream, 0, 2 * load_shifts - 1);
    for (int bit_index = 0; bit_index < 2 * load_shifts; bit_index++) begin
      if ($isunknown(stream[bit_index])) begin
        $fatal(1, "chain %0d: load file ends or is unreadable at bit %0d", CHAIN, bit_index);
      end
    end

    // Shift on every edge that sees scan_en high, and note the output after each shift
    scan_in = stream[0];
    shifts = 0;
    forever begin
      @(posedge clock);
      if (scan_en === 1'b1) begin
        shifts++;
      end
      else if (scan_en !== 1'b0) begin
        $fatal(1, "chain %0d: scan_en is %b at an edge", CHAIN, scan_en);
      end
      @(negedge clock);
      unload[shifts] = scan_out;
      scan_in = (shifts < 2 * load_shifts) ? stream[shifts] : 1'b0;
      if (shifts == load_shifts + length - 1) begin
        $display("chain %0d: captured state unloaded", CHAIN);
      end
      if (shifts >= 2 * load_shifts + length - 1) begin
        break;
      end
    end

    // Write the captured state as it left the chain
    file = $fopen($sformatf("%s/unload_%0d.txt", folder, CHAIN), "w");
    if (file == 0) begin
      $fatal(1, "chain %0d: cannot write its unload", CHAIN);
    end
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      $fwrite(file, "%b", unload[load_shifts + bit_index]);
    end
    $fwrite(file, "\n");
    $fclose(file);

    // Check that the second load came through the chain unchanged
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      expected = stream[2 * load_shifts - length + bit_index] ^ invert[0];
      if ($isunknown(unload[2 * load_shifts + bit_index])) begin
        unknown++;
      end
      else if (unload[2 * load_shifts + bit_index] !== expected) begin
        mismatches++;
      end
    end
    failed = (unknown != 0) || (mismatches != 0);
    $display("chain %0d: second load of %0d bits, %0d unknown, %0d wrong, %s",
             CHAIN, length, unknown, mismatches, failed ? "FAIL" : "pass");
    done = 1'b1;
  end

endmodule
