// Back-projection and update unit

module sfg_backproj (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        last,
  input  logic [2:0]  step,
  input  logic [11:0] clamp_lo,
  input  logic [11:0] clamp_hi,
  output logic        resid_ce,
  output logic [7:0]  resid_addr,
  input  logic [63:0] resid_rdata,
  output logic        src_ce,
  output logic [7:0]  src_addr,
  input  logic [63:0] src_rdata,
  output logic        dst_ce,
  output logic        dst_we,
  output logic [7:0]  dst_addr,
  output logic [63:0] dst_wdata,
  output logic        res_valid,
  output logic        res_last,
  output logic [39:0] res_data
);

  // Rows 2p and 2p + 1 of word c are read in slots 16p + 2c and 16p + 2c + 1.
  // Position 16i + j is read from the source bank 20 slots after its own
  // number and written 24 slots after it.
  localparam int FINAL_SLOT = 279;
  localparam int FINAL_SLOT_LAST = 247;
  localparam int READ_END = 255;
  localparam int READ_END_LAST = 239;
  localparam int VERTICAL_END = 271;
  localparam int SOURCE_SLOT = 20;
  localparam int POSITION_END_LAST = 223;
  localparam int LAST_CORE_POSITION = 221;

  logic gated_clk;
  logic busy;
  logic last_pass;
  logic [8:0] slot;

  // Gate the clock outside passes
  sfg_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start | busy | rst),
    .test_en(scan_en),
    .gated_clk(gated_clk)
  );

  // Count the slots of a pass
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      last_pass <= 1'b0;
      slot <= '0;
    end else if (start) begin
      busy <= 1'b1;
      last_pass <= last;
      slot <= '0;
    end else if (busy) begin
      busy <= slot != (last_pass ? 9'(FINAL_SLOT_LAST) : 9'(FINAL_SLOT));
      slot <= slot + 9'd1;
    end
  end

  // Hold the settings of the pass next to the update stage
  logic [2:0]  pass_step;
  logic [11:0] pass_lo;
  logic [11:0] pass_hi;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      pass_step <= step;
      pass_lo <= clamp_lo;
      pass_hi <= clamp_hi;
    end
  end

  // Decode the next slot
  logic       running;
  logic       running_last;
  logic [8:0] upcoming;
  logic [8:0] vertical_index;
  logic [8:0] source_index;
  logic       read_next;
  logic       hold_next;
  logic       vertical_next;
  logic       source_next;

  always_comb begin
    running = start || busy;
    running_last = start ? last : last_pass;
    upcoming = start ? 9'd0 : slot + 9'd1;
    vertical_index = upcoming - 9'd3;
    source_index = upcoming - 9'(SOURCE_SLOT);
    read_next = running && upcoming <= (running_last ? 9'(READ_END_LAST) : 9'(READ_END));
    hold_next = running && upcoming >= 9'd3 && !vertical_index[0]
                && vertical_index <= (running_last ? 9'(READ_END_LAST) : 9'(READ_END));
    vertical_next = running && upcoming >= 9'd3 && vertical_index[0]
                    && vertical_index <= (running_last ? 9'(READ_END_LAST) : 9'(VERTICAL_END));
    source_next = running && upcoming >= 9'(SOURCE_SLOT)
                  && source_index <= (running_last ? 9'(POSITION_END_LAST) : 9'd255);
  end

  // Read residual rows 2p and 2p + 1 interleaved by word
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      resid_ce <= 1'b0;
      resid_addr <= '0;
    end else begin
      resid_ce <= read_next;
      resid_addr <= read_next ? {upcoming[7:4], upcoming[0], upcoming[3:1]} : 8'd0;
    end
  end

  // Read one source position a slot
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      src_ce <= 1'b0;
      src_addr <= '0;
    end else begin
      src_ce <= source_next;
      src_addr <= source_next ? source_index[7:0] : 8'd0;
    end
  end

  // Register the controls of the vertical stage
  logic hold_step;
  logic vertical_step;
  logic mask_oldest;
  logic mask_newest;
  logic take_vertical;
  logic first_column;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      hold_step <= 1'b0;
      vertical_step <= 1'b0;
    end else begin
      hold_step <= hold_next;
      vertical_step <= vertical_next;
    end
  end

  // Odd positions take two new columns from the vertical stage and even ones
  // the two held back, so the operand window moves two columns every slot.
  always_ff @(posedge gated_clk) begin
    mask_oldest <= vertical_index[8:4] == 5'd1;
    mask_newest <= vertical_index[8:4] >= (running_last ? 5'd15 : 5'd16);
    take_vertical <= !upcoming[0];
    first_column <= upcoming[3:0] == 4'd5;
  end

  // Keep rows 2p - 3, 2p - 2 and 2p - 1 with one entry for each word
  logic [167:0] line [8];
  logic [55:0]  held_row;
  logic [13:0]  oldest_lane [4];
  logic [13:0]  middle_lane [4];
  logic [13:0]  recent_lane [4];
  logic [13:0]  held_lane [4];
  logic [13:0]  new_lane [4];

  always_ff @(posedge gated_clk) begin
    if (hold_step)
      held_row <= {resid_rdata[61:48], resid_rdata[45:32], resid_rdata[29:16], resid_rdata[13:0]};
  end

  always_ff @(posedge gated_clk) begin
    if (vertical_step) begin
      for (int entry = 0; entry < 7; entry++)
        line[entry] <= line[entry + 1];
      line[7] <= {resid_rdata[61:48], resid_rdata[45:32], resid_rdata[29:16], resid_rdata[13:0], held_row, line[0][167:112]};
    end
  end

  // Zero row -1 for pair 1 and rows 32 and 33 after the last pair. The new
  // rows also stay zero between passes to keep the adders still while the unit
  // is idle, and the source word does the same in the update stage.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      oldest_lane[lane] = mask_oldest ? 14'd0 : line[0][14 * lane +: 14];
      middle_lane[lane] = line[0][56 + 14 * lane +: 14];
      recent_lane[lane] = line[0][112 + 14 * lane +: 14];
      held_lane[lane] = mask_newest ? 14'd0 : held_row[14 * lane +: 14];
      new_lane[lane] = mask_newest ? 14'd0 : resid_rdata[16 * lane +: 14];
    end
  end

  // Sum five rows for both row offsets
  logic signed [17:0] vertical_dy0 [4];
  logic signed [17:0] vertical_dy1 [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      vertical_dy0[lane] = 18'($signed(oldest_lane[lane])) + 18'(3 * $signed(middle_lane[lane]))
                            + 18'(3 * $signed(recent_lane[lane])) + 18'($signed(held_lane[lane]));
      vertical_dy1[lane] = 18'($signed(middle_lane[lane])) + 18'(3 * $signed(recent_lane[lane]))
                           + 18'(3 * $signed(held_lane[lane])) + 18'($signed(new_lane[lane]));
    end
  end

  // Hold columns 2j - 1 to 2j + 3 of position j
  logic signed [17:0] operand_dy0 [5];
  logic signed [17:0] operand_dy1 [5];
  logic signed [17:0] pending_dy0 [2];
  logic signed [17:0] pending_dy1 [2];

  always_ff @(posedge gated_clk) begin
    if (vertical_step) begin
      pending_dy0[0] <= vertical_dy0[2];
      pending_dy0[1] <= vertical_dy0[3];
      pending_dy1[0] <= vertical_dy1[2];
      pending_dy1[1] <= vertical_dy1[3];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (busy) begin
      operand_dy0[0] <= first_column ? 18'sd0 : operand_dy0[2];
      operand_dy1[0] <= first_column ? 18'sd0 : operand_dy1[2];
      operand_dy0[1] <= operand_dy0[3];
      operand_dy1[1] <= operand_dy1[3];
      operand_dy0[2] <= operand_dy0[4];
      operand_dy1[2] <= operand_dy1[4];
      operand_dy0[3] <= take_vertical ? vertical_dy0[0] : pending_dy0[0];
      operand_dy1[3] <= take_vertical ? vertical_dy1[0] : pending_dy1[0];
      operand_dy0[4] <= take_vertical ? vertical_dy0[1] : pending_dy0[1];
      operand_dy1[4] <= take_vertical ? vertical_dy1[1] : pending_dy1[1];
    end
  end

  // Carry the position along the pipeline
  logic       operand_valid;
  logic       gather_valid;
  logic       update_valid;
  logic [7:0] operand_position;
  logic [7:0] gather_position;
  logic [7:0] update_position;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      gather_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      operand_valid <= src_ce;
      gather_valid <= operand_valid;
      update_valid <= gather_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_position <= src_addr;
    gather_position <= operand_position;
    update_position <= gather_position;
  end

  // Gather with the horizontal kernel, zeroing columns 32 and 33 for j = 15
  logic               last_column;
  logic signed [17:0] column_dy0 [5];
  logic signed [17:0] column_dy1 [5];
  logic signed [19:0] gathered [4];
  logic signed [12:0] gathered_high [4];

  assign last_column = gather_position[3:0] == 4'd15;

  always_comb begin
    for (int column = 0; column < 5; column++) begin
      column_dy0[column] = (last_column && column >= 3) ? 18'sd0 : operand_dy0[column];
      column_dy1[column] = (last_column && column >= 3) ? 18'sd0 : operand_dy1[column];
    end
    gathered[0] = 20'(column_dy0[0]) + 20'(3 * column_dy0[1]) + 20'(3 * column_dy0[2]) + 20'(column_dy0[3]);
    gathered[1] = 20'(column_dy0[1]) + 20'(3 * column_dy0[2]) + 20'(3 * column_dy0[3]) + 20'(column_dy0[4]);
    gathered[2] = 20'(column_dy1[0]) + 20'(3 * column_dy1[1]) + 20'(3 * column_dy1[2]) + 20'(column_dy1[3]);
    gathered[3] = 20'(column_dy1[1]) + 20'(3 * column_dy1[2]) + 20'(3 * column_dy1[3]) + 20'(column_dy1[4]);
  end

  // Drop the seven low bits, which the shift by 8 + step always discards
  always_ff @(posedge gated_clk) begin
    if (gather_valid) begin
      for (int lane = 0; lane < 4; lane++)
        gathered_high[lane] <= gathered[lane][19:7];
    end
  end

  // Round the limits for the result port
  logic        limits_crossed;
  logic [9:0]  output_lo;
  logic [9:0]  output_hi;
  logic [10:0] rounded_lo;
  logic [10:0] rounded_hi;

  always_comb begin
    limits_crossed = pass_lo > pass_hi;
    rounded_lo = 11'((13'(pass_lo) + 13'd2) >> 2);
    rounded_hi = 11'((13'(pass_hi) + 13'd2) >> 2);
    output_lo = rounded_lo[10] ? 10'd1023 : rounded_lo[9:0];
    output_hi = rounded_hi[10] ? 10'd1023 : rounded_hi[9:0];
  end

  // Scale, add and clamp. With t = 2s + (g >>> (7 + step)) + 1 the new value
  // is t >>> 1, so both limit tests run beside the adder instead of after it.
  logic [11:0]        source_lane [4];
  logic signed [12:0] scaled [4];
  logic signed [15:0] twice_value [4];
  logic signed [15:0] below_lo [4];
  logic signed [15:0] above_hi [4];
  logic signed [15:0] output_sum [4];
  logic [11:0]        clamped [4];
  logic [9:0]         output_value [4];
  logic [63:0]        update_word;
  logic [39:0]        result_word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      source_lane[lane] = update_valid ? src_rdata[16 * lane +: 12] : 12'd0;
      scaled[lane] = gathered_high[lane] >>> pass_step;
      twice_value[lane] = $signed({3'b000, source_lane[lane], 1'b1}) + 16'(scaled[lane]);
      below_lo[lane] = $signed({3'b000, source_lane[lane], 1'b1}) + 16'(scaled[lane])
                       - $signed({3'b000, pass_lo, 1'b0});
      above_hi[lane] = $signed({3'b000, pass_hi, 1'b0}) - $signed({3'b000, source_lane[lane], 1'b0})
                       - 16'(scaled[lane]);
      output_sum[lane] = $signed({3'b000, source_lane[lane], 1'b0}) + 16'(scaled[lane]) + 16'sd5;
      if (limits_crossed || above_hi[lane] < 0) begin
        clamped[lane] = pass_hi;
        output_value[lane] = output_hi;
      end else if (below_lo[lane] < 0) begin
        clamped[lane] = pass_lo;
        output_value[lane] = output_lo;
      end else begin
        clamped[lane] = twice_value[lane][12:1];
        output_value[lane] = output_sum[lane][13] ? 10'd1023 : output_sum[lane][12:3];
      end
      update_word[16 * lane +: 16] = {4'b0000, clamped[lane]};
      result_word[10 * lane +: 10] = output_value[lane];
    end
  end

  // Write the destination bank and send core results
  logic in_core;

  assign in_core = update_position[7:4] >= 4'd2 && update_position[7:4] <= 4'd13
                   && update_position[3:0] >= 4'd2 && update_position[3:0] <= 4'd13;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      dst_ce <= 1'b0;
      dst_addr <= '0;
      dst_wdata <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= '0;
    end else begin
      dst_ce <= update_valid;
      dst_addr <= update_valid ? update_position : 8'd0;
      dst_wdata <= update_valid ? update_word : 64'd0;
      res_valid <= update_valid && last_pass && in_core;
      res_last <= update_valid && last_pass && update_position == 8'(LAST_CORE_POSITION);
      res_data <= (update_valid && last_pass && in_core) ? result_word : 40'd0;
    end
  end

  assign dst_we = dst_ce;

endmodule
