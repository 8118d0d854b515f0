// Residual unit

module sfg_residual (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  output logic        frame0_ce,
  output logic [7:0]  frame0_addr,
  input  logic [63:0] frame0_rdata,
  output logic        frame1_ce,
  output logic [7:0]  frame1_addr,
  input  logic [63:0] frame1_rdata,
  output logic        src_ce,
  output logic [7:0]  src_addr,
  input  logic [63:0] src_rdata,
  output logic        resid_ce,
  output logic        resid_we,
  output logic [7:0]  resid_addr,
  output logic [63:0] resid_wdata
);

  // Column s is read in slot s, summed in slot s + 3 and written in slot s + 5
  localparam int FINAL_SLOT = 270;
  localparam int TAIL_SLOT = 256;
  localparam int DOUBLE_SLOT = 259;
  localparam int LAST_COLUMN_SLOT = 265;

  logic gated_clk;
  logic busy;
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
      slot <= '0;
    end else if (start) begin
      busy <= 1'b1;
      slot <= '0;
    end else if (busy) begin
      busy <= slot != 9'(FINAL_SLOT);
      slot <= slot + 9'd1;
    end
  end

  // Read the sub bank in raster order
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      src_ce <= 1'b0;
      src_addr <= '0;
    end else if (start) begin
      src_ce <= 1'b1;
      src_addr <= '0;
    end else if (src_ce) begin
      src_ce <= src_addr != 8'hff;
      src_addr <= src_addr + 8'd1;
    end
  end

  // Decode the slot for the column and write pipelines
  logic       column_valid;
  logic       column_odd;
  logic       column_double;
  logic       shift_even;
  logic       shift_odd;
  logic       mask_new;
  logic       mask_previous;
  logic       mask_older;
  logic       write_valid;
  logic       write_odd_row;
  logic [4:0] write_row;
  logic [2:0] write_word;
  logic [7:0] write_index;

  always_comb begin
    column_valid = busy && slot <= 9'(LAST_COLUMN_SLOT);
    column_double = slot >= 9'(DOUBLE_SLOT);
    column_odd = slot[0] | column_double;
    shift_even = column_valid && (!slot[0] || column_double);
    shift_odd = column_valid && (slot[0] || column_double);
    mask_new = !busy || slot >= 9'(TAIL_SLOT);
    mask_previous = slot[8:4] == 5'd0;
    mask_older = slot[8:4] <= 5'd1;

    // Write slot s serves pair row 2i - 1 or 2i with i = (s - 2) / 16 and word
    // ((s - 2) mod 16) / 2, then row 31 in the eight slots after the last pair.
    write_index = 8'(slot - 9'd2);
    write_valid = 1'b0;
    write_odd_row = 1'b1;
    write_row = 5'd31;
    write_word = write_index[2:0];
    if (busy && slot >= 9'd2 && slot < 9'(TAIL_SLOT + 2)) begin
      write_odd_row = !write_index[0];
      write_row = 5'({write_index[7:4], write_index[0]} - 6'd1);
      write_word = write_index[3:1];
      write_valid = write_index[7:4] != 4'd0 || write_index[0];
    end else if (busy && slot >= 9'(TAIL_SLOT + 2) && slot <= 9'(LAST_COLUMN_SLOT)) begin
      write_valid = 1'b1;
    end
  end

  // Read the frame three slots ahead of the residual stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      frame0_ce <= 1'b0;
      frame1_ce <= 1'b0;
      frame0_addr <= '0;
      frame1_addr <= '0;
    end else begin
      frame0_ce <= write_valid && !write_word[0];
      frame1_ce <= write_valid && write_word[0];
      frame0_addr <= (write_valid && !write_word[0]) ? {1'b0, write_row, write_word[2:1]} : 8'd0;
      frame1_addr <= (write_valid && write_word[0]) ? {1'b0, write_row, write_word[2:1]} : 8'd0;
    end
  end

  // Delay the slot controls to the vertical and residual stages
  logic [2:0] column_valid_pipe;
  logic [2:0] column_odd_pipe;
  logic [2:0] column_double_pipe;
  logic [2:0] shift_even_pipe;
  logic [2:0] shift_odd_pipe;
  logic [2:0] mask_new_pipe;
  logic [2:0] mask_previous_pipe;
  logic [2:0] mask_older_pipe;
  logic [3:0] write_valid_pipe;
  logic [1:0] frame_select;
  logic [2:0] write_odd_row_pipe;
  logic [4:0] write_row_pipe [4];
  logic [2:0] write_word_pipe [4];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      column_valid_pipe <= '0;
      shift_even_pipe <= '0;
      shift_odd_pipe <= '0;
      write_valid_pipe <= '0;
      frame_select <= '0;
    end else begin
      column_valid_pipe <= {column_valid_pipe[1:0], column_valid};
      shift_even_pipe <= {shift_even_pipe[1:0], shift_even};
      shift_odd_pipe <= {shift_odd_pipe[1:0], shift_odd};
      write_valid_pipe <= {write_valid_pipe[2:0], write_valid};
      frame_select <= {write_valid_pipe[2] && write_word_pipe[2][0], write_valid_pipe[2] && !write_word_pipe[2][0]};
    end
  end

  always_ff @(posedge gated_clk) begin
    column_odd_pipe <= {column_odd_pipe[1:0], column_odd};
    column_double_pipe <= {column_double_pipe[1:0], column_double};
    mask_new_pipe <= {mask_new_pipe[1:0], mask_new};
    mask_previous_pipe <= {mask_previous_pipe[1:0], mask_previous};
    mask_older_pipe <= {mask_older_pipe[1:0], mask_older};
    write_odd_row_pipe <= {write_odd_row_pipe[1:0], write_odd_row};
    write_row_pipe[0] <= write_row;
    write_word_pipe[0] <= write_word;
    for (int stage = 1; stage < 4; stage++) begin
      write_row_pipe[stage] <= write_row_pipe[stage - 1];
      write_word_pipe[stage] <= write_word_pipe[stage - 1];
    end
  end

  // Keep the two previous sub rows, split by column parity. An entry holds
  // row i - 1 in bits 47:0 and lanes 2 and 3 of row i - 2 above them.
  logic [71:0] even_line [8];
  logic [71:0] odd_line [8];
  logic [71:0] line_head;
  logic [71:0] line_push;

  assign line_head = column_odd_pipe[2] ? odd_line[0] : even_line[0];
  assign line_push = {line_head[47:24], src_rdata[59:48], src_rdata[43:32], src_rdata[27:16], src_rdata[11:0]};

  always_ff @(posedge gated_clk) begin
    if (shift_even_pipe[2]) begin
      for (int entry = 0; entry < 7; entry++)
        even_line[entry] <= even_line[entry + 1];
      even_line[7] <= line_push;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (shift_odd_pipe[2]) begin
      for (int entry = 0; entry < 7; entry++)
        odd_line[entry] <= odd_line[entry + 1];
      odd_line[7] <= line_push;
    end
  end

  // Zero rows outside the window. The new row is also zero between passes,
  // so that reads of the sub bank by other units do not toggle the adders.
  logic [11:0] new_lane [4];
  logic [11:0] previous_lane [4];
  logic [11:0] older_lane [4];
  logic [11:0] tail_previous_lane [4];
  logic [11:0] tail_older_lane [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      new_lane[lane] = mask_new_pipe[2] ? 12'd0 : src_rdata[16 * lane +: 12];
      previous_lane[lane] = mask_previous_pipe[2] ? 12'd0 : line_head[12 * lane +: 12];
      tail_previous_lane[lane] = even_line[0][12 * lane +: 12];
    end
    for (int lane = 0; lane < 2; lane++) begin
      older_lane[lane] = 12'd0;
      tail_older_lane[lane] = 12'd0;
    end
    for (int lane = 2; lane < 4; lane++) begin
      older_lane[lane] = mask_older_pipe[2] ? 12'd0 : line_head[48 + 12 * (lane - 2) +: 12];
      tail_older_lane[lane] = even_line[0][48 + 12 * (lane - 2) +: 12];
    end
  end

  // Sum one sub column for frame rows 2i - 1 and 2i. A collects subframes 0
  // and 2, which have no horizontal shift, and B collects subframes 1 and 3.
  logic [14:0] odd_a;
  logic [14:0] odd_b;
  logic [14:0] even_a;
  logic [14:0] even_b;
  logic [14:0] extra_a;
  logic [14:0] extra_b;

  always_comb begin
    even_a = 15'(3 * new_lane[0]) + 15'(new_lane[2]) + 15'(previous_lane[0]) + 15'(3 * previous_lane[2]);
    even_b = 15'(3 * new_lane[1]) + 15'(new_lane[3]) + 15'(previous_lane[1]) + 15'(3 * previous_lane[3]);
    odd_a = 15'(new_lane[0]) + 15'(3 * previous_lane[0]) + 15'(3 * previous_lane[2]) + 15'(older_lane[2]);
    odd_b = 15'(new_lane[1]) + 15'(3 * previous_lane[1]) + 15'(3 * previous_lane[3]) + 15'(older_lane[3]);
    extra_a = 15'(3 * tail_previous_lane[0]) + 15'(3 * tail_previous_lane[2]) + 15'(tail_older_lane[2]);
    extra_b = 15'(3 * tail_previous_lane[1]) + 15'(3 * tail_previous_lane[3]) + 15'(tail_older_lane[3]);
  end

  // Shift the column window, oldest first. Row 31 needs no new sub row, so
  // after the last pair both line buffers feed it two columns a slot.
  logic [14:0] window_odd_a [4];
  logic [14:0] window_odd_b [4];
  logic [14:0] window_even_a [4];
  logic [14:0] window_even_b [4];

  always_ff @(posedge gated_clk) begin
    if (column_valid_pipe[2]) begin
      for (int column = 0; column < 3; column++) begin
        window_even_a[column] <= window_even_a[column + 1];
        window_even_b[column] <= window_even_b[column + 1];
      end
      window_even_a[3] <= even_a;
      window_even_b[3] <= even_b;
      if (column_double_pipe[2]) begin
        window_odd_a[0] <= window_odd_a[2];
        window_odd_b[0] <= window_odd_b[2];
        window_odd_a[1] <= window_odd_a[3];
        window_odd_b[1] <= window_odd_b[3];
        window_odd_a[2] <= odd_a;
        window_odd_b[2] <= odd_b;
        window_odd_a[3] <= extra_a;
        window_odd_b[3] <= extra_b;
      end else begin
        for (int column = 0; column < 3; column++) begin
          window_odd_a[column] <= window_odd_a[column + 1];
          window_odd_b[column] <= window_odd_b[column + 1];
        end
        window_odd_a[3] <= odd_a;
        window_odd_b[3] <= odd_b;
      end
    end
  end

  // Select the operands of the next residual word
  logic [14:0] operand_a [4];
  logic [14:0] operand_b [3];
  logic [14:0] select_a [4];
  logic [14:0] select_b [4];
  logic        first_word;
  logic        last_word;

  assign first_word = write_word_pipe[2] == 3'd0;
  assign last_word = write_word_pipe[2] == 3'd7;

  always_comb begin
    if (column_double_pipe[2]) begin
      select_a = '{window_odd_a[2], window_odd_a[3], odd_a, extra_a};
      select_b = '{window_odd_b[2], window_odd_b[3], odd_b, extra_b};
    end else if (write_odd_row_pipe[2]) begin
      select_a = '{window_odd_a[1], window_odd_a[2], window_odd_a[3], odd_a};
      select_b = '{window_odd_b[1], window_odd_b[2], window_odd_b[3], odd_b};
    end else begin
      select_a = window_even_a;
      select_b = window_even_b;
    end
  end

  // Zero column -1 for word 0 and column 16 for word 7
  always_ff @(posedge gated_clk) begin
    if (write_valid_pipe[2]) begin
      operand_a[0] <= first_word ? 15'd0 : select_a[0];
      operand_b[0] <= first_word ? 15'd0 : select_b[0];
      operand_a[1] <= select_a[1];
      operand_b[1] <= select_b[1];
      operand_a[2] <= select_a[2];
      operand_b[2] <= select_b[2];
      operand_a[3] <= last_word ? 15'd0 : select_a[3];
    end
  end

  // Project and subtract four pixels
  logic [63:0] frame_word;
  logic [17:0] projection [4];
  logic signed [19:0] difference [4];
  logic [63:0] residual_word;

  // Select the frame word, zero between writes
  assign frame_word = ({64{frame_select[1]}} & frame1_rdata) | ({64{frame_select[0]}} & frame0_rdata);

  always_comb begin
    projection[0] = 18'(operand_a[0]) + 18'(3 * operand_a[1]) + 18'(operand_b[1]) + 18'(3 * operand_b[0]);
    projection[1] = 18'(3 * operand_a[1]) + 18'(operand_a[2]) + 18'(operand_b[0]) + 18'(3 * operand_b[1]);
    projection[2] = 18'(operand_a[1]) + 18'(3 * operand_a[2]) + 18'(3 * operand_b[1]) + 18'(operand_b[2]);
    projection[3] = 18'(3 * operand_a[2]) + 18'(operand_a[3]) + 18'(operand_b[1]) + 18'(3 * operand_b[2]);

    // 4f - ((p + 8) >> 4) equals (64f + 7 - p) >>> 4, which saves an adder.
    for (int lane = 0; lane < 4; lane++) begin
      difference[lane] = $signed({2'b00, frame_word[16 * lane +: 12], 6'd7}) - $signed({2'b00, projection[lane]});
      if (!difference[lane][19] && difference[lane][17])
        residual_word[16 * lane +: 16] = 16'sd8191;
      else if (difference[lane][19] && !difference[lane][17])
        residual_word[16 * lane +: 16] = -16'sd8192;
      else
        residual_word[16 * lane +: 16] = 16'($signed(difference[lane][17:4]));
    end
  end

  // Write the residual bank
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      resid_ce <= 1'b0;
      resid_addr <= '0;
      resid_wdata <= '0;
    end else begin
      resid_ce <= write_valid_pipe[3];
      resid_addr <= write_valid_pipe[3] ? {write_row_pipe[3], write_word_pipe[3]} : 8'd0;
      resid_wdata <= write_valid_pipe[3] ? residual_word : 64'd0;
    end
  end

  assign resid_we = resid_ce;

endmodule
