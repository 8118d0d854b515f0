// Sackville-SFG reference model

package sfg_model_pkg;

  // Index variables are ints wider than the arrays that they select.
  /* verilator lint_off UNUSEDSIGNAL */

  typedef logic [11:0] frame_t [32][32];
  typedef logic [11:0] sub_t [4][16][16];
  typedef logic signed [13:0] resid_t [32][32];
  typedef logic [9:0] result_t [144][4];
  typedef logic [13:0] proj_t [32][32];
  typedef logic [127:0] beats_t [128];

  // Kernel w(-1) to w(2)
  localparam int WEIGHT [4] = '{1, 3, 3, 1};

  // Keep each array function out of line and its position loops rolled with the pragmas below.
  // Without them, Verilator inlines every call and unrolls the loops, and its C++ for one
  // testbench grows past a gigabyte.

  // Residual saturation
  function automatic int sfg_model_sat14(input int value);
    /*verilator no_inline_task*/
    if (value > 8191)
      return 8191;
    if (value < -8192)
      return -8192;
    return value;
  endfunction

  // Initial subframes
  function automatic sub_t sfg_model_init(input frame_t f);
    /*verilator no_inline_task*/
    sub_t s;
    int dy;
    int dx;
    int y;
    int x;
    int sum;

    for (int k = 0; k < 4; k++) begin
      dy = k / 2;
      dx = k % 2;
      for (int i = 0; i < 16; i++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 16; j++) begin
          sum = 0;
          for (int t = -1; t <= 2; t++) begin
            for (int u = -1; u <= 2; u++) begin
              y = 2 * i + dy + t;
              x = 2 * j + dx + u;
              if (y >= 0 && y < 32 && x >= 0 && x < 32)
                sum += WEIGHT[t + 1] * WEIGHT[u + 1] * int'(f[y][x]);
            end
          end
          s[k][i][j] = 12'((sum + 32) >> 6);
        end
      end
    end
    return s;
  endfunction

  // Summed projection in quarter pixels
  function automatic proj_t sfg_model_projection(input sub_t s);
    /*verilator no_inline_task*/
    proj_t p;
    int sum [32][32];
    int dy;
    int dx;
    int y;
    int x;

    // Clear the sums
    for (int row = 0; row < 32; row++) begin
      for (int column = 0; column < 32; column++)
        sum[row][column] = 0;
    end

    // Spread every position over its footprint
    for (int k = 0; k < 4; k++) begin
      dy = k / 2;
      dx = k % 2;
      for (int i = 0; i < 16; i++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 16; j++) begin
          for (int t = -1; t <= 2; t++) begin
            for (int u = -1; u <= 2; u++) begin
              y = 2 * i + dy + t;
              x = 2 * j + dx + u;
              if (y >= 0 && y < 32 && x >= 0 && x < 32)
                sum[y][x] += WEIGHT[t + 1] * WEIGHT[u + 1] * int'(s[k][i][j]);
            end
          end
        end
      end
    end

    // Round each pixel
    for (int row = 0; row < 32; row++) begin
      for (int column = 0; column < 32; column++)
        p[row][column] = 14'((sum[row][column] + 8) >> 4);
    end
    return p;
  endfunction

  // Residual
  function automatic resid_t sfg_model_residual(input frame_t f, input sub_t s);
    /*verilator no_inline_task*/
    resid_t r;
    proj_t p;

    p = sfg_model_projection(s);
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++)
        r[y][x] = 14'(sfg_model_sat14(4 * int'(f[y][x]) - int'(p[y][x])));
    end
    return r;
  endfunction

  // Gather, scale and clamp
  function automatic sub_t sfg_model_backproj(input resid_t r, input sub_t s, input int unsigned step,
                                              input int unsigned clamp_lo, input int unsigned clamp_hi);
    /*verilator no_inline_task*/
    sub_t updated;
    int n;
    int dy;
    int dx;
    int y;
    int x;
    int g;
    int v;

    // Stop on settings wider than their ring fields
    if (step > 7 || clamp_lo > 4095 || clamp_hi > 4095)
      $fatal(1, "sfg_model_backproj: step %0d, clamp_lo %0d or clamp_hi %0d out of range", step, clamp_lo, clamp_hi);

    n = 8 + int'(step);
    for (int k = 0; k < 4; k++) begin
      dy = k / 2;
      dx = k % 2;
      for (int i = 0; i < 16; i++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 16; j++) begin
          g = 0;
          for (int t = -1; t <= 2; t++) begin
            for (int u = -1; u <= 2; u++) begin
              y = 2 * i + dy + t;
              x = 2 * j + dx + u;
              if (y >= 0 && y < 32 && x >= 0 && x < 32)
                g += WEIGHT[t + 1] * WEIGHT[u + 1] * int'(r[y][x]);
            end
          end

          // The arithmetic shift rounds half up for both signs, so -2.5 becomes -2.
          v = int'(s[k][i][j]) + ((g + (1 << (n - 1))) >>> n);

          // Apply the lower limit first so that clamp_hi wins
          if (v < int'(clamp_lo))
            v = int'(clamp_lo);
          if (v > int'(clamp_hi))
            v = int'(clamp_hi);
          updated[k][i][j] = 12'(v);
        end
      end
    end
    return updated;
  endfunction

  // Core positions to output values
  function automatic result_t sfg_model_output(input sub_t s);
    /*verilator no_inline_task*/
    result_t o;
    int position;
    int rounded;

    for (int i = 2; i <= 13; i++) begin
      for (int j = 2; j <= 13; j++) begin
        position = 12 * (i - 2) + (j - 2);
        for (int k = 0; k < 4; k++) begin
          // Saturate so that 1023.5 and above leave as 1023 instead of wrapping to 0.
          rounded = (int'(s[k][i][j]) + 2) >> 2;
          if (rounded > 1023)
            rounded = 1023;
          o[position][k] = 10'(rounded);
        end
      end
    end
    return o;
  endfunction

  // Whole window
  function automatic result_t sfg_model_window(input frame_t f, input int unsigned step,
                                               input int unsigned clamp_lo, input int unsigned clamp_hi);
    /*verilator no_inline_task*/
    sub_t s;
    resid_t r;

    s = sfg_model_init(f);
    for (int iteration = 1; iteration <= 3; iteration++) begin
      r = sfg_model_residual(f, s);
      s = sfg_model_backproj(r, s, step, clamp_lo, clamp_hi);
    end
    return sfg_model_output(s);
  endfunction

  // Input beat n of a window
  function automatic logic [127:0] sfg_model_beat(input frame_t f, input int unsigned n);
    /*verilator no_inline_task*/
    logic [127:0] beat;
    int y;
    int b;

    y = int'(n / 4);
    b = int'(n % 4);
    for (int l = 0; l < 8; l++)
      beat[16 * l +: 16] = {4'b0000, f[y][8 * b + l]};
    return beat;
  endfunction

  // Frame from the 128 beats of a window
  function automatic frame_t sfg_model_frame(input beats_t beats);
    /*verilator no_inline_task*/
    frame_t f;

    for (int n = 0; n < 128; n++) begin
      for (int l = 0; l < 8; l++)
        f[n / 4][8 * (n % 4) + l] = beats[n][16 * l +: 12];
    end
    return f;
  endfunction

  // Output word of position p on out_data
  function automatic logic [63:0] sfg_model_out_data(input result_t o, input int unsigned p);
    /*verilator no_inline_task*/
    logic [63:0] word;

    for (int k = 0; k < 4; k++)
      word[16 * k +: 16] = {6'b000000, o[p][k]};
    return word;
  endfunction

  // Result of position p on the tile's res_data
  function automatic logic [39:0] sfg_model_res_data(input result_t o, input int unsigned p);
    /*verilator no_inline_task*/
    logic [39:0] word;

    for (int k = 0; k < 4; k++)
      word[10 * k +: 10] = o[p][k];
    return word;
  endfunction

  // Subframe bank word at address 16i + j
  function automatic logic [63:0] sfg_model_sub_word(input sub_t s, input int unsigned address);
    /*verilator no_inline_task*/
    logic [63:0] word;

    for (int k = 0; k < 4; k++)
      word[16 * k +: 16] = {4'b0000, s[k][address / 16][address % 16]};
    return word;
  endfunction

  // Residual bank word at address 8y + c
  function automatic logic [63:0] sfg_model_resid_word(input resid_t r, input int unsigned address);
    /*verilator no_inline_task*/
    logic [63:0] word;

    for (int l = 0; l < 4; l++)
      word[16 * l +: 16] = 16'(r[address / 8][4 * (address % 8) + l]);
    return word;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
