// Sackville-SFG testbench types and stimulus

package sfg_tb_pkg;

  import sfg_model_pkg::*;

  // Write fields of the register ring, bit 0 last
  typedef struct packed {
    logic error_clear;
    logic [11:0] engine_mask;
    logic [11:0] clamp_hi;
    logic [11:0] clamp_lo;
    logic [2:0] step;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{
    error_clear: 1'b0,
    engine_mask: 12'hfff,
    clamp_hi: 12'd4095,
    clamp_lo: 12'd0,
    step: 3'd2
  };

  // Ring bit positions
  localparam int RING_BITS = 42;
  localparam int RING_FRAMING_ERROR = 40;
  localparam int RING_SETTINGS_APPLIED = 41;

  // Window content kinds
  localparam int NATURAL = 0;
  localparam int CONTRAST = 1;
  localparam int MIXED = 2;
  localparam int PREPARED = 3;

  // Limits from the interface
  localparam int LATENCY_LIMIT = 2000;
  localparam int WINDOW_BEATS = 128;
  localparam int WINDOW_POSITIONS = 144;
  localparam int SPACING_CYCLES = 32;
  localparam int CORE_RESET_CYCLES = 7;
  localparam int RING_RESET_CYCLES = 4;

  // Banks and clock gates of each engine
  localparam int ENGINES = 12;
  localparam int BANKS = 5;
  localparam int FRAME0 = 0;
  localparam int FRAME1 = 1;
  localparam int SUB0 = 2;
  localparam int SUB1 = 3;
  localparam int RESID = 4;
  localparam int GATES = 4;
  localparam int INIT_GATE = 0;
  localparam int RESID_GATE = 1;
  localparam int BACK_GATE = 2;
  localparam int RESULT_GATE = 3;
  localparam string BANK_NAMES [BANKS] = '{"frame0", "frame1", "sub0", "sub1", "resid"};
  localparam string GATE_NAMES [GATES] = '{"u_init.u_clock_gate", "u_resid.u_clock_gate", "u_back.u_clock_gate",
                                            "u_result_gate"};

  // Pins as the probes bound into the bank macro, the tile and the clock gate
  // cell last saw them; each probe counts itself so that a missing or doubled
  // one shows. Bank b of engine e is entry BANKS * e + b, gate g is GATES * e + g.
  int bank_probes [ENGINES * BANKS] = '{default: 0};
  logic bank_ce [ENGINES * BANKS] = '{default: 1'bx};
  logic bank_we [ENGINES * BANKS] = '{default: 1'bx};
  logic [7:0] bank_addr [ENGINES * BANKS] = '{default: 8'bx};
  int tile_probes [ENGINES] = '{default: 0};
  logic tile_core_rst [ENGINES] = '{default: 1'bx};
  logic tile_ld_valid [ENGINES] = '{default: 1'bx};
  logic tile_cmd_valid [ENGINES] = '{default: 1'bx};
  logic [2:0] tile_cmd_pass [ENGINES] = '{default: 3'bx};
  int gate_probes [ENGINES * GATES] = '{default: 0};
  bit gate_pulse [ENGINES * GATES] = '{default: 1'b0};

  // Position of pattern in text at or after from, or -1
  function automatic int find_text(input string text, input string pattern, input int from = 0);
    for (int i = from; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i;
    end
    return -1;
  endfunction

  // Decimal number that starts at position, or -1
  function automatic int number_at(input string text, input int position);
    int value;

    value = -1;
    for (int i = position; i < text.len() && text[i] >= "0" && text[i] <= "9"; i++)
      value = (value < 0 ? 0 : value * 10) + int'(text[i] - "0");
    return value;
  endfunction

  // Engine named by "prefix<number>" in an instance path, or -1
  function automatic int engine_in_path(input string path, input string prefix);
    int at;
    int engine;

    at = find_text(path, prefix);
    if (at < 0)
      return -1;
    engine = number_at(path, at + prefix.len());
    return engine < ENGINES ? engine : -1;
  endfunction

  // Register rules of the engine units, judged by checks bound into the units.
  // Each check counts itself as entry RULES * e + r, so a missing or doubled
  // one shows, and queues what it finds for the bench to report.
  localparam int RULES = 4;
  localparam int LOAD_WINDOW = 0;
  localparam int PIPELINE_RESET = 1;
  localparam int LIMIT_LOAD = 2;
  localparam int READ_HOLD = 3;
  localparam string RULE_NAMES [RULES] = '{"initializer load window", "residual pipeline reset",
                                           "back-projection limit load", "read data hold"};

  // A random start state can pulse a unit's reset for a cycle or two before
  // the core reset reaches it, so a check is armed only once the reset has
  // held for this many edges.
  localparam int ARMING_EDGES = 4;

  int rule_checks [ENGINES * RULES] = '{default: 0};
  longint rule_events [RULES] = '{default: 0};
  string rule_faults [$];

  // Only step and the clamp limits change a window's result.
  function automatic bit same_arithmetic(input settings_t a, input settings_t b);
    return a.step == b.step && a.clamp_lo == b.clamp_lo && a.clamp_hi == b.clamp_hi;
  endfunction

  function automatic string settings_text(input settings_t s);
    return $sformatf("step %0d, clamp %0d..%0d, mask %03h, error_clear %0d",
                     s.step, s.clamp_lo, s.clamp_hi, s.engine_mask, s.error_clear);
  endfunction

  // Seeded stimulus, independent of the simulator's own generator
  class sfg_tb_stimulus;
    int unsigned state;
    frame_t frame;
    bit upper_noise;

    function new(input int unsigned seed);
      upper_noise = 1'b0;
      state = seed * 32'h9e3779b9 + 32'h6a09e667;
      if (state == 0)
        state = 32'h1234567;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Uniform in low..high, both included
    function int range(input int low, input int high);
      return low + int'(next() % (32'(high - low) + 1));
    endfunction

    function bit chance(input int percent);
      return range(0, 99) < percent;
    endfunction

    // Next window of a kind; PREPARED keeps the frame already set
    function void make(input int kind);
      if (kind == CONTRAST || (kind == MIXED && chance(15)))
        contrast();
      else if (kind != PREPARED)
        natural();
    endfunction

    // Fill bits 15:12 of the lanes with noise when asked; the block must ignore them.
    function logic [127:0] beat(input int n);
      logic [127:0] data;

      data = sfg_model_beat(frame, n % WINDOW_BEATS);
      if (upper_noise) begin
        for (int l = 0; l < 8; l++)
          data[16 * l + 12 +: 4] = 4'(next());
      end
      return data;
    endfunction

    function logic [11:0] limit_pixel(input int value);
      if (value < 0)
        return 12'd0;
      if (value > 4095)
        return 12'd4095;
      return 12'(value);
    endfunction

    // Flat field
    function void flat(input int value);
      for (int y = 0; y < 32; y++) begin
        for (int x = 0; x < 32; x++)
          frame[y][x] = limit_pixel(value);
      end
    endfunction

    // Checkerboard of square cells
    function void checkerboard(input int size, input int low, input int high);
      for (int y = 0; y < 32; y++) begin
        for (int x = 0; x < 32; x++)
          frame[y][x] = limit_pixel((((y / size) + (x / size)) % 2) != 0 ? high : low);
      end
    endfunction

    // Straight edge: vertical (0), horizontal (1) or diagonal (2)
    function void boundary(input int direction, input int position, input int low, input int high);
      int distance;

      for (int y = 0; y < 32; y++) begin
        for (int x = 0; x < 32; x++) begin
          case (direction)
            0: distance = x - position;
            1: distance = y - position;
            default: distance = x + y - position;
          endcase
          frame[y][x] = limit_pixel(distance >= 0 ? high : low);
        end
      end
    endfunction

    // Uniform noise over the whole range
    function void noise();
      for (int y = 0; y < 32; y++) begin
        for (int x = 0; x < 32; x++)
          frame[y][x] = 12'(range(0, 4095));
      end
    endfunction

    // Natural-looking content: a smooth surface from a coarse grid of levels,
    // an occasional soft or hard edge, and a little grain.
    function void natural();
      int grid [5][5];
      int base;
      int spread;
      int gy;
      int gx;
      int fy;
      int fx;
      int top;
      int bottom;
      int value;
      int edge_kind;
      int edge_offset;
      int edge_step;
      int edge_width;
      int grain;
      int distance;

      // Draw the coarse grid around a random mean level
      base = range(300, 3700);
      spread = range(100, 900);
      for (int row = 0; row < 5; row++) begin
        for (int column = 0; column < 5; column++)
          grid[row][column] = base + range(-spread, spread);
      end

      edge_kind = range(0, 3);
      edge_offset = range(8, 54);
      edge_step = range(-1500, 1500);
      edge_width = range(0, 3);
      grain = range(2, 40);

      for (int y = 0; y < 32; y++) begin
        for (int x = 0; x < 32; x++) begin
          // Interpolate the grid bilinearly, eight pixels a cell
          gy = y / 8;
          gx = x / 8;
          fy = y % 8;
          fx = x % 8;
          top = grid[gy][gx] * (8 - fx) + grid[gy][gx + 1] * fx;
          bottom = grid[gy + 1][gx] * (8 - fx) + grid[gy + 1][gx + 1] * fx;
          value = (top * (8 - fy) + bottom * fy) / 64;

          // Add the edge, if any
          if (edge_kind != 0) begin
            case (edge_kind)
              1: distance = 2 * x - edge_offset;
              2: distance = 2 * y - edge_offset;
              default: distance = x + y - edge_offset / 2;
            endcase
            if (distance > edge_width)
              value += edge_step;
            else if (distance >= -edge_width && edge_width != 0)
              value += edge_step * (distance + edge_width) / (2 * edge_width + 1);
          end

          value += range(-grain, grain);
          frame[y][x] = limit_pixel(value);
        end
      end
    endfunction

    // Windows that move the residual into saturation
    function void contrast();
      case (range(0, 4))
        0: checkerboard(1, 0, 4095);
        1: checkerboard(2, 0, 4095);
        2: boundary(range(0, 2), range(4, 28), 0, 4095);
        3: checkerboard(range(1, 4), range(0, 200), range(3900, 4095));
        default: noise();
      endcase
    endfunction
  endclass

  // Expected window with the settings it may have sampled
  class sfg_tb_window;
    int index;
    frame_t frame;
    longint first_cycle;
    longint last_cycle;
    settings_t candidates [$];
    result_t results [4];
    bit mismatch [4];
    bit reported;

    function new();
      index = 0;
      first_cycle = 0;
      last_cycle = 0;
      reported = 1'b0;
      foreach (mismatch[c])
        mismatch[c] = 1'b0;
    endfunction

    function void add_candidate(input settings_t s);
      foreach (candidates[c]) begin
        if (same_arithmetic(candidates[c], s))
          return;
      end
      if (candidates.size() < 4)
        candidates.push_back(s);
    endfunction

    function void compute();
      foreach (candidates[c]) begin
        results[c] = sfg_model_window(frame, candidates[c].step, candidates[c].clamp_lo, candidates[c].clamp_hi);
        mismatch[c] = 1'b0;
      end
    endfunction

    // Return 1 while at least one candidate still matches
    function bit check(input int position, input logic [63:0] data);
      bit matching;

      matching = 1'b0;
      foreach (candidates[c]) begin
        if (!mismatch[c]) begin
          if (data !== sfg_model_out_data(results[c], position))
            mismatch[c] = 1'b1;
          else
            matching = 1'b1;
        end
      end
      return matching;
    endfunction

    function logic [63:0] expected_data(input int position);
      return sfg_model_out_data(results[0], position);
    endfunction
  endclass

endpackage
