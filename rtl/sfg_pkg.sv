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
  localparam int START_DELAY = 2;

  // Start pulse to the cycle after the unit's last bank request
  localparam int PASS_CYCLES_INIT = 270;
  localparam int PASS_CYCLES_RESID = 272;
  localparam int PASS_CYCLES_BACK = 281;
  localparam int PASS_CYCLES_BACK_LAST = 249;

  // Start pulse of the last back-projection to res_last at the unit output
  localparam int BACK_LAST_RES_CYCLES = 246;

  // Last beat at the tile's ld pins to the earliest init command at its cmd pins
  localparam int LOAD_TO_INIT_CYCLES = 1;

  // Result at the unit output to the tile's res pins
  localparam int RES_PORT_DELAY = 1;

endpackage
