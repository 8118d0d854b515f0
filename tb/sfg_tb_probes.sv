// Testbench probes of bank, tile and clock gate pins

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
