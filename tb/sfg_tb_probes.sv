// Testbench probes of pins and unit registers

// Bank macro u_BANK_t.u_ram: chip and write enable
module sfg_tb_bank_probe
  import sfg_tb_pkg::*;
(
  input logic ce_in,
  input logic we_in,
  input logic [7:0] addr_in
);

  int engine = -1;
  int bank = -1;

  initial begin
    string path;

    path = $sformatf("%m");
    for (int b = 0; b < BANKS; b++) begin
      if (engine_in_path(path, {"u_", BANK_NAMES[b], "_"}) >= 0) begin
        engine = engine_in_path(path, {"u_", BANK_NAMES[b], "_"});
        bank = b;
      end
    end
    if (engine >= 0) begin
      bank_probes[BANKS * engine + bank]++;
      bank_ce[BANKS * engine + bank] = ce_in;
      bank_we[BANKS * engine + bank] = we_in;
      bank_addr[BANKS * engine + bank] = addr_in;
    end
  end

  always @(ce_in or we_in or addr_in) begin
    if (engine >= 0) begin
      bank_ce[BANKS * engine + bank] = ce_in;
      bank_we[BANKS * engine + bank] = we_in;
      bank_addr[BANKS * engine + bank] = addr_in;
    end
  end

endmodule

// Tile u_tile_t: reset, load and pass command pins
module sfg_tb_tile_probe
  import sfg_tb_pkg::*;
(
  input logic core_rst,
  input logic ld_valid,
  input logic cmd_valid,
  input logic [2:0] cmd_pass
);

  int engine = -1;

  initial begin
    engine = engine_in_path($sformatf("%m"), "u_tile_");
    if (engine >= 0) begin
      tile_probes[engine]++;
      tile_core_rst[engine] = core_rst;
      tile_ld_valid[engine] = ld_valid;
      tile_cmd_valid[engine] = cmd_valid;
      tile_cmd_pass[engine] = cmd_pass;
    end
  end

  always @(core_rst or ld_valid or cmd_valid or cmd_pass) begin
    if (engine >= 0) begin
      tile_core_rst[engine] = core_rst;
      tile_ld_valid[engine] = ld_valid;
      tile_cmd_valid[engine] = cmd_valid;
      tile_cmd_pass[engine] = cmd_pass;
    end
  end

endmodule

// Clock gate cell: a rising edge of its gated clock
module sfg_tb_gate_probe
  import sfg_tb_pkg::*;
(
  input logic GCLK
);

  int engine = -1;
  int gate = -1;

  // Name the gate from its instance path; gates that synthesis adds match none
  initial begin
    string path;

    path = $sformatf("%m");
    for (int g = 0; g < RESULT_GATE; g++) begin
      if (find_text(path, {".", GATE_NAMES[g], "."}) >= 0 || find_text(path, {"\\", GATE_NAMES[g], "."}) >= 0) begin
        engine = engine_in_path(path, "u_tile_");
        gate = g;
      end
    end
    if (find_text(path, "u_merge.g_tile[") >= 0 && find_text(path, {".", GATE_NAMES[RESULT_GATE], "."}) >= 0) begin
      engine = engine_in_path(path, "u_merge.g_tile[");
      gate = RESULT_GATE;
    end
    if (engine >= 0)
      gate_probes[GATES * engine + gate]++;
  end

  always @(posedge GCLK) begin
    if (engine >= 0)
      gate_pulse[GATES * engine + gate] = 1'b1;
  end

endmodule

// Bind the probes wherever the macro, the tile and the cell stand. These keep
// their names in the RTL and in the netlists, where the wrappers are flattened.
bind fakeram_256x64 sfg_tb_bank_probe u_tb_bank_probe (.ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));

bind sfg_tile sfg_tb_tile_probe u_tb_tile_probe (
  .core_rst(core_rst),
  .ld_valid(ld_valid),
  .cmd_valid(cmd_valid),
  .cmd_pass(cmd_pass)
);

bind ICGx1_ASAP7_75t_R sfg_tb_gate_probe u_tb_gate_probe (.GCLK(GCLK));

// Initializer u_init: loads of the line buffer and partial sums
module sfg_tb_load_window_check
  import sfg_tb_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic start,
  input logic [11:0] line [4][8],
  input logic [14:0] partial_upper [8],
  input logic [14:0] partial_lower [8]
);

  localparam int FIRST_LOAD = 4;
  localparam int LAST_LOAD = 263;

  int engine = -1;
  bit armed = 1'b0;
  int reset_edges = 0;
  bit last_reset = 1'b1;
  int offset = -1;
  int last_offset = -1;
  logic [623:0] held;
  logic [623:0] now;

  initial begin
    engine = engine_in_path($sformatf("%m"), "u_tile_");
    if (engine >= 0)
      rule_checks[RULES * engine + LOAD_WINDOW]++;
  end

  always @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int x = 0; x < 8; x++)
        now[12 * (8 * row + x) +: 12] = line[row][x];
    end
    for (int x = 0; x < 8; x++) begin
      now[384 + 15 * x +: 15] = partial_upper[x];
      now[504 + 15 * x +: 15] = partial_lower[x];
    end

    // Judge the last edge by the cycle that it ended
    if (armed && engine >= 0 && !last_reset && now !== held) begin
      rule_events[LOAD_WINDOW]++;
      if (last_offset < FIRST_LOAD || last_offset > LAST_LOAD)
        rule_faults.push_back($sformatf("engine %0d: initializer line buffer or partial sums loaded at the end of %s",
                                        engine, last_offset < 0 ? "a cycle outside a pass" :
                                        $sformatf("offset %0d from the start pulse, outside %0d to %0d",
                                                  last_offset, FIRST_LOAD, LAST_LOAD)));
    end

    // Count this cycle from the start pulse, unless a reset ended the pass
    if (start === 1'b1)
      offset = 0;
    else if (last_reset || offset < 0 || offset > LAST_LOAD)
      offset = -1;
    else
      offset++;

    held = now;
    last_offset = offset;
    last_reset = rst !== 1'b0;
    reset_edges = rst === 1'b1 ? reset_edges + 1 : 0;
    if (reset_edges >= ARMING_EDGES)
      armed = 1'b1;
  end

endmodule

// Residual unit u_resid: shift pipelines in reset
module sfg_tb_pipeline_reset_check
  import sfg_tb_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic [2:0] shift_even_pipe,
  input logic [2:0] shift_odd_pipe
);

  int engine = -1;
  bit last_reset = 1'b0;

  initial begin
    engine = engine_in_path($sformatf("%m"), "u_tile_");
    if (engine >= 0)
      rule_checks[RULES * engine + PIPELINE_RESET]++;
  end

  always @(posedge clk) begin
    if (engine >= 0 && last_reset) begin
      rule_events[PIPELINE_RESET]++;
      if (shift_even_pipe !== 3'b000 || shift_odd_pipe !== 3'b000)
        rule_faults.push_back($sformatf("engine %0d: residual shift pipelines even %b, odd %b after an edge in reset",
                                        engine, shift_even_pipe, shift_odd_pipe));
    end
    last_reset = rst === 1'b1;
  end

endmodule

// Back-projection unit u_back: its copy of step and clamp limits
module sfg_tb_limit_load_check
  import sfg_tb_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic start,
  input logic [2:0] step,
  input logic [11:0] clamp_lo,
  input logic [11:0] clamp_hi,
  input logic [2:0] pass_step,
  input logic [11:0] pass_lo,
  input logic [11:0] pass_hi
);

  int engine = -1;
  bit armed = 1'b0;
  int reset_edges = 0;
  bit last_start = 1'b0;
  logic [26:0] offered;
  logic [26:0] held;
  logic [26:0] now;

  initial begin
    engine = engine_in_path($sformatf("%m"), "u_tile_");
    if (engine >= 0)
      rule_checks[RULES * engine + LIMIT_LOAD]++;
  end

  always @(posedge clk) begin
    now = {pass_step, pass_lo, pass_hi};

    // Judge the last edge: a start pulse loads the settings offered with it,
    // and every other edge leaves them
    if (armed && engine >= 0) begin
      if (last_start) begin
        rule_events[LIMIT_LOAD]++;
        if (now !== offered)
          rule_faults.push_back($sformatf("engine %0d: back-projection took step %0d, clamp %0d..%0d with its start pulse, offered step %0d, clamp %0d..%0d",
                                          engine, pass_step, pass_lo, pass_hi, offered[26:24], offered[23:12], offered[11:0]));
      end
      else if (now !== held) begin
        rule_faults.push_back($sformatf("engine %0d: back-projection settings changed to step %0d, clamp %0d..%0d without a start pulse",
                                        engine, pass_step, pass_lo, pass_hi));
      end
    end

    held = now;
    offered = {step, clamp_lo, clamp_hi};
    last_start = start === 1'b1;
    reset_edges = rst === 1'b1 ? reset_edges + 1 : 0;
    if (reset_edges >= ARMING_EDGES)
      armed = 1'b1;
  end

endmodule

// Engine controller u_ctrl: read data registers
module sfg_tb_read_hold_check
  import sfg_tb_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic [BANKS-1:0] bank_ce,
  input logic [BANKS-1:0] bank_we,
  input logic [63:0] frame0_data,
  input logic [63:0] frame1_data,
  input logic [63:0] src_data,
  input logic [63:0] resid_data
);

  localparam int REGISTERS = 4;
  localparam string REGISTER_NAMES [REGISTERS] = '{"frame 0", "frame 1", "subframe", "resid"};

  int engine = -1;
  bit armed = 1'b0;
  int reset_edges = 0;
  logic [BANKS-1:0] read_before = '0;
  logic [BANKS-1:0] read_earlier = '0;
  logic [63:0] held [REGISTERS];
  logic [63:0] now [REGISTERS];
  bit returned [REGISTERS];

  initial begin
    engine = engine_in_path($sformatf("%m"), "u_tile_");
    if (engine >= 0)
      rule_checks[RULES * engine + READ_HOLD]++;
  end

  always @(posedge clk) begin
    now = '{frame0_data, frame1_data, src_data, resid_data};

    // A word read in one cycle leaves the bank in the next, and the register
    // takes it at the edge that ends that cycle
    returned[0] = read_earlier[FRAME0];
    returned[1] = read_earlier[FRAME1];
    returned[2] = read_earlier[SUB0] || read_earlier[SUB1];
    returned[3] = read_earlier[RESID];
    for (int r = 0; r < REGISTERS; r++) begin
      if (armed && engine >= 0 && now[r] !== held[r]) begin
        rule_events[READ_HOLD]++;
        if (!returned[r])
          rule_faults.push_back($sformatf("engine %0d: %s read data register changed from %h to %h without a read returning",
                                          engine, REGISTER_NAMES[r], held[r], now[r]));
      end
      held[r] = now[r];
    end

    read_earlier = read_before;
    for (int b = 0; b < BANKS; b++)
      read_before[b] = bank_ce[b] === 1'b1 && bank_we[b] === 1'b0;
    reset_edges = rst === 1'b1 ? reset_edges + 1 : 0;
    if (reset_edges >= ARMING_EDGES)
      armed = 1'b1;
  end

endmodule

// Bind the register checks into the units, which have instances only in the
// RTL. A flattened design has none, and the bench then says so.
bind sfg_initializer sfg_tb_load_window_check u_tb_load_window_check (
  .clk(clk),
  .rst(rst),
  .start(start),
  .line(line),
  .partial_upper(partial_upper),
  .partial_lower(partial_lower)
);

bind sfg_residual sfg_tb_pipeline_reset_check u_tb_pipeline_reset_check (
  .clk(clk),
  .rst(rst),
  .shift_even_pipe(shift_even_pipe),
  .shift_odd_pipe(shift_odd_pipe)
);

bind sfg_backproj sfg_tb_limit_load_check u_tb_limit_load_check (
  .clk(clk),
  .rst(rst),
  .start(start),
  .step(step),
  .clamp_lo(clamp_lo),
  .clamp_hi(clamp_hi),
  .pass_step(pass_step),
  .pass_lo(pass_lo),
  .pass_hi(pass_hi)
);

bind sfg_engine_ctrl sfg_tb_read_hold_check u_tb_read_hold_check (
  .clk(clk),
  .rst(rst),
  .bank_ce({resid_ce, sub1_ce, sub0_ce, frame1_ce, frame0_ce}),
  .bank_we({resid_we, sub1_we, sub0_we, frame1_we, frame0_we}),
  .frame0_data(frame0_data),
  .frame1_data(frame1_data),
  .src_data(src_data),
  .resid_data(resid_data)
);
