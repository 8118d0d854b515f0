// Sackville-SFG shared constants

package sfg_pkg;

  // Sizes
  localparam int ENGINES = 12;
  localparam int WINDOW_BEATS = 128;
  localparam int BANK_WORDS = 256;

  // Pass codes on cmd_pass
  localparam logic [2:0] PASS_INIT = 3'd0;
  localparam logic [2:0] PASS_RESID_0 = 3'd1;
  localparam logic [2:0] PASS_RESID_1 = 3'd2;
  localparam logic [2:0] PASS_BACK_0 = 3'd3;
  localparam logic [2:0] PASS_BACK_1 = 3'd4;
  localparam logic [2:0] PASS_BACK_LAST = 3'd5;

  // Unit request to read data on rdata, in cycles
  localparam int READ_LATENCY = 3;

  // Command at the tile pins to the unit's start pulse
  localparam int START_DELAY = 1;

  // Start pulse to the cycle after the unit's last bank request
  localparam int PASS_CYCLES_INIT = 266;
  localparam int PASS_CYCLES_RESID = 272;
  localparam int PASS_CYCLES_BACK = 281;
  localparam int PASS_CYCLES_BACK_LAST = 249;

  // Start pulse of the last back-projection to res_last at the unit output
  localparam int BACK_LAST_RES_CYCLES = 246;

  // Last beat at the tile's ld pins to the earliest init command at its cmd pins
  localparam int LOAD_TO_INIT_CYCLES = 0;

  // Result at the unit output to the tile's res pins
  localparam int RES_PORT_DELAY = 1;

  // Tile t and tile t + COLUMNS face each other across the channel
  localparam int COLUMNS = 6;

  // Registers from s_axis to the tile's ld pins
  localparam int LOAD_STAGES = 3;

  // Registers from an engine's ready decode to s_axis_tready
  localparam int READY_STAGES = 3;

  // Registers from the core reset synchronizer to the tile's core_rst pin
  localparam int RESET_STAGES = 2;

  // Registers from the tile's res pins to out_*
  localparam int MERGE_STAGES = 4;

  // Cycles without a beat after a window's last beat before the next first beat
  localparam int SPACING_CYCLES = 32;

  // Skid FIFO of the output merge
  localparam int MERGE_FIFO_DEPTH = 32;

  // Settings in ring bits 38:0, step in bits 2:0
  typedef struct packed {
    logic [11:0] engine_mask;
    logic [11:0] clamp_hi;
    logic [11:0] clamp_lo;
    logic [2:0] step;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    engine_mask: 12'hfff,
    clamp_hi: 12'd4095,
    clamp_lo: 12'd0,
    step: 3'd2
  };

  // One transfer from the ring to the core
  typedef struct packed {
    logic error_clear;
    settings_t settings;
  } transfer_t;

endpackage
