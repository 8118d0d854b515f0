// Reference model self-check

module sfg_model_check;

  import sfg_model_pkg::*;

  // Helper arguments are ints wider than the values that they set.
  /* verilator lint_off UNUSEDSIGNAL */

  localparam int LEVELS [8] = '{0, 1, 2, 1000, 2049, 4093, 4094, 4095};

  // Flat residual and the updated value of 100 at step 2
  localparam int HALVES [5][2] = '{'{-40, 98}, '{-44, 97}, '{-36, 98}, '{-8, 100}, '{40, 103}};

  int passed;
  int failed;

  // Count one case
  function automatic void record(input string name, input int errors);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end
    else begin
      failed++;
      $display("FAIL %s: %0d values differ", name, errors);
    end
  endfunction

  function automatic frame_t flat_frame(input int value);
    frame_t f;

    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++)
        f[y][x] = 12'(value);
    end
    return f;
  endfunction

  function automatic sub_t flat_sub(input int value);
    sub_t s;

    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++)
          s[k][i][j] = 12'(value);
      end
    end
    return s;
  endfunction

  function automatic resid_t flat_resid(input int value);
    resid_t r;

    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++)
        r[y][x] = 14'(value);
    end
    return r;
  endfunction

  // Compare positions first to last in both directions
  function automatic int sub_errors(input sub_t s, input int expected, input int first, input int last);
    int errors;

    errors = 0;
    for (int k = 0; k < 4; k++) begin
      for (int i = first; i <= last; i++) begin
        for (int j = first; j <= last; j++) begin
          if (int'(s[k][i][j]) != expected)
            errors++;
        end
      end
    end
    return errors;
  endfunction

  function automatic int output_errors(input result_t o, input int expected, input int first, input int last);
    int errors;

    errors = 0;
    for (int i = first; i <= last; i++) begin
      for (int j = first; j <= last; j++) begin
        for (int k = 0; k < 4; k++) begin
          if (int'(o[12 * (i - 2) + (j - 2)][k]) != expected)
            errors++;
        end
      end
    end
    return errors;
  endfunction

  function automatic int resid_errors(input resid_t r, input int expected, input int first, input int last);
    int errors;

    errors = 0;
    for (int y = first; y <= last; y++) begin
      for (int x = first; x <= last; x++) begin
        if (int'(r[y][x]) != expected)
          errors++;
      end
    end
    return errors;
  endfunction

  function automatic int output_value(input int value);
    return (value + 2) / 4 > 1023 ? 1023 : (value + 2) / 4;
  endfunction

  initial begin
    frame_t f;
    frame_t unpacked;
    beats_t beats;
    result_t o;
    resid_t r;
    sub_t s;
    int errors;

    passed = 0;
    failed = 0;

    // Check the initial pass on flat windows
    foreach (LEVELS[n]) begin
      s = sfg_model_init(flat_frame(LEVELS[n]));
      record($sformatf("init flat %0d", LEVELS[n]), sub_errors(s, LEVELS[n], 2, 13));
    end

    // Check whole flat windows at a step where the window edge does not reach the core
    foreach (LEVELS[n]) begin
      o = sfg_model_window(flat_frame(LEVELS[n]), 7, 0, 4095);
      record($sformatf("window flat %0d step 7", LEVELS[n]), output_errors(o, output_value(LEVELS[n]), 2, 13));
    end

    // Check the inner positions at the reset step, where the edge reaches core positions 2 and 3
    foreach (LEVELS[n]) begin
      o = sfg_model_window(flat_frame(LEVELS[n]), 2, 0, 4095);
      record($sformatf("window flat %0d step 2, positions 4 to 11", LEVELS[n]), output_errors(o, output_value(LEVELS[n]), 4, 11));
    end

    // Check full scale and zero in every lane
    for (int step = 0; step < 8; step++) begin
      o = sfg_model_window(flat_frame(4095), step, 0, 4095);
      record($sformatf("full scale step %0d", step), output_errors(o, 1023, 2, 13));
      o = sfg_model_window(flat_frame(0), step, 0, 4095);
      record($sformatf("zero step %0d", step), output_errors(o, 0, 2, 13));
    end

    // Check the upper clamp limit near full scale
    for (int limit = 4093; limit <= 4095; limit++) begin
      o = sfg_model_window(flat_frame(4095), 2, 0, limit);
      record($sformatf("full scale clamp_hi %0d", limit), output_errors(o, 1023, 2, 13));
    end

    // Check flat windows beyond either clamp limit
    o = sfg_model_window(flat_frame(3000), 2, 0, 2000);
    record("flat 3000 clamp_hi 2000", output_errors(o, 500, 2, 13));
    o = sfg_model_window(flat_frame(500), 2, 800, 4095);
    record("flat 500 clamp_lo 800", output_errors(o, 200, 2, 13));

    // Check that clamp_hi wins over a larger clamp_lo on any window
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++)
        f[y][x] = 12'($urandom);
    end
    o = sfg_model_window(f, 2, 3000, 1000);
    record("random window clamp_lo 3000 clamp_hi 1000", output_errors(o, 250, 2, 13));

    // Check rounding of the update, where a flat residual c gathers to 64c
    foreach (HALVES[n]) begin
      s = sfg_model_backproj(flat_resid(HALVES[n][0]), flat_sub(100), 2, 0, 4095);
      record($sformatf("update of 100 by residual %0d", HALVES[n][0]), sub_errors(s, HALVES[n][1], 2, 13));
    end
    s = sfg_model_backproj(flat_resid(-10), flat_sub(100), 0, 0, 4095);
    record("update of 100 by residual -10 at step 0", sub_errors(s, 98, 2, 13));

    // Check residual saturation in both directions
    r = sfg_model_residual(flat_frame(4095), flat_sub(0));
    record("residual full frame, zero subframes", resid_errors(r, 8191, 0, 31));
    r = sfg_model_residual(flat_frame(0), flat_sub(4095));
    record("residual zero frame, full subframes", resid_errors(r, -8192, 4, 27));
    r = sfg_model_residual(flat_frame(1000), flat_sub(1000));
    record("residual flat 1000", resid_errors(r, 0, 4, 27));

    // Check beat packing both ways
    errors = 0;
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++)
        f[y][x] = 12'(128 * y + x);
    end
    for (int n = 0; n < 128; n++)
      beats[n] = sfg_model_beat(f, n) | {8{16'hf000}};
    if (sfg_model_beat(f, 6) != {16'h0097, 16'h0096, 16'h0095, 16'h0094, 16'h0093, 16'h0092, 16'h0091, 16'h0090})
      errors++;
    unpacked = sfg_model_frame(beats);
    if (unpacked != f)
      errors++;
    record("beat packing", errors);

    // Check the output and bank words
    errors = 0;
    for (int p = 0; p < 144; p++) begin
      for (int k = 0; k < 4; k++)
        o[p][k] = 10'(1023 - 4 * p - k);
    end
    if (sfg_model_out_data(o, 1) != 64'h03f8_03f9_03fa_03fb)
      errors++;
    if (sfg_model_res_data(o, 1) != {10'h3f8, 10'h3f9, 10'h3fa, 10'h3fb})
      errors++;
    r = flat_resid(0);
    r[3][13] = -14'sd5;
    if (sfg_model_resid_word(r, 27) != 64'h0000_0000_fffb_0000)
      errors++;
    s = flat_sub(0);
    s[2][4][5] = 12'd4095;
    if (sfg_model_sub_word(s, 69) != 64'h0000_0fff_0000_0000)
      errors++;
    record("output and bank words", errors);

    // Report
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sfg_model_check failed");
    $finish;
  end

  /* verilator lint_on UNUSEDSIGNAL */

endmodule
