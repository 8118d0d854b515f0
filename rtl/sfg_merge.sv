// Output merge

module sfg_merge
  import sfg_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic               merge_reset,
  input  logic [ENGINES-1:0] result_reset,
  input  logic               scan_en,

  input  logic [ENGINES-1:0] res_valid,
  input  logic [ENGINES-1:0] res_last,
  input  logic [39:0]        res_data [ENGINES],
  input  logic [ENGINES-1:0] engine_slot,

  output logic               out_valid,
  output logic [63:0]        out_data,
  output logic               out_last
);

  localparam int HALVES = 2;
  localparam int HALF_COLUMNS = COLUMNS / HALVES;
  localparam int SLOTS = 2;
  localparam int POINTER_BITS = $clog2(MERGE_FIFO_DEPTH);

  if (MERGE_STAGES != 4) begin : g_stage_check
    $error("sfg_merge builds four stages, MERGE_STAGES is %0d", MERGE_STAGES);
  end

  // Reset of the queues and the output stage
  logic queue_reset;

  // Result registers beside each tile
  logic [ENGINES-1:0] result_valid;
  logic [40:0] result [ENGINES];

  // Streams by half and slot, then by slot
  logic [SLOTS-1:0] stream_valid [HALVES];
  logic [40:0] stream [HALVES][SLOTS];
  logic [SLOTS-1:0] merged_valid;
  logic [40:0] merged [SLOTS];

  // Window order and skid FIFO
  logic current;
  logic current_valid;
  logic younger_valid;
  logic [40:0] fifo [MERGE_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] fill;
  logic fifo_slot;
  logic fifo_current;
  logic push;
  logic pop;
  logic [40:0] push_entry;

  // Output stage
  logic next_valid;
  logic [40:0] next_entry;
  logic out_clk;
  logic [39:0] out_values;

  assign queue_reset = core_reset | merge_reset;

  // Register the results at the tile pins
  for (genvar t = 0; t < ENGINES; t++) begin : g_tile
    logic result_clk;
    logic [40:0] held;

    sfg_clock_gate u_result_gate (
      .clk      (core_clk),
      .enable   (res_valid[t]),
      .test_en  (scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      held <= {res_last[t], res_data[t]};
    end

    assign result[t] = held;

    always_ff @(posedge core_clk) begin
      if (result_reset[t])
        result_valid[t] <= 1'b0;
      else
        result_valid[t] <= res_valid[t];
    end
  end

  // Gather each half of the channel into one stream for each slot.
  // Consecutive windows alternate between the slots, so at most one tile of a slot is valid.
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic [ENGINES-1:0] select;
      logic [40:0] gathered;
      logic stream_clk;
      logic [40:0] held;

      always_comb begin
        gathered = '0;
        for (int t = 0; t < ENGINES; t++) begin
          select[t] = result_valid[t] && (engine_slot[t] == 1'(s)) && ((t % COLUMNS) / HALF_COLUMNS == h);
          if (select[t])
            gathered = gathered | result[t];
        end
      end

      sfg_clock_gate u_stream_gate (
        .clk      (core_clk),
        .enable   (|select),
        .test_en  (scan_en),
        .gated_clk(stream_clk)
      );

      always_ff @(posedge stream_clk) begin
        held <= gathered;
      end

      assign stream[h][s] = held;

      always_ff @(posedge core_clk) begin
        if (queue_reset)
          stream_valid[h][s] <= 1'b0;
        else
          stream_valid[h][s] <= |select;
      end

      a_one_tile: assert property (@(posedge core_clk) disable iff (queue_reset !== 1'b0) $onehot0(select))
        else $error("two tiles deliver results in merge slot %0d at once", s);
    end
  end

  // Join the halves at the east end
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic merged_clk;
    logic [40:0] held;

    sfg_clock_gate u_merged_gate (
      .clk      (core_clk),
      .enable   (stream_valid[0][s] | stream_valid[1][s]),
      .test_en  (scan_en),
      .gated_clk(merged_clk)
    );

    always_ff @(posedge merged_clk) begin
      held <= (stream_valid[0][s] ? stream[0][s] : '0) | (stream_valid[1][s] ? stream[1][s] : '0);
    end

    assign merged[s] = held;

    always_ff @(posedge core_clk) begin
      if (queue_reset)
        merged_valid[s] <= 1'b0;
      else
        merged_valid[s] <= stream_valid[0][s] | stream_valid[1][s];
    end
  end

  // Pass the older window through and hold the younger one in the FIFO.
  // Once the older window has left, the FIFO drains first and the new older window queues behind it.
  assign current_valid = merged_valid[current];
  assign younger_valid = merged_valid[!current];
  assign fifo_current = (fill != '0) && (fifo_slot == current);
  assign pop = fifo_current;
  assign push = younger_valid || (current_valid && fifo_current);
  assign push_entry = younger_valid ? merged[!current] : merged[current];

  always_comb begin
    if (fifo_current) begin
      next_valid = 1'b1;
      next_entry = fifo[read_pointer];
    end
    else begin
      next_valid = current_valid;
      next_entry = merged[current];
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_reset) begin
      current <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end
    else begin
      if (next_valid && next_entry[40])
        current <= !current;
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      fill <= fill + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (push)
      fifo_slot <= younger_valid ? !current : current;
  end

  for (genvar i = 0; i < MERGE_FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [40:0] held;

    sfg_clock_gate u_entry_gate (
      .clk      (core_clk),
      .enable   (push && write_pointer == POINTER_BITS'(i)),
      .test_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= push_entry;
    end

    assign fifo[i] = held;
  end

  // Register the output at the east edge
  sfg_clock_gate u_out_gate (
    .clk      (core_clk),
    .enable   (next_valid),
    .test_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_values <= next_entry[39:0];
  end

  always_ff @(posedge core_clk) begin
    if (queue_reset) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end
    else begin
      out_valid <= next_valid;
      out_last <= next_valid && next_entry[40];
    end
  end

  // Widen each 10-bit value to its 16-bit lane
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign out_data[16 * k +: 16] = {6'd0, out_values[10 * k +: 10]};
  end

  // Windows that have reached the east end and not yet left
  logic [1:0] active;
  logic [SLOTS-1:0] arriving;
  logic [SLOTS-1:0] window_start;

  for (genvar s = 0; s < SLOTS; s++) begin : g_arrival
    assign window_start[s] = merged_valid[s] && !arriving[s];

    always_ff @(posedge core_clk) begin
      if (queue_reset)
        arriving[s] <= 1'b0;
      else if (merged_valid[s])
        arriving[s] <= !merged[s][40];
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_reset)
      active <= 2'd0;
    else
      active <= active + 2'(window_start[0]) + 2'(window_start[1]) - 2'(out_valid && out_last);
  end

  a_no_overflow: assert property (@(posedge core_clk) disable iff (queue_reset !== 1'b0)
                                  push && !pop |-> fill < (POINTER_BITS + 1)'(MERGE_FIFO_DEPTH))
    else $error("merge FIFO overflow");
  a_two_windows: assert property (@(posedge core_clk) disable iff (queue_reset !== 1'b0)
                                  |window_start |-> int'(active) + int'(window_start[0]) + int'(window_start[1]) <= 2)
    else $error("a third window reached the merge while two were active");
  a_one_queue: assert property (@(posedge core_clk) disable iff (queue_reset !== 1'b0)
                                !(younger_valid && fifo_current))
    else $error("the younger window arrived while the FIFO still held the older one");
  a_last_direct: assert property (@(posedge core_clk) disable iff (queue_reset !== 1'b0)
                                  !(push && push_entry[40]))
    else $error("a window's last position was delayed in the FIFO");

endmodule
