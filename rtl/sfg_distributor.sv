// Input distributor

module sfg_distributor
  import sfg_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic               path_reset,
  input  logic               scan_en,

  input  logic [127:0]       s_axis_tdata,
  input  logic               s_axis_tvalid,
  input  logic               s_axis_tlast,
  output logic               s_axis_tready,

  input  logic [ENGINES-1:0] engine_mask,
  input  logic               settings_received,
  input  logic [ENGINES-1:0] engine_ready,
  output logic               framing_error_set,

  output logic [ENGINES-1:0] ld_valid,
  output logic [COLUMNS-1:0] ld_last,
  output logic [127:0]       ld_data [COLUMNS],
  output logic [ENGINES-1:0] window_end,
  output logic [ENGINES-1:0] window_slot
);

  localparam int HALVES = 2;
  localparam int HALF_COLUMNS = COLUMNS / HALVES;
  localparam int LAST_BEAT = WINDOW_BEATS - 1;
  localparam int LANES = 8;
  localparam int PIXEL_BITS = 12;
  localparam int PIXELS_BITS = LANES * PIXEL_BITS;

  // Framing state
  logic [6:0] count;
  logic discard;
  logic [3:0] engine;
  logic [3:0] last_engine;
  logic [3:0] candidate;
  logic [3:0] choice;
  logic [31:0] doubled_mask;
  logic [ENGINES-1:0] rotated_mask;
  logic [15:0] ready_table;
  logic slot;
  logic [5:0] spacing;
  logic ready;
  logic up;
  logic [ENGINES-1:0] engine_ready_seen;

  // Beat at the input port
  logic accept;
  logic in_window;
  logic final_beat;
  logic early;
  logic [3:0] beat_engine;
  logic in_window_next;
  logic spacing_ok_next;
  logic first_ok;
  logic load_beat;

  // Input register
  logic beat_clk;
  logic beat_valid;
  logic [PIXELS_BITS-1:0] pixels;
  logic [PIXELS_BITS-1:0] beat_data;
  logic beat_last;
  logic beat_end;
  logic [3:0] beat_tile;
  logic beat_slot;

  // Channel halves
  logic [HALVES-1:0] half_load;
  logic [HALVES-1:0] half_clk;
  logic [HALVES-1:0] half_valid;
  logic [PIXELS_BITS-1:0] half_data [HALVES];
  logic [HALVES-1:0] half_last;
  logic [HALVES-1:0] half_end;
  logic [3:0] half_tile [HALVES];
  logic [HALVES-1:0] half_slot;

  // Columns
  logic [COLUMNS-1:0] column_load;
  logic [COLUMNS-1:0] column_clk;

  function automatic int column_of(input logic [3:0] tile);
    return (int'(tile) >= COLUMNS) ? int'(tile) - COLUMNS : int'(tile);
  endfunction

  function automatic int half_of(input logic [3:0] tile);
    return column_of(tile) / HALF_COLUMNS;
  endfunction

  // Check the pipeline depth that the scheduler counts on
  if (LOAD_STAGES != 3) begin : g_stage_check
    $error("sfg_distributor builds three load stages, LOAD_STAGES is %0d", LOAD_STAGES);
  end

  // Drop ready with the synchronized reset, one edge before this block resets, so that no beat
  // is taken by logic that is about to clear
  assign s_axis_tready = ready & ~core_reset;

  // Classify the beat at the port
  assign accept = s_axis_tvalid & s_axis_tready;
  assign in_window = discard || (count != 7'd0);
  assign final_beat = !discard && (count == 7'(LAST_BEAT));
  assign early = !discard && s_axis_tlast && (count != 7'(LAST_BEAT));
  assign beat_engine = (count == 7'd0) ? candidate : engine;
  assign load_beat = accept && !discard;

  // Count beats and frame windows
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count <= 7'd0;
      discard <= 1'b0;
      engine <= 4'(ENGINES - 1);
      last_engine <= 4'(ENGINES - 1);
      slot <= 1'b0;
    end
    else if (accept) begin
      if (discard) begin
        discard <= !s_axis_tlast;
      end
      else begin
        engine <= beat_engine;
        discard <= final_beat && !s_axis_tlast;
        if (early || final_beat)
          count <= 7'd0;
        else
          count <= count + 7'd1;
        if (final_beat)
          last_engine <= beat_engine;
        if (final_beat)
          slot <= !slot;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      framing_error_set <= 1'b0;
    else
      framing_error_set <= accept && (early || (final_beat && !s_axis_tlast));
  end

  // Count idle cycles after the last beat of a window
  always_ff @(posedge core_clk) begin
    if (core_reset)
      spacing <= 6'(SPACING_CYCLES);
    else if (accept && final_beat)
      spacing <= 6'd0;
    else if (!accept && spacing != 6'(SPACING_CYCLES))
      spacing <= spacing + 6'd1;
  end

  // Pick the first enabled engine after the last completed window, wrapping round.
  // A discarded part leaves last_engine alone, so its restart is steered as if it had not come.
  assign doubled_mask = {8'd0, engine_mask, engine_mask};
  assign rotated_mask = doubled_mask[5'(last_engine) + 5'd1 +: ENGINES];

  always_comb begin
    logic [4:0] next;
    next = 5'(last_engine) + 5'd1;
    for (int offset = ENGINES - 1; offset >= 0; offset--) begin
      if (rotated_mask[offset])
        next = 5'(last_engine) + 5'd1 + 5'(offset);
    end
    choice = (next >= 5'(ENGINES)) ? 4'(next - 5'(ENGINES)) : 4'(next);
  end

  // Choose again in every cycle, with the mask of that cycle
  always_ff @(posedge core_clk) begin
    if (core_reset)
      candidate <= 4'd0;
    else
      candidate <= choice;
  end

  // Decide the ready for the next cycle
  assign in_window_next = accept ? !s_axis_tlast : in_window;
  assign spacing_ok_next = !(accept && final_beat)
                           && ((spacing == 6'(SPACING_CYCLES))
                               || (spacing == 6'(SPACING_CYCLES - 1) && !accept));

  // Offer a first beat only to a choice that held for a cycle, whose readiness is then known
  assign first_ok = up && (|engine_mask) && spacing_ok_next
                    && choice == candidate && ready_table[candidate];

  always_ff @(posedge core_clk) begin
    if (core_reset)
      ready <= 1'b0;
    else
      ready <= in_window_next || first_ok;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      up <= 1'b0;
    else
      up <= !path_reset && settings_received;
  end

  always_ff @(posedge core_clk) begin
    engine_ready_seen <= engine_ready;
  end

  assign ready_table = 16'(engine_ready_seen);

  // Drop bits 15:12 of every lane, which reach the tiles as zeros
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign pixels[PIXEL_BITS * l +: PIXEL_BITS] = s_axis_tdata[16 * l +: PIXEL_BITS];
  end

  // Register the beat at the west edge
  sfg_clock_gate u_beat_gate (
    .clk      (core_clk),
    .enable   (load_beat),
    .test_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= pixels;
    beat_last <= early || final_beat;
    beat_end <= final_beat;
    beat_tile <= beat_engine;
    beat_slot <= slot;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= load_beat;
  end

  // Drive each half of the channel
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic [PIXELS_BITS-1:0] data;
    logic last;
    logic ends;
    logic [3:0] tile;
    logic slot_bit;

    assign half_load[h] = beat_valid && (half_of(beat_tile) == h);

    sfg_clock_gate u_half_gate (
      .clk      (core_clk),
      .enable   (half_load[h]),
      .test_en  (scan_en),
      .gated_clk(half_clk[h])
    );

    always_ff @(posedge half_clk[h]) begin
      data <= beat_data;
      last <= beat_last;
      ends <= beat_end;
      tile <= beat_tile;
      slot_bit <= beat_slot;
    end

    assign half_data[h] = data;
    assign half_last[h] = last;
    assign half_end[h] = ends;
    assign half_tile[h] = tile;
    assign half_slot[h] = slot_bit;

    always_ff @(posedge core_clk) begin
      if (core_reset)
        half_valid[h] <= 1'b0;
      else
        half_valid[h] <= half_load[h];
    end
  end

  // Drive the pair of tiles in each column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int H = c / HALF_COLUMNS;

    logic [PIXELS_BITS-1:0] data;
    logic last;

    assign column_load[c] = half_valid[H] && (column_of(half_tile[H]) == c);

    sfg_clock_gate u_column_gate (
      .clk      (core_clk),
      .enable   (column_load[c]),
      .test_en  (scan_en),
      .gated_clk(column_clk[c])
    );

    always_ff @(posedge column_clk[c]) begin
      data <= half_data[H];
      last <= half_last[H];
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign ld_data[c][16 * l +: 16] = {4'd0, data[PIXEL_BITS * l +: PIXEL_BITS]};
    end

    assign ld_last[c] = last;
  end

  // Tell the scheduler about a window's last beat one cycle before it reaches the ld pins
  for (genvar t = 0; t < ENGINES; t++) begin : g_tile
    localparam int H = (t % COLUMNS) / HALF_COLUMNS;

    logic selected;

    assign selected = half_valid[H] && (half_tile[H] == 4'(t));
    assign window_end[t] = selected && half_end[H];
    assign window_slot[t] = half_slot[H];

    always_ff @(posedge core_clk) begin
      if (core_reset)
        ld_valid[t] <= 1'b0;
      else
        ld_valid[t] <= selected;
    end
  end

endmodule
