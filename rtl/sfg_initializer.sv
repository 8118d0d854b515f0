// Initial subframe unit

module sfg_initializer
  import sfg_pkg::*;
(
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
  output logic        dst_ce,
  output logic        dst_we,
  output logic [7:0]  dst_addr,
  output logic [63:0] dst_wdata
);

  // The count runs from 1 in the cycle after the start. Frame read n is
  // presented at count n + 1 and returns at count n + 1 + READ_LATENCY.
  // Reads run in DMD row, block and phase order, where the phase selects
  // frame row 2i + phase and a block holds eight columns.
  localparam int DATA_FIRST = READ_LATENCY + 1;
  localparam int DATA_LAST = DATA_FIRST + 259;
  localparam int OUTPUT_FIRST = DATA_FIRST + 4;
  localparam int WRITE_FIRST = OUTPUT_FIRST + 1;
  localparam int WRITE_LAST = OUTPUT_FIRST + 256;
  localparam int LAST_COUNT = WRITE_LAST + 1;

  logic        unit_clk;
  logic        busy;
  logic [8:0]  count;
  logic [8:0]  next_count;

  logic [8:0]  read_slot;
  logic [5:0]  read_row;
  logic        read_valid;
  logic [2:0]  read_issued;

  logic [8:0]  next_data_slot;
  logic [1:0]  next_phase;
  logic        next_data;
  logic        load_partial;
  logic        load_line;
  logic        load_columns;
  logic        phase_first;
  logic        above_zero;
  logic        triple_upper;
  logic        triple_lower;
  logic [11:0] pixel [8];
  logic [13:0] pixel_triple [8];
  logic [14:0] base_upper [8];
  logic [14:0] base_lower [8];
  logic [14:0] sum_upper [8];
  logic [14:0] sum_lower [8];

  logic [11:0] line [4][8];
  logic [14:0] partial_upper [8];
  logic [14:0] partial_lower [8];
  logic [14:0] column_upper [11];
  logic [14:0] column_lower [11];

  logic [3:0]  next_output_slot;
  logic [1:0]  next_offset;
  logic        next_block_start;
  logic        mask_left;
  logic        mask_right;
  logic        write_valid;
  logic [14:0] tap_upper [5];
  logic [14:0] tap_lower [5];
  logic [11:0] value [4];

  // Weigh four columns 1-3-3-1 and round
  function automatic logic [11:0] weigh(input logic [14:0] outer_left, input logic [14:0] inner_left,
                                        input logic [14:0] inner_right, input logic [14:0] outer_right);
    logic [15:0] inner;
    logic [17:0] total;

    inner = {1'b0, inner_left} + {1'b0, inner_right};
    total = {1'b0, inner, 1'b0} + {2'b00, inner} + {3'b000, outer_left} + {3'b000, outer_right} + 18'd32;
    return 12'(total >> 6);
  endfunction

  // Gate the clock while idle
  sfg_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | start | busy),
    .test_en(scan_en),
    .gated_clk(unit_clk)
  );

  // Pass count
  always_comb begin
    next_count = 9'd0;
    if (start) begin
      next_count = 9'd1;
    end else if (busy && count != 9'(LAST_COUNT)) begin
      next_count = count + 9'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= '0;
    end else begin
      busy <= next_count != 9'd0;
      count <= next_count;
    end
  end

  // Select the next frame read
  assign read_slot = count;
  assign read_row = {1'b0, read_slot[7:4], 1'b0} + {4'b0000, read_slot[1:0]};
  assign read_valid = (start | busy) & ~read_slot[8] & ~read_row[5];

  // Present frame reads, both banks at one address
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      frame0_ce <= 1'b0;
      frame0_addr <= '0;
    end else begin
      frame0_ce <= read_valid;
      frame0_addr <= read_valid ? {1'b0, read_row[4:0], read_slot[3:2]} : 8'd0;
    end
  end

  assign frame1_ce = frame0_ce;
  assign frame1_addr = frame0_addr;

  // Track reads to their data
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_issued <= '0;
    end else begin
      read_issued <= {read_issued[1:0], frame0_ce};
    end
  end

  // Decode the data phase one cycle ahead, so that the enables and operand
  // selects of the column arithmetic leave flops
  assign next_data_slot = next_count - 9'(DATA_FIRST);
  assign next_phase = next_data_slot[1:0];
  assign next_data = next_count >= 9'(DATA_FIRST) && next_count <= 9'(DATA_LAST);

  always_ff @(posedge unit_clk) begin
    load_partial <= next_data && next_phase != 2'd3;
    load_line <= next_data && next_phase == 2'd1;
    load_columns <= next_data && next_phase == 2'd3;
    phase_first <= next_phase == 2'd0;
    above_zero <= next_data_slot < 9'd16;
    triple_upper <= next_phase == 2'd0 || next_phase == 2'd1;
    triple_lower <= next_phase == 2'd1 || next_phase == 2'd2;
  end

  // Rows below the window are never read, so their pixels are masked to zero.
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      pixel[x] = read_issued[2] ? frame0_rdata[16 * x +: 12] : 12'd0;
      pixel[x + 4] = read_issued[2] ? frame1_rdata[16 * x +: 12] : 12'd0;
    end
  end

  // Weigh rows 2i - 1 to 2i + 3 down each column
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      pixel_triple[x] = {1'b0, pixel[x], 1'b0} + {2'b00, pixel[x]};
      base_upper[x] = partial_upper[x];
      base_lower[x] = partial_lower[x];
      if (phase_first) begin
        base_upper[x] = above_zero ? 15'd0 : {3'b000, line[0][x]};
        base_lower[x] = 15'd0;
      end
      if (triple_upper) begin
        sum_upper[x] = base_upper[x] + {1'b0, pixel_triple[x]};
      end else begin
        sum_upper[x] = base_upper[x] + {3'b000, pixel[x]};
      end
      if (triple_lower) begin
        sum_lower[x] = base_lower[x] + {1'b0, pixel_triple[x]};
      end else begin
        sum_lower[x] = base_lower[x] + {3'b000, pixel[x]};
      end
    end
  end

  // Accumulate the first three rows of a block
  always_ff @(posedge unit_clk) begin
    if (load_partial) begin
      partial_upper <= sum_upper;
      partial_lower <= sum_lower;
    end
  end

  // Keep row 2i + 1 for the next DMD row
  always_ff @(posedge unit_clk) begin
    if (load_line) begin
      line[0] <= line[1];
      line[1] <= line[2];
      line[2] <= line[3];
      line[3] <= pixel;
    end
  end

  // Shift the columns by two every cycle, so that the taps are fixed, and
  // load a new block behind the last three columns of the previous one. The
  // multiplexer then sits in front of the column registers, where the
  // column arithmetic has more slack than the row arithmetic behind them.
  always_ff @(posedge unit_clk) begin
    for (int x = 0; x < 3; x++) begin
      column_upper[x] <= column_upper[x + 2];
      column_lower[x] <= column_lower[x + 2];
    end
    for (int x = 3; x < 9; x++) begin
      if (load_columns) begin
        column_upper[x] <= partial_upper[x - 3];
        column_lower[x] <= sum_lower[x - 3];
      end else begin
        column_upper[x] <= column_upper[x + 2];
        column_lower[x] <= column_lower[x + 2];
      end
    end
    if (load_columns) begin
      column_upper[9] <= partial_upper[6];
      column_upper[10] <= partial_upper[7];
      column_lower[9] <= sum_lower[6];
      column_lower[10] <= sum_lower[7];
    end
  end

  // Mask the columns outside the window one cycle ahead. At the first block
  // of a row, offset 0 finishes the previous row without columns 32 and 33,
  // and offset 1 starts the new row without column -1.
  assign next_output_slot = count[3:0] + 4'd1 - 4'(OUTPUT_FIRST);
  assign next_offset = next_output_slot[1:0];
  assign next_block_start = next_output_slot[3:2] == 2'd0;

  always_ff @(posedge unit_clk) begin
    mask_right <= next_block_start && next_offset == 2'd0;
    mask_left <= next_block_start && next_offset == 2'd1;
  end

  // Take the five leading columns
  always_comb begin
    for (int t = 0; t < 5; t++) begin
      tap_upper[t] = column_upper[t];
      tap_lower[t] = column_lower[t];
    end
    if (mask_left) begin
      tap_upper[0] = 15'd0;
      tap_lower[0] = 15'd0;
    end
    if (mask_right) begin
      tap_upper[3] = 15'd0;
      tap_upper[4] = 15'd0;
      tap_lower[3] = 15'd0;
      tap_lower[4] = 15'd0;
    end
  end

  assign write_valid = busy & (count >= 9'(WRITE_FIRST)) & (count <= 9'(WRITE_LAST));

  // Weigh across the row
  assign value[0] = weigh(tap_upper[0], tap_upper[1], tap_upper[2], tap_upper[3]);
  assign value[1] = weigh(tap_upper[1], tap_upper[2], tap_upper[3], tap_upper[4]);
  assign value[2] = weigh(tap_lower[0], tap_lower[1], tap_lower[2], tap_lower[3]);
  assign value[3] = weigh(tap_lower[1], tap_lower[2], tap_lower[3], tap_lower[4]);

  // Write the subframe words in address order
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      dst_ce <= 1'b0;
      dst_addr <= '0;
      dst_wdata <= '0;
    end else begin
      dst_ce <= write_valid;
      dst_addr <= (write_valid && dst_ce) ? dst_addr + 8'd1 : 8'd0;
      dst_wdata <= write_valid ? {4'h0, value[3], 4'h0, value[2], 4'h0, value[1], 4'h0, value[0]} : 64'd0;
    end
  end

  assign dst_we = dst_ce;

endmodule
