// Tile scheduler

module sfg_scheduler
  import sfg_pkg::*;
(
  input  logic               core_clk,
  input  logic [ENGINES-1:0] tile_reset,
  input  logic               scan_en,

  input  logic [ENGINES-1:0] window_end,
  input  logic [ENGINES-1:0] window_slot,

  output logic [ENGINES-1:0] engine_ready,
  output logic [ENGINES-1:0] engine_slot,
  output logic [ENGINES-1:0] cmd_valid,
  output logic [2:0]         cmd_pass [ENGINES],

  input  logic [2:0]         step,
  input  logic [11:0]        clamp_lo,
  input  logic [11:0]        clamp_hi,
  input  logic               settings_changed,
  output logic [2:0]         cfg_step [COLUMNS],
  output logic [11:0]        cfg_clamp_lo [COLUMNS],
  output logic [11:0]        cfg_clamp_hi [COLUMNS]
);

  // A timeline starts one cycle before the window's last beat reaches the ld pins
  localparam int INIT_OFFSET = LOAD_TO_INIT_CYCLES + 1;

  // Cycles from a first beat at the port to the earliest start of its timeline
  localparam int LOAD_TO_START = WINDOW_BEATS - 1 + LOAD_STAGES - 2;

  // Earliest first beat after the back-projection 3 command for each hazard: the next initial
  // pass meets the end of back-projection 3, the engine's merge slot changes before its last
  // result has been registered, or the load writes a frame bank before residual 3 has read it
  localparam int AFTER_BACK_END = PASS_CYCLES_BACK_LAST - INIT_OFFSET - LOAD_TO_START;
  localparam int AFTER_RESULT = START_DELAY + BACK_LAST_RES_CYCLES + RES_PORT_DELAY + 1 - LOAD_TO_START;
  localparam int AFTER_FRAMES = 2 - LOAD_STAGES;
  localparam int FIRST_BEAT_AFTER = (AFTER_BACK_END > AFTER_RESULT)
                                    ? ((AFTER_BACK_END > AFTER_FRAMES) ? AFTER_BACK_END : AFTER_FRAMES)
                                    : ((AFTER_RESULT > AFTER_FRAMES) ? AFTER_RESULT : AFTER_FRAMES);

  // Cycles from the back-projection 3 command to the ready decode, less the ready pipeline
  localparam int READY_WAIT_RAW = FIRST_BEAT_AFTER - 1 - READY_STAGES;
  localparam int READY_WAIT = (READY_WAIT_RAW > 0) ? READY_WAIT_RAW : 0;

  localparam int LONGEST_PASS = (PASS_CYCLES_BACK > PASS_CYCLES_RESID)
                                ? ((PASS_CYCLES_BACK > PASS_CYCLES_INIT) ? PASS_CYCLES_BACK : PASS_CYCLES_INIT)
                                : ((PASS_CYCLES_RESID > PASS_CYCLES_INIT) ? PASS_CYCLES_RESID : PASS_CYCLES_INIT);
  localparam int LONGEST_WAIT = (LONGEST_PASS > READY_WAIT + 1) ? LONGEST_PASS : READY_WAIT + 1;
  localparam int COUNT_BITS = $clog2(LONGEST_WAIT);

  localparam logic [2:0] LAST_INDEX = 3'd6;
  localparam logic [2:0] WAIT_INDEX = 3'd7;

  // Commands in window order and the wait after each, less one
  function automatic logic [2:0] pass_code(input logic [2:0] index);
    case (index)
      3'd0: return PASS_INIT;
      3'd1: return PASS_RESID_0;
      3'd2: return PASS_BACK_0;
      3'd3: return PASS_RESID_1;
      3'd4: return PASS_BACK_1;
      3'd5: return PASS_RESID_0;
      default: return PASS_BACK_LAST;
    endcase
  endfunction

  function automatic logic [COUNT_BITS-1:0] pass_wait(input logic [2:0] index);
    case (index)
      3'd0: return COUNT_BITS'(PASS_CYCLES_INIT - 1);
      3'd1: return COUNT_BITS'(PASS_CYCLES_RESID - 1);
      3'd2: return COUNT_BITS'(PASS_CYCLES_BACK - 1);
      3'd3: return COUNT_BITS'(PASS_CYCLES_RESID - 1);
      3'd4: return COUNT_BITS'(PASS_CYCLES_BACK - 1);
      3'd5: return COUNT_BITS'(PASS_CYCLES_RESID - 1);
      default: return COUNT_BITS'(READY_WAIT);
    endcase
  endfunction

  if (LOAD_TO_INIT_CYCLES < 0) begin : g_init_check
    $error("sfg_scheduler needs LOAD_TO_INIT_CYCLES of 0 or more, not %0d", LOAD_TO_INIT_CYCLES);
  end

  // One timeline for each engine
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic start;
    logic due;
    logic issue;
    logic [2:0] issue_index;
    logic busy;
    logic [2:0] phase;
    logic [COUNT_BITS-1:0] countdown;

    assign start = window_end[e];
    assign due = busy && (countdown == '0);

    if (INIT_OFFSET == 1) begin : g_init_at_start
      assign issue = start || (due && phase != WAIT_INDEX);
      assign issue_index = start ? 3'd0 : phase;
    end
    else begin : g_init_later
      assign issue = due && phase != WAIT_INDEX;
      assign issue_index = phase;
    end

    always_ff @(posedge core_clk) begin
      if (tile_reset[e]) begin
        busy <= 1'b0;
        cmd_valid[e] <= 1'b0;
      end
      else begin
        cmd_valid[e] <= issue;
        if (start)
          busy <= 1'b1;
        else if (due && phase == WAIT_INDEX)
          busy <= 1'b0;
      end
    end

    // Step through the passes
    always_ff @(posedge core_clk) begin
      if (start) begin
        if (INIT_OFFSET == 1) begin
          phase <= 3'd1;
          countdown <= pass_wait(3'd0);
        end
        else begin
          phase <= 3'd0;
          countdown <= COUNT_BITS'(INIT_OFFSET - 2);
        end
      end
      else if (due) begin
        phase <= (phase == LAST_INDEX) ? WAIT_INDEX : phase + 3'd1;
        countdown <= pass_wait(phase);
      end
      else if (busy) begin
        countdown <= countdown - 1'b1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (issue)
        cmd_pass[e] <= pass_code(issue_index);
    end

    // Merge slot of the engine's window
    always_ff @(posedge core_clk) begin
      if (start)
        engine_slot[e] <= window_slot[e];
    end

    assign engine_ready[e] = !busy;

    a_start_when_ready: assert property (@(posedge core_clk) disable iff (tile_reset[e] !== 1'b0) start |-> !busy)
      else $error("engine %0d got a window before it was ready", e);
  end

  // Copy the settings to each column, where the tiles sample them at the initial pass
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic cfg_clk;
    logic [2:0] step_copy;
    logic [11:0] clamp_lo_copy;
    logic [11:0] clamp_hi_copy;

    sfg_clock_gate u_cfg_gate (
      .clk      (core_clk),
      .enable   (settings_changed),
      .test_en  (scan_en),
      .gated_clk(cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      step_copy <= step;
      clamp_lo_copy <= clamp_lo;
      clamp_hi_copy <= clamp_hi;
    end

    assign cfg_step[c] = step_copy;
    assign cfg_clamp_lo[c] = clamp_lo_copy;
    assign cfg_clamp_hi[c] = clamp_hi_copy;
  end

endmodule
