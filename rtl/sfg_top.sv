// Subframe generator top level

module sfg_top
  import sfg_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic         out_last,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_in,
  output logic         ring_out,
  output logic         ring_ready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TILE_CHAINS = 8;
  localparam int CORE_CHAINS = 15;
  localparam int LINKS = TILE_CHAINS * ENGINES;

  // Registers in the tile from its core_rst pin to a cleared res_valid: the reset port register
  // and the result port register
  localparam int TILE_RESULT_STAGES = 2;
  localparam int RESULT_TRAIL = RESET_STAGES + TILE_RESULT_STAGES - 1;

  // Resets
  logic core_reset;
  logic reset_central;
  logic reset_replica;
  logic [ENGINES-1:0] tile_reset;
  logic [RESULT_TRAIL-1:0] reset_trail;
  logic result_hold;
  logic merge_reset;
  logic [ENGINES-1:0] result_reset;

  // Settings and status
  logic transfer_request;
  transfer_t transfer_data;
  logic transfer_ack;
  logic status_error;
  logic framing_error_set;
  logic [2:0] step;
  logic [11:0] clamp_lo;
  logic [11:0] clamp_hi;
  logic [11:0] engine_mask;
  logic settings_received;
  logic settings_changed;

  // Window broadcast
  logic [ENGINES-1:0] ld_valid;
  logic [COLUMNS-1:0] ld_last;
  logic [127:0] ld_data [COLUMNS];
  logic [ENGINES-1:0] window_end;
  logic [ENGINES-1:0] window_slot;

  // Pass commands and settings to the tiles
  logic [ENGINES-1:0] engine_ready;
  logic [ENGINES-1:0] engine_slot;
  logic [ENGINES-1:0] cmd_valid;
  logic [2:0] cmd_pass [ENGINES];
  logic [2:0] cfg_step [COLUMNS];
  logic [11:0] cfg_clamp_lo [COLUMNS];
  logic [11:0] cfg_clamp_hi [COLUMNS];

  // Results
  logic [ENGINES-1:0] res_valid;
  logic [ENGINES-1:0] res_last;
  logic [39:0] res_data [ENGINES];

  // Bank ports
  logic [ENGINES-1:0] frame0_ce;
  logic [ENGINES-1:0] frame0_we;
  logic [7:0] frame0_addr [ENGINES];
  logic [63:0] frame0_wdata [ENGINES];
  logic [63:0] frame0_rdata [ENGINES];
  logic [ENGINES-1:0] frame1_ce;
  logic [ENGINES-1:0] frame1_we;
  logic [7:0] frame1_addr [ENGINES];
  logic [63:0] frame1_wdata [ENGINES];
  logic [63:0] frame1_rdata [ENGINES];
  logic [ENGINES-1:0] sub0_ce;
  logic [ENGINES-1:0] sub0_we;
  logic [7:0] sub0_addr [ENGINES];
  logic [63:0] sub0_wdata [ENGINES];
  logic [63:0] sub0_rdata [ENGINES];
  logic [ENGINES-1:0] sub1_ce;
  logic [ENGINES-1:0] sub1_we;
  logic [7:0] sub1_addr [ENGINES];
  logic [63:0] sub1_wdata [ENGINES];
  logic [63:0] sub1_rdata [ENGINES];
  logic [ENGINES-1:0] resid_ce;
  logic [ENGINES-1:0] resid_we;
  logic [7:0] resid_addr [ENGINES];
  logic [63:0] resid_wdata [ENGINES];
  logic [63:0] resid_rdata [ENGINES];

  // Engine clocks
  logic [ENGINES-1:0] tile_clk;

  // Scan links, indexed by tile chain 8t + c
  logic [LINKS-1:0] chain_in;
  logic [LINKS-1:0] chain_out;

  if (RESET_STAGES != 2) begin : g_reset_check
    $error("sfg_top builds two reset stages, RESET_STAGES is %0d", RESET_STAGES);
  end

  // Synchronize the core reset and register it on its way to the tiles
  sfg_reset_sync u_core_reset_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .rst  (core_reset)
  );

  always_ff @(posedge core_clk) begin
    reset_central <= core_reset;
    tile_reset <= {ENGINES{reset_central}};
  end

  // Hold the result path in reset until the tiles' result ports have cleared. A lost window's
  // result can still leave a tile a few cycles after core_reset rises, and the merge must not
  // take it once its own reset has ended.
  always_ff @(posedge core_clk) begin
    reset_trail <= {reset_trail[RESULT_TRAIL-2:0], core_reset};
  end

  assign result_hold = core_reset | (|reset_trail);

  always_ff @(posedge core_clk) begin
    merge_reset <= result_hold;
    result_reset <= {ENGINES{result_hold}};
  end

  // Copy the last reset stage beside the distributor, which holds the input until it releases
  always_ff @(posedge core_clk) begin
    reset_replica <= reset_central;
  end

  // Gate each engine's tile and banks while the engine holds no window.
  // The hold keeps the clock for the frame writes that follow the last load beat, and for the end of
  // back-projection 3, which runs on after the engine reports ready and while its last results leave.
  localparam int TILE_CLOCK_HOLD = 16;

  for (genvar e = 0; e < ENGINES; e++) begin : g_tile_clock
    logic [$clog2(TILE_CLOCK_HOLD + 1)-1:0] hold;
    logic active;
    logic enable;

    assign active = tile_reset[e] || ld_valid[e] || cmd_valid[e] || !engine_ready[e] || res_valid[e];

    always_ff @(posedge core_clk) begin
      if (active)
        hold <= $bits(hold)'(TILE_CLOCK_HOLD);
      else if (hold != '0)
        hold <= hold - 1'b1;
    end

    assign enable = active || (hold != '0);

    sfg_clock_gate u_tile_gate (
      .clk      (core_clk),
      .enable   (enable),
      .test_en  (scan_en),
      .gated_clk(tile_clk[e])
    );
  end

  // Register ring and its crossing
  sfg_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .ring_ready      (ring_ready),
    .transfer_request(transfer_request),
    .transfer_data   (transfer_data),
    .transfer_ack    (transfer_ack),
    .status_error    (status_error)
  );

  sfg_ring_core u_ring_core (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .ring_rst_n       (ring_rst_n),
    .transfer_request (transfer_request),
    .transfer_data    (transfer_data),
    .transfer_ack     (transfer_ack),
    .status_error     (status_error),
    .framing_error_set(framing_error_set),
    .step             (step),
    .clamp_lo         (clamp_lo),
    .clamp_hi         (clamp_hi),
    .engine_mask      (engine_mask),
    .settings_received(settings_received),
    .settings_changed (settings_changed)
  );

  // Input stream to the tiles
  sfg_distributor u_distributor (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .path_reset       (reset_replica),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .engine_mask      (engine_mask),
    .settings_received(settings_received),
    .engine_ready     (engine_ready),
    .framing_error_set(framing_error_set),
    .ld_valid         (ld_valid),
    .ld_last          (ld_last),
    .ld_data          (ld_data),
    .window_end       (window_end),
    .window_slot      (window_slot)
  );

  // Pass timelines
  sfg_scheduler u_scheduler (
    .core_clk        (core_clk),
    .tile_reset      (tile_reset),
    .scan_en         (scan_en),
    .window_end      (window_end),
    .window_slot     (window_slot),
    .engine_ready    (engine_ready),
    .engine_slot     (engine_slot),
    .cmd_valid       (cmd_valid),
    .cmd_pass        (cmd_pass),
    .step            (step),
    .clamp_lo        (clamp_lo),
    .clamp_hi        (clamp_hi),
    .settings_changed(settings_changed),
    .cfg_step        (cfg_step),
    .cfg_clamp_lo    (cfg_clamp_lo),
    .cfg_clamp_hi    (cfg_clamp_hi)
  );

  // Results to the output stream
  sfg_merge u_merge (
    .core_clk   (core_clk),
    .core_reset  (core_reset),
    .merge_reset (merge_reset),
    .result_reset(result_reset),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_data   (res_data),
    .engine_slot(engine_slot),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last)
  );

  // Stitch the tile chains: tile chain m feeds tile chain m + 15 on the same top chain
  for (genvar m = 0; m < LINKS; m++) begin : g_link
    if (m < CORE_CHAINS) begin : g_head
      assign chain_in[m] = scan_in[m];
    end
    else begin : g_next
      assign chain_in[m] = chain_out[m - CORE_CHAINS];
    end
  end

  for (genvar j = 0; j < CORE_CHAINS; j++) begin : g_chain_end
    assign scan_out[j] = chain_out[j + CORE_CHAINS * ((LINKS - 1 - j) / CORE_CHAINS)];
  end

  // Chain 15 holds only the ring's flops, which the layout flow stitches
  assign scan_out[15] = scan_in[15];

  // Tile 0 and its banks
  sfg_tile u_tile_0 (
    .core_clk    (tile_clk[0]),
    .core_rst    (tile_reset[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_in[7:0]),
    .scan_out    (chain_out[7:0]),
    .ld_valid    (ld_valid[0]),
    .ld_last     (ld_last[0]),
    .ld_data     (ld_data[0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_pass    (cmd_pass[0]),
    .cfg_step    (cfg_step[0]),
    .cfg_clamp_lo(cfg_clamp_lo[0]),
    .cfg_clamp_hi(cfg_clamp_hi[0]),
    .res_valid   (res_valid[0]),
    .res_last    (res_last[0]),
    .res_data    (res_data[0]),
    .frame0_ce   (frame0_ce[0]),
    .frame0_we   (frame0_we[0]),
    .frame0_addr (frame0_addr[0]),
    .frame0_wdata(frame0_wdata[0]),
    .frame0_rdata(frame0_rdata[0]),
    .frame1_ce   (frame1_ce[0]),
    .frame1_we   (frame1_we[0]),
    .frame1_addr (frame1_addr[0]),
    .frame1_wdata(frame1_wdata[0]),
    .frame1_rdata(frame1_rdata[0]),
    .sub0_ce     (sub0_ce[0]),
    .sub0_we     (sub0_we[0]),
    .sub0_addr   (sub0_addr[0]),
    .sub0_wdata  (sub0_wdata[0]),
    .sub0_rdata  (sub0_rdata[0]),
    .sub1_ce     (sub1_ce[0]),
    .sub1_we     (sub1_we[0]),
    .sub1_addr   (sub1_addr[0]),
    .sub1_wdata  (sub1_wdata[0]),
    .sub1_rdata  (sub1_rdata[0]),
    .resid_ce    (resid_ce[0]),
    .resid_we    (resid_we[0]),
    .resid_addr  (resid_addr[0]),
    .resid_wdata (resid_wdata[0]),
    .resid_rdata (resid_rdata[0])
  );

  sfg_sram_256x64 u_frame0_0 (
    .clk      (tile_clk[0]),
    .test_mode(test_mode),
    .ce       (frame0_ce[0]),
    .we       (frame0_we[0]),
    .addr     (frame0_addr[0]),
    .wdata    (frame0_wdata[0]),
    .rdata    (frame0_rdata[0])
  );

  sfg_sram_256x64 u_frame1_0 (
    .clk      (tile_clk[0]),
    .test_mode(test_mode),
    .ce       (frame1_ce[0]),
    .we       (frame1_we[0]),
    .addr     (frame1_addr[0]),
    .wdata    (frame1_wdata[0]),
    .rdata    (frame1_rdata[0])
  );

  sfg_sram_256x64 u_sub0_0 (
    .clk      (tile_clk[0]),
    .test_mode(test_mode),
    .ce       (sub0_ce[0]),
    .we       (sub0_we[0]),
    .addr     (sub0_addr[0]),
    .wdata    (sub0_wdata[0]),
    .rdata    (sub0_rdata[0])
  );

  sfg_sram_256x64 u_sub1_0 (
    .clk      (tile_clk[0]),
    .test_mode(test_mode),
    .ce       (sub1_ce[0]),
    .we       (sub1_we[0]),
    .addr     (sub1_addr[0]),
    .wdata    (sub1_wdata[0]),
    .rdata    (sub1_rdata[0])
  );

  sfg_sram_256x64 u_resid_0 (
    .clk      (tile_clk[0]),
    .test_mode(test_mode),
    .ce       (resid_ce[0]),
    .we       (resid_we[0]),
    .addr     (resid_addr[0]),
    .wdata    (resid_wdata[0]),
    .rdata    (resid_rdata[0])
  );

  // Tile 1 and its banks
  sfg_tile u_tile_1 (
    .core_clk    (tile_clk[1]),
    .core_rst    (tile_reset[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_in[15:8]),
    .scan_out    (chain_out[15:8]),
    .ld_valid    (ld_valid[1]),
    .ld_last     (ld_last[1]),
    .ld_data     (ld_data[1]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_pass    (cmd_pass[1]),
    .cfg_step    (cfg_step[1]),
    .cfg_clamp_lo(cfg_clamp_lo[1]),
    .cfg_clamp_hi(cfg_clamp_hi[1]),
    .res_valid   (res_valid[1]),
    .res_last    (res_last[1]),
    .res_data    (res_data[1]),
    .frame0_ce   (frame0_ce[1]),
    .frame0_we   (frame0_we[1]),
    .frame0_addr (frame0_addr[1]),
    .frame0_wdata(frame0_wdata[1]),
    .frame0_rdata(frame0_rdata[1]),
    .frame1_ce   (frame1_ce[1]),
    .frame1_we   (frame1_we[1]),
    .frame1_addr (frame1_addr[1]),
    .frame1_wdata(frame1_wdata[1]),
    .frame1_rdata(frame1_rdata[1]),
    .sub0_ce     (sub0_ce[1]),
    .sub0_we     (sub0_we[1]),
    .sub0_addr   (sub0_addr[1]),
    .sub0_wdata  (sub0_wdata[1]),
    .sub0_rdata  (sub0_rdata[1]),
    .sub1_ce     (sub1_ce[1]),
    .sub1_we     (sub1_we[1]),
    .sub1_addr   (sub1_addr[1]),
    .sub1_wdata  (sub1_wdata[1]),
    .sub1_rdata  (sub1_rdata[1]),
    .resid_ce    (resid_ce[1]),
    .resid_we    (resid_we[1]),
    .resid_addr  (resid_addr[1]),
    .resid_wdata (resid_wdata[1]),
    .resid_rdata (resid_rdata[1])
  );

  sfg_sram_256x64 u_frame0_1 (
    .clk      (tile_clk[1]),
    .test_mode(test_mode),
    .ce       (frame0_ce[1]),
    .we       (frame0_we[1]),
    .addr     (frame0_addr[1]),
    .wdata    (frame0_wdata[1]),
    .rdata    (frame0_rdata[1])
  );

  sfg_sram_256x64 u_frame1_1 (
    .clk      (tile_clk[1]),
    .test_mode(test_mode),
    .ce       (frame1_ce[1]),
    .we       (frame1_we[1]),
    .addr     (frame1_addr[1]),
    .wdata    (frame1_wdata[1]),
    .rdata    (frame1_rdata[1])
  );

  sfg_sram_256x64 u_sub0_1 (
    .clk      (tile_clk[1]),
    .test_mode(test_mode),
    .ce       (sub0_ce[1]),
    .we       (sub0_we[1]),
    .addr     (sub0_addr[1]),
    .wdata    (sub0_wdata[1]),
    .rdata    (sub0_rdata[1])
  );

  sfg_sram_256x64 u_sub1_1 (
    .clk      (tile_clk[1]),
    .test_mode(test_mode),
    .ce       (sub1_ce[1]),
    .we       (sub1_we[1]),
    .addr     (sub1_addr[1]),
    .wdata    (sub1_wdata[1]),
    .rdata    (sub1_rdata[1])
  );

  sfg_sram_256x64 u_resid_1 (
    .clk      (tile_clk[1]),
    .test_mode(test_mode),
    .ce       (resid_ce[1]),
    .we       (resid_we[1]),
    .addr     (resid_addr[1]),
    .wdata    (resid_wdata[1]),
    .rdata    (resid_rdata[1])
  );

  // Tile 2 and its banks
  sfg_tile u_tile_2 (
    .core_clk    (tile_clk[2]),
    .core_rst    (tile_reset[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_in[23:16]),
    .scan_out    (chain_out[23:16]),
    .ld_valid    (ld_valid[2]),
    .ld_last     (ld_last[2]),
    .ld_data     (ld_data[2]),
    .cmd_valid   (cmd_valid[2]),
    .cmd_pass    (cmd_pass[2]),
    .cfg_step    (cfg_step[2]),
    .cfg_clamp_lo(cfg_clamp_lo[2]),
    .cfg_clamp_hi(cfg_clamp_hi[2]),
    .res_valid   (res_valid[2]),
    .res_last    (res_last[2]),
    .res_data    (res_data[2]),
    .frame0_ce   (frame0_ce[2]),
    .frame0_we   (frame0_we[2]),
    .frame0_addr (frame0_addr[2]),
    .frame0_wdata(frame0_wdata[2]),
    .frame0_rdata(frame0_rdata[2]),
    .frame1_ce   (frame1_ce[2]),
    .frame1_we   (frame1_we[2]),
    .frame1_addr (frame1_addr[2]),
    .frame1_wdata(frame1_wdata[2]),
    .frame1_rdata(frame1_rdata[2]),
    .sub0_ce     (sub0_ce[2]),
    .sub0_we     (sub0_we[2]),
    .sub0_addr   (sub0_addr[2]),
    .sub0_wdata  (sub0_wdata[2]),
    .sub0_rdata  (sub0_rdata[2]),
    .sub1_ce     (sub1_ce[2]),
    .sub1_we     (sub1_we[2]),
    .sub1_addr   (sub1_addr[2]),
    .sub1_wdata  (sub1_wdata[2]),
    .sub1_rdata  (sub1_rdata[2]),
    .resid_ce    (resid_ce[2]),
    .resid_we    (resid_we[2]),
    .resid_addr  (resid_addr[2]),
    .resid_wdata (resid_wdata[2]),
    .resid_rdata (resid_rdata[2])
  );

  sfg_sram_256x64 u_frame0_2 (
    .clk      (tile_clk[2]),
    .test_mode(test_mode),
    .ce       (frame0_ce[2]),
    .we       (frame0_we[2]),
    .addr     (frame0_addr[2]),
    .wdata    (frame0_wdata[2]),
    .rdata    (frame0_rdata[2])
  );

  sfg_sram_256x64 u_frame1_2 (
    .clk      (tile_clk[2]),
    .test_mode(test_mode),
    .ce       (frame1_ce[2]),
    .we       (frame1_we[2]),
    .addr     (frame1_addr[2]),
    .wdata    (frame1_wdata[2]),
    .rdata    (frame1_rdata[2])
  );

  sfg_sram_256x64 u_sub0_2 (
    .clk      (tile_clk[2]),
    .test_mode(test_mode),
    .ce       (sub0_ce[2]),
    .we       (sub0_we[2]),
    .addr     (sub0_addr[2]),
    .wdata    (sub0_wdata[2]),
    .rdata    (sub0_rdata[2])
  );

  sfg_sram_256x64 u_sub1_2 (
    .clk      (tile_clk[2]),
    .test_mode(test_mode),
    .ce       (sub1_ce[2]),
    .we       (sub1_we[2]),
    .addr     (sub1_addr[2]),
    .wdata    (sub1_wdata[2]),
    .rdata    (sub1_rdata[2])
  );

  sfg_sram_256x64 u_resid_2 (
    .clk      (tile_clk[2]),
    .test_mode(test_mode),
    .ce       (resid_ce[2]),
    .we       (resid_we[2]),
    .addr     (resid_addr[2]),
    .wdata    (resid_wdata[2]),
    .rdata    (resid_rdata[2])
  );

  // Tile 3 and its banks
  sfg_tile u_tile_3 (
    .core_clk    (tile_clk[3]),
    .core_rst    (tile_reset[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_in[31:24]),
    .scan_out    (chain_out[31:24]),
    .ld_valid    (ld_valid[3]),
    .ld_last     (ld_last[3]),
    .ld_data     (ld_data[3]),
    .cmd_valid   (cmd_valid[3]),
    .cmd_pass    (cmd_pass[3]),
    .cfg_step    (cfg_step[3]),
    .cfg_clamp_lo(cfg_clamp_lo[3]),
    .cfg_clamp_hi(cfg_clamp_hi[3]),
    .res_valid   (res_valid[3]),
    .res_last    (res_last[3]),
    .res_data    (res_data[3]),
    .frame0_ce   (frame0_ce[3]),
    .frame0_we   (frame0_we[3]),
    .frame0_addr (frame0_addr[3]),
    .frame0_wdata(frame0_wdata[3]),
    .frame0_rdata(frame0_rdata[3]),
    .frame1_ce   (frame1_ce[3]),
    .frame1_we   (frame1_we[3]),
    .frame1_addr (frame1_addr[3]),
    .frame1_wdata(frame1_wdata[3]),
    .frame1_rdata(frame1_rdata[3]),
    .sub0_ce     (sub0_ce[3]),
    .sub0_we     (sub0_we[3]),
    .sub0_addr   (sub0_addr[3]),
    .sub0_wdata  (sub0_wdata[3]),
    .sub0_rdata  (sub0_rdata[3]),
    .sub1_ce     (sub1_ce[3]),
    .sub1_we     (sub1_we[3]),
    .sub1_addr   (sub1_addr[3]),
    .sub1_wdata  (sub1_wdata[3]),
    .sub1_rdata  (sub1_rdata[3]),
    .resid_ce    (resid_ce[3]),
    .resid_we    (resid_we[3]),
    .resid_addr  (resid_addr[3]),
    .resid_wdata (resid_wdata[3]),
    .resid_rdata (resid_rdata[3])
  );

  sfg_sram_256x64 u_frame0_3 (
    .clk      (tile_clk[3]),
    .test_mode(test_mode),
    .ce       (frame0_ce[3]),
    .we       (frame0_we[3]),
    .addr     (frame0_addr[3]),
    .wdata    (frame0_wdata[3]),
    .rdata    (frame0_rdata[3])
  );

  sfg_sram_256x64 u_frame1_3 (
    .clk      (tile_clk[3]),
    .test_mode(test_mode),
    .ce       (frame1_ce[3]),
    .we       (frame1_we[3]),
    .addr     (frame1_addr[3]),
    .wdata    (frame1_wdata[3]),
    .rdata    (frame1_rdata[3])
  );

  sfg_sram_256x64 u_sub0_3 (
    .clk      (tile_clk[3]),
    .test_mode(test_mode),
    .ce       (sub0_ce[3]),
    .we       (sub0_we[3]),
    .addr     (sub0_addr[3]),
    .wdata    (sub0_wdata[3]),
    .rdata    (sub0_rdata[3])
  );

  sfg_sram_256x64 u_sub1_3 (
    .clk      (tile_clk[3]),
    .test_mode(test_mode),
    .ce       (sub1_ce[3]),
    .we       (sub1_we[3]),
    .addr     (sub1_addr[3]),
    .wdata    (sub1_wdata[3]),
    .rdata    (sub1_rdata[3])
  );

  sfg_sram_256x64 u_resid_3 (
    .clk      (tile_clk[3]),
    .test_mode(test_mode),
    .ce       (resid_ce[3]),
    .we       (resid_we[3]),
    .addr     (resid_addr[3]),
    .wdata    (resid_wdata[3]),
    .rdata    (resid_rdata[3])
  );

  // Tile 4 and its banks
  sfg_tile u_tile_4 (
    .core_clk    (tile_clk[4]),
    .core_rst    (tile_reset[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_in[39:32]),
    .scan_out    (chain_out[39:32]),
    .ld_valid    (ld_valid[4]),
    .ld_last     (ld_last[4]),
    .ld_data     (ld_data[4]),
    .cmd_valid   (cmd_valid[4]),
    .cmd_pass    (cmd_pass[4]),
    .cfg_step    (cfg_step[4]),
    .cfg_clamp_lo(cfg_clamp_lo[4]),
    .cfg_clamp_hi(cfg_clamp_hi[4]),
    .res_valid   (res_valid[4]),
    .res_last    (res_last[4]),
    .res_data    (res_data[4]),
    .frame0_ce   (frame0_ce[4]),
    .frame0_we   (frame0_we[4]),
    .frame0_addr (frame0_addr[4]),
    .frame0_wdata(frame0_wdata[4]),
    .frame0_rdata(frame0_rdata[4]),
    .frame1_ce   (frame1_ce[4]),
    .frame1_we   (frame1_we[4]),
    .frame1_addr (frame1_addr[4]),
    .frame1_wdata(frame1_wdata[4]),
    .frame1_rdata(frame1_rdata[4]),
    .sub0_ce     (sub0_ce[4]),
    .sub0_we     (sub0_we[4]),
    .sub0_addr   (sub0_addr[4]),
    .sub0_wdata  (sub0_wdata[4]),
    .sub0_rdata  (sub0_rdata[4]),
    .sub1_ce     (sub1_ce[4]),
    .sub1_we     (sub1_we[4]),
    .sub1_addr   (sub1_addr[4]),
    .sub1_wdata  (sub1_wdata[4]),
    .sub1_rdata  (sub1_rdata[4]),
    .resid_ce    (resid_ce[4]),
    .resid_we    (resid_we[4]),
    .resid_addr  (resid_addr[4]),
    .resid_wdata (resid_wdata[4]),
    .resid_rdata (resid_rdata[4])
  );

  sfg_sram_256x64 u_frame0_4 (
    .clk      (tile_clk[4]),
    .test_mode(test_mode),
    .ce       (frame0_ce[4]),
    .we       (frame0_we[4]),
    .addr     (frame0_addr[4]),
    .wdata    (frame0_wdata[4]),
    .rdata    (frame0_rdata[4])
  );

  sfg_sram_256x64 u_frame1_4 (
    .clk      (tile_clk[4]),
    .test_mode(test_mode),
    .ce       (frame1_ce[4]),
    .we       (frame1_we[4]),
    .addr     (frame1_addr[4]),
    .wdata    (frame1_wdata[4]),
    .rdata    (frame1_rdata[4])
  );

  sfg_sram_256x64 u_sub0_4 (
    .clk      (tile_clk[4]),
    .test_mode(test_mode),
    .ce       (sub0_ce[4]),
    .we       (sub0_we[4]),
    .addr     (sub0_addr[4]),
    .wdata    (sub0_wdata[4]),
    .rdata    (sub0_rdata[4])
  );

  sfg_sram_256x64 u_sub1_4 (
    .clk      (tile_clk[4]),
    .test_mode(test_mode),
    .ce       (sub1_ce[4]),
    .we       (sub1_we[4]),
    .addr     (sub1_addr[4]),
    .wdata    (sub1_wdata[4]),
    .rdata    (sub1_rdata[4])
  );

  sfg_sram_256x64 u_resid_4 (
    .clk      (tile_clk[4]),
    .test_mode(test_mode),
    .ce       (resid_ce[4]),
    .we       (resid_we[4]),
    .addr     (resid_addr[4]),
    .wdata    (resid_wdata[4]),
    .rdata    (resid_rdata[4])
  );

  // Tile 5 and its banks
  sfg_tile u_tile_5 (
    .core_clk    (tile_clk[5]),
    .core_rst    (tile_reset[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_in[47:40]),
    .scan_out    (chain_out[47:40]),
    .ld_valid    (ld_valid[5]),
    .ld_last     (ld_last[5]),
    .ld_data     (ld_data[5]),
    .cmd_valid   (cmd_valid[5]),
    .cmd_pass    (cmd_pass[5]),
    .cfg_step    (cfg_step[5]),
    .cfg_clamp_lo(cfg_clamp_lo[5]),
    .cfg_clamp_hi(cfg_clamp_hi[5]),
    .res_valid   (res_valid[5]),
    .res_last    (res_last[5]),
    .res_data    (res_data[5]),
    .frame0_ce   (frame0_ce[5]),
    .frame0_we   (frame0_we[5]),
    .frame0_addr (frame0_addr[5]),
    .frame0_wdata(frame0_wdata[5]),
    .frame0_rdata(frame0_rdata[5]),
    .frame1_ce   (frame1_ce[5]),
    .frame1_we   (frame1_we[5]),
    .frame1_addr (frame1_addr[5]),
    .frame1_wdata(frame1_wdata[5]),
    .frame1_rdata(frame1_rdata[5]),
    .sub0_ce     (sub0_ce[5]),
    .sub0_we     (sub0_we[5]),
    .sub0_addr   (sub0_addr[5]),
    .sub0_wdata  (sub0_wdata[5]),
    .sub0_rdata  (sub0_rdata[5]),
    .sub1_ce     (sub1_ce[5]),
    .sub1_we     (sub1_we[5]),
    .sub1_addr   (sub1_addr[5]),
    .sub1_wdata  (sub1_wdata[5]),
    .sub1_rdata  (sub1_rdata[5]),
    .resid_ce    (resid_ce[5]),
    .resid_we    (resid_we[5]),
    .resid_addr  (resid_addr[5]),
    .resid_wdata (resid_wdata[5]),
    .resid_rdata (resid_rdata[5])
  );

  sfg_sram_256x64 u_frame0_5 (
    .clk      (tile_clk[5]),
    .test_mode(test_mode),
    .ce       (frame0_ce[5]),
    .we       (frame0_we[5]),
    .addr     (frame0_addr[5]),
    .wdata    (frame0_wdata[5]),
    .rdata    (frame0_rdata[5])
  );

  sfg_sram_256x64 u_frame1_5 (
    .clk      (tile_clk[5]),
    .test_mode(test_mode),
    .ce       (frame1_ce[5]),
    .we       (frame1_we[5]),
    .addr     (frame1_addr[5]),
    .wdata    (frame1_wdata[5]),
    .rdata    (frame1_rdata[5])
  );

  sfg_sram_256x64 u_sub0_5 (
    .clk      (tile_clk[5]),
    .test_mode(test_mode),
    .ce       (sub0_ce[5]),
    .we       (sub0_we[5]),
    .addr     (sub0_addr[5]),
    .wdata    (sub0_wdata[5]),
    .rdata    (sub0_rdata[5])
  );

  sfg_sram_256x64 u_sub1_5 (
    .clk      (tile_clk[5]),
    .test_mode(test_mode),
    .ce       (sub1_ce[5]),
    .we       (sub1_we[5]),
    .addr     (sub1_addr[5]),
    .wdata    (sub1_wdata[5]),
    .rdata    (sub1_rdata[5])
  );

  sfg_sram_256x64 u_resid_5 (
    .clk      (tile_clk[5]),
    .test_mode(test_mode),
    .ce       (resid_ce[5]),
    .we       (resid_we[5]),
    .addr     (resid_addr[5]),
    .wdata    (resid_wdata[5]),
    .rdata    (resid_rdata[5])
  );

  // Tile 6 and its banks
  sfg_tile u_tile_6 (
    .core_clk    (tile_clk[6]),
    .core_rst    (tile_reset[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_in[55:48]),
    .scan_out    (chain_out[55:48]),
    .ld_valid    (ld_valid[6]),
    .ld_last     (ld_last[0]),
    .ld_data     (ld_data[0]),
    .cmd_valid   (cmd_valid[6]),
    .cmd_pass    (cmd_pass[6]),
    .cfg_step    (cfg_step[0]),
    .cfg_clamp_lo(cfg_clamp_lo[0]),
    .cfg_clamp_hi(cfg_clamp_hi[0]),
    .res_valid   (res_valid[6]),
    .res_last    (res_last[6]),
    .res_data    (res_data[6]),
    .frame0_ce   (frame0_ce[6]),
    .frame0_we   (frame0_we[6]),
    .frame0_addr (frame0_addr[6]),
    .frame0_wdata(frame0_wdata[6]),
    .frame0_rdata(frame0_rdata[6]),
    .frame1_ce   (frame1_ce[6]),
    .frame1_we   (frame1_we[6]),
    .frame1_addr (frame1_addr[6]),
    .frame1_wdata(frame1_wdata[6]),
    .frame1_rdata(frame1_rdata[6]),
    .sub0_ce     (sub0_ce[6]),
    .sub0_we     (sub0_we[6]),
    .sub0_addr   (sub0_addr[6]),
    .sub0_wdata  (sub0_wdata[6]),
    .sub0_rdata  (sub0_rdata[6]),
    .sub1_ce     (sub1_ce[6]),
    .sub1_we     (sub1_we[6]),
    .sub1_addr   (sub1_addr[6]),
    .sub1_wdata  (sub1_wdata[6]),
    .sub1_rdata  (sub1_rdata[6]),
    .resid_ce    (resid_ce[6]),
    .resid_we    (resid_we[6]),
    .resid_addr  (resid_addr[6]),
    .resid_wdata (resid_wdata[6]),
    .resid_rdata (resid_rdata[6])
  );

  sfg_sram_256x64 u_frame0_6 (
    .clk      (tile_clk[6]),
    .test_mode(test_mode),
    .ce       (frame0_ce[6]),
    .we       (frame0_we[6]),
    .addr     (frame0_addr[6]),
    .wdata    (frame0_wdata[6]),
    .rdata    (frame0_rdata[6])
  );

  sfg_sram_256x64 u_frame1_6 (
    .clk      (tile_clk[6]),
    .test_mode(test_mode),
    .ce       (frame1_ce[6]),
    .we       (frame1_we[6]),
    .addr     (frame1_addr[6]),
    .wdata    (frame1_wdata[6]),
    .rdata    (frame1_rdata[6])
  );

  sfg_sram_256x64 u_sub0_6 (
    .clk      (tile_clk[6]),
    .test_mode(test_mode),
    .ce       (sub0_ce[6]),
    .we       (sub0_we[6]),
    .addr     (sub0_addr[6]),
    .wdata    (sub0_wdata[6]),
    .rdata    (sub0_rdata[6])
  );

  sfg_sram_256x64 u_sub1_6 (
    .clk      (tile_clk[6]),
    .test_mode(test_mode),
    .ce       (sub1_ce[6]),
    .we       (sub1_we[6]),
    .addr     (sub1_addr[6]),
    .wdata    (sub1_wdata[6]),
    .rdata    (sub1_rdata[6])
  );

  sfg_sram_256x64 u_resid_6 (
    .clk      (tile_clk[6]),
    .test_mode(test_mode),
    .ce       (resid_ce[6]),
    .we       (resid_we[6]),
    .addr     (resid_addr[6]),
    .wdata    (resid_wdata[6]),
    .rdata    (resid_rdata[6])
  );

  // Tile 7 and its banks
  sfg_tile u_tile_7 (
    .core_clk    (tile_clk[7]),
    .core_rst    (tile_reset[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_in[63:56]),
    .scan_out    (chain_out[63:56]),
    .ld_valid    (ld_valid[7]),
    .ld_last     (ld_last[1]),
    .ld_data     (ld_data[1]),
    .cmd_valid   (cmd_valid[7]),
    .cmd_pass    (cmd_pass[7]),
    .cfg_step    (cfg_step[1]),
    .cfg_clamp_lo(cfg_clamp_lo[1]),
    .cfg_clamp_hi(cfg_clamp_hi[1]),
    .res_valid   (res_valid[7]),
    .res_last    (res_last[7]),
    .res_data    (res_data[7]),
    .frame0_ce   (frame0_ce[7]),
    .frame0_we   (frame0_we[7]),
    .frame0_addr (frame0_addr[7]),
    .frame0_wdata(frame0_wdata[7]),
    .frame0_rdata(frame0_rdata[7]),
    .frame1_ce   (frame1_ce[7]),
    .frame1_we   (frame1_we[7]),
    .frame1_addr (frame1_addr[7]),
    .frame1_wdata(frame1_wdata[7]),
    .frame1_rdata(frame1_rdata[7]),
    .sub0_ce     (sub0_ce[7]),
    .sub0_we     (sub0_we[7]),
    .sub0_addr   (sub0_addr[7]),
    .sub0_wdata  (sub0_wdata[7]),
    .sub0_rdata  (sub0_rdata[7]),
    .sub1_ce     (sub1_ce[7]),
    .sub1_we     (sub1_we[7]),
    .sub1_addr   (sub1_addr[7]),
    .sub1_wdata  (sub1_wdata[7]),
    .sub1_rdata  (sub1_rdata[7]),
    .resid_ce    (resid_ce[7]),
    .resid_we    (resid_we[7]),
    .resid_addr  (resid_addr[7]),
    .resid_wdata (resid_wdata[7]),
    .resid_rdata (resid_rdata[7])
  );

  sfg_sram_256x64 u_frame0_7 (
    .clk      (tile_clk[7]),
    .test_mode(test_mode),
    .ce       (frame0_ce[7]),
    .we       (frame0_we[7]),
    .addr     (frame0_addr[7]),
    .wdata    (frame0_wdata[7]),
    .rdata    (frame0_rdata[7])
  );

  sfg_sram_256x64 u_frame1_7 (
    .clk      (tile_clk[7]),
    .test_mode(test_mode),
    .ce       (frame1_ce[7]),
    .we       (frame1_we[7]),
    .addr     (frame1_addr[7]),
    .wdata    (frame1_wdata[7]),
    .rdata    (frame1_rdata[7])
  );

  sfg_sram_256x64 u_sub0_7 (
    .clk      (tile_clk[7]),
    .test_mode(test_mode),
    .ce       (sub0_ce[7]),
    .we       (sub0_we[7]),
    .addr     (sub0_addr[7]),
    .wdata    (sub0_wdata[7]),
    .rdata    (sub0_rdata[7])
  );

  sfg_sram_256x64 u_sub1_7 (
    .clk      (tile_clk[7]),
    .test_mode(test_mode),
    .ce       (sub1_ce[7]),
    .we       (sub1_we[7]),
    .addr     (sub1_addr[7]),
    .wdata    (sub1_wdata[7]),
    .rdata    (sub1_rdata[7])
  );

  sfg_sram_256x64 u_resid_7 (
    .clk      (tile_clk[7]),
    .test_mode(test_mode),
    .ce       (resid_ce[7]),
    .we       (resid_we[7]),
    .addr     (resid_addr[7]),
    .wdata    (resid_wdata[7]),
    .rdata    (resid_rdata[7])
  );

  // Tile 8 and its banks
  sfg_tile u_tile_8 (
    .core_clk    (tile_clk[8]),
    .core_rst    (tile_reset[8]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_in[71:64]),
    .scan_out    (chain_out[71:64]),
    .ld_valid    (ld_valid[8]),
    .ld_last     (ld_last[2]),
    .ld_data     (ld_data[2]),
    .cmd_valid   (cmd_valid[8]),
    .cmd_pass    (cmd_pass[8]),
    .cfg_step    (cfg_step[2]),
    .cfg_clamp_lo(cfg_clamp_lo[2]),
    .cfg_clamp_hi(cfg_clamp_hi[2]),
    .res_valid   (res_valid[8]),
    .res_last    (res_last[8]),
    .res_data    (res_data[8]),
    .frame0_ce   (frame0_ce[8]),
    .frame0_we   (frame0_we[8]),
    .frame0_addr (frame0_addr[8]),
    .frame0_wdata(frame0_wdata[8]),
    .frame0_rdata(frame0_rdata[8]),
    .frame1_ce   (frame1_ce[8]),
    .frame1_we   (frame1_we[8]),
    .frame1_addr (frame1_addr[8]),
    .frame1_wdata(frame1_wdata[8]),
    .frame1_rdata(frame1_rdata[8]),
    .sub0_ce     (sub0_ce[8]),
    .sub0_we     (sub0_we[8]),
    .sub0_addr   (sub0_addr[8]),
    .sub0_wdata  (sub0_wdata[8]),
    .sub0_rdata  (sub0_rdata[8]),
    .sub1_ce     (sub1_ce[8]),
    .sub1_we     (sub1_we[8]),
    .sub1_addr   (sub1_addr[8]),
    .sub1_wdata  (sub1_wdata[8]),
    .sub1_rdata  (sub1_rdata[8]),
    .resid_ce    (resid_ce[8]),
    .resid_we    (resid_we[8]),
    .resid_addr  (resid_addr[8]),
    .resid_wdata (resid_wdata[8]),
    .resid_rdata (resid_rdata[8])
  );

  sfg_sram_256x64 u_frame0_8 (
    .clk      (tile_clk[8]),
    .test_mode(test_mode),
    .ce       (frame0_ce[8]),
    .we       (frame0_we[8]),
    .addr     (frame0_addr[8]),
    .wdata    (frame0_wdata[8]),
    .rdata    (frame0_rdata[8])
  );

  sfg_sram_256x64 u_frame1_8 (
    .clk      (tile_clk[8]),
    .test_mode(test_mode),
    .ce       (frame1_ce[8]),
    .we       (frame1_we[8]),
    .addr     (frame1_addr[8]),
    .wdata    (frame1_wdata[8]),
    .rdata    (frame1_rdata[8])
  );

  sfg_sram_256x64 u_sub0_8 (
    .clk      (tile_clk[8]),
    .test_mode(test_mode),
    .ce       (sub0_ce[8]),
    .we       (sub0_we[8]),
    .addr     (sub0_addr[8]),
    .wdata    (sub0_wdata[8]),
    .rdata    (sub0_rdata[8])
  );

  sfg_sram_256x64 u_sub1_8 (
    .clk      (tile_clk[8]),
    .test_mode(test_mode),
    .ce       (sub1_ce[8]),
    .we       (sub1_we[8]),
    .addr     (sub1_addr[8]),
    .wdata    (sub1_wdata[8]),
    .rdata    (sub1_rdata[8])
  );

  sfg_sram_256x64 u_resid_8 (
    .clk      (tile_clk[8]),
    .test_mode(test_mode),
    .ce       (resid_ce[8]),
    .we       (resid_we[8]),
    .addr     (resid_addr[8]),
    .wdata    (resid_wdata[8]),
    .rdata    (resid_rdata[8])
  );

  // Tile 9 and its banks
  sfg_tile u_tile_9 (
    .core_clk    (tile_clk[9]),
    .core_rst    (tile_reset[9]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_in[79:72]),
    .scan_out    (chain_out[79:72]),
    .ld_valid    (ld_valid[9]),
    .ld_last     (ld_last[3]),
    .ld_data     (ld_data[3]),
    .cmd_valid   (cmd_valid[9]),
    .cmd_pass    (cmd_pass[9]),
    .cfg_step    (cfg_step[3]),
    .cfg_clamp_lo(cfg_clamp_lo[3]),
    .cfg_clamp_hi(cfg_clamp_hi[3]),
    .res_valid   (res_valid[9]),
    .res_last    (res_last[9]),
    .res_data    (res_data[9]),
    .frame0_ce   (frame0_ce[9]),
    .frame0_we   (frame0_we[9]),
    .frame0_addr (frame0_addr[9]),
    .frame0_wdata(frame0_wdata[9]),
    .frame0_rdata(frame0_rdata[9]),
    .frame1_ce   (frame1_ce[9]),
    .frame1_we   (frame1_we[9]),
    .frame1_addr (frame1_addr[9]),
    .frame1_wdata(frame1_wdata[9]),
    .frame1_rdata(frame1_rdata[9]),
    .sub0_ce     (sub0_ce[9]),
    .sub0_we     (sub0_we[9]),
    .sub0_addr   (sub0_addr[9]),
    .sub0_wdata  (sub0_wdata[9]),
    .sub0_rdata  (sub0_rdata[9]),
    .sub1_ce     (sub1_ce[9]),
    .sub1_we     (sub1_we[9]),
    .sub1_addr   (sub1_addr[9]),
    .sub1_wdata  (sub1_wdata[9]),
    .sub1_rdata  (sub1_rdata[9]),
    .resid_ce    (resid_ce[9]),
    .resid_we    (resid_we[9]),
    .resid_addr  (resid_addr[9]),
    .resid_wdata (resid_wdata[9]),
    .resid_rdata (resid_rdata[9])
  );

  sfg_sram_256x64 u_frame0_9 (
    .clk      (tile_clk[9]),
    .test_mode(test_mode),
    .ce       (frame0_ce[9]),
    .we       (frame0_we[9]),
    .addr     (frame0_addr[9]),
    .wdata    (frame0_wdata[9]),
    .rdata    (frame0_rdata[9])
  );

  sfg_sram_256x64 u_frame1_9 (
    .clk      (tile_clk[9]),
    .test_mode(test_mode),
    .ce       (frame1_ce[9]),
    .we       (frame1_we[9]),
    .addr     (frame1_addr[9]),
    .wdata    (frame1_wdata[9]),
    .rdata    (frame1_rdata[9])
  );

  sfg_sram_256x64 u_sub0_9 (
    .clk      (tile_clk[9]),
    .test_mode(test_mode),
    .ce       (sub0_ce[9]),
    .we       (sub0_we[9]),
    .addr     (sub0_addr[9]),
    .wdata    (sub0_wdata[9]),
    .rdata    (sub0_rdata[9])
  );

  sfg_sram_256x64 u_sub1_9 (
    .clk      (tile_clk[9]),
    .test_mode(test_mode),
    .ce       (sub1_ce[9]),
    .we       (sub1_we[9]),
    .addr     (sub1_addr[9]),
    .wdata    (sub1_wdata[9]),
    .rdata    (sub1_rdata[9])
  );

  sfg_sram_256x64 u_resid_9 (
    .clk      (tile_clk[9]),
    .test_mode(test_mode),
    .ce       (resid_ce[9]),
    .we       (resid_we[9]),
    .addr     (resid_addr[9]),
    .wdata    (resid_wdata[9]),
    .rdata    (resid_rdata[9])
  );

  // Tile 10 and its banks
  sfg_tile u_tile_10 (
    .core_clk    (tile_clk[10]),
    .core_rst    (tile_reset[10]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_in[87:80]),
    .scan_out    (chain_out[87:80]),
    .ld_valid    (ld_valid[10]),
    .ld_last     (ld_last[4]),
    .ld_data     (ld_data[4]),
    .cmd_valid   (cmd_valid[10]),
    .cmd_pass    (cmd_pass[10]),
    .cfg_step    (cfg_step[4]),
    .cfg_clamp_lo(cfg_clamp_lo[4]),
    .cfg_clamp_hi(cfg_clamp_hi[4]),
    .res_valid   (res_valid[10]),
    .res_last    (res_last[10]),
    .res_data    (res_data[10]),
    .frame0_ce   (frame0_ce[10]),
    .frame0_we   (frame0_we[10]),
    .frame0_addr (frame0_addr[10]),
    .frame0_wdata(frame0_wdata[10]),
    .frame0_rdata(frame0_rdata[10]),
    .frame1_ce   (frame1_ce[10]),
    .frame1_we   (frame1_we[10]),
    .frame1_addr (frame1_addr[10]),
    .frame1_wdata(frame1_wdata[10]),
    .frame1_rdata(frame1_rdata[10]),
    .sub0_ce     (sub0_ce[10]),
    .sub0_we     (sub0_we[10]),
    .sub0_addr   (sub0_addr[10]),
    .sub0_wdata  (sub0_wdata[10]),
    .sub0_rdata  (sub0_rdata[10]),
    .sub1_ce     (sub1_ce[10]),
    .sub1_we     (sub1_we[10]),
    .sub1_addr   (sub1_addr[10]),
    .sub1_wdata  (sub1_wdata[10]),
    .sub1_rdata  (sub1_rdata[10]),
    .resid_ce    (resid_ce[10]),
    .resid_we    (resid_we[10]),
    .resid_addr  (resid_addr[10]),
    .resid_wdata (resid_wdata[10]),
    .resid_rdata (resid_rdata[10])
  );

  sfg_sram_256x64 u_frame0_10 (
    .clk      (tile_clk[10]),
    .test_mode(test_mode),
    .ce       (frame0_ce[10]),
    .we       (frame0_we[10]),
    .addr     (frame0_addr[10]),
    .wdata    (frame0_wdata[10]),
    .rdata    (frame0_rdata[10])
  );

  sfg_sram_256x64 u_frame1_10 (
    .clk      (tile_clk[10]),
    .test_mode(test_mode),
    .ce       (frame1_ce[10]),
    .we       (frame1_we[10]),
    .addr     (frame1_addr[10]),
    .wdata    (frame1_wdata[10]),
    .rdata    (frame1_rdata[10])
  );

  sfg_sram_256x64 u_sub0_10 (
    .clk      (tile_clk[10]),
    .test_mode(test_mode),
    .ce       (sub0_ce[10]),
    .we       (sub0_we[10]),
    .addr     (sub0_addr[10]),
    .wdata    (sub0_wdata[10]),
    .rdata    (sub0_rdata[10])
  );

  sfg_sram_256x64 u_sub1_10 (
    .clk      (tile_clk[10]),
    .test_mode(test_mode),
    .ce       (sub1_ce[10]),
    .we       (sub1_we[10]),
    .addr     (sub1_addr[10]),
    .wdata    (sub1_wdata[10]),
    .rdata    (sub1_rdata[10])
  );

  sfg_sram_256x64 u_resid_10 (
    .clk      (tile_clk[10]),
    .test_mode(test_mode),
    .ce       (resid_ce[10]),
    .we       (resid_we[10]),
    .addr     (resid_addr[10]),
    .wdata    (resid_wdata[10]),
    .rdata    (resid_rdata[10])
  );

  // Tile 11 and its banks
  sfg_tile u_tile_11 (
    .core_clk    (tile_clk[11]),
    .core_rst    (tile_reset[11]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_in[95:88]),
    .scan_out    (chain_out[95:88]),
    .ld_valid    (ld_valid[11]),
    .ld_last     (ld_last[5]),
    .ld_data     (ld_data[5]),
    .cmd_valid   (cmd_valid[11]),
    .cmd_pass    (cmd_pass[11]),
    .cfg_step    (cfg_step[5]),
    .cfg_clamp_lo(cfg_clamp_lo[5]),
    .cfg_clamp_hi(cfg_clamp_hi[5]),
    .res_valid   (res_valid[11]),
    .res_last    (res_last[11]),
    .res_data    (res_data[11]),
    .frame0_ce   (frame0_ce[11]),
    .frame0_we   (frame0_we[11]),
    .frame0_addr (frame0_addr[11]),
    .frame0_wdata(frame0_wdata[11]),
    .frame0_rdata(frame0_rdata[11]),
    .frame1_ce   (frame1_ce[11]),
    .frame1_we   (frame1_we[11]),
    .frame1_addr (frame1_addr[11]),
    .frame1_wdata(frame1_wdata[11]),
    .frame1_rdata(frame1_rdata[11]),
    .sub0_ce     (sub0_ce[11]),
    .sub0_we     (sub0_we[11]),
    .sub0_addr   (sub0_addr[11]),
    .sub0_wdata  (sub0_wdata[11]),
    .sub0_rdata  (sub0_rdata[11]),
    .sub1_ce     (sub1_ce[11]),
    .sub1_we     (sub1_we[11]),
    .sub1_addr   (sub1_addr[11]),
    .sub1_wdata  (sub1_wdata[11]),
    .sub1_rdata  (sub1_rdata[11]),
    .resid_ce    (resid_ce[11]),
    .resid_we    (resid_we[11]),
    .resid_addr  (resid_addr[11]),
    .resid_wdata (resid_wdata[11]),
    .resid_rdata (resid_rdata[11])
  );

  sfg_sram_256x64 u_frame0_11 (
    .clk      (tile_clk[11]),
    .test_mode(test_mode),
    .ce       (frame0_ce[11]),
    .we       (frame0_we[11]),
    .addr     (frame0_addr[11]),
    .wdata    (frame0_wdata[11]),
    .rdata    (frame0_rdata[11])
  );

  sfg_sram_256x64 u_frame1_11 (
    .clk      (tile_clk[11]),
    .test_mode(test_mode),
    .ce       (frame1_ce[11]),
    .we       (frame1_we[11]),
    .addr     (frame1_addr[11]),
    .wdata    (frame1_wdata[11]),
    .rdata    (frame1_rdata[11])
  );

  sfg_sram_256x64 u_sub0_11 (
    .clk      (tile_clk[11]),
    .test_mode(test_mode),
    .ce       (sub0_ce[11]),
    .we       (sub0_we[11]),
    .addr     (sub0_addr[11]),
    .wdata    (sub0_wdata[11]),
    .rdata    (sub0_rdata[11])
  );

  sfg_sram_256x64 u_sub1_11 (
    .clk      (tile_clk[11]),
    .test_mode(test_mode),
    .ce       (sub1_ce[11]),
    .we       (sub1_we[11]),
    .addr     (sub1_addr[11]),
    .wdata    (sub1_wdata[11]),
    .rdata    (sub1_rdata[11])
  );

  sfg_sram_256x64 u_resid_11 (
    .clk      (tile_clk[11]),
    .test_mode(test_mode),
    .ce       (resid_ce[11]),
    .we       (resid_we[11]),
    .addr     (resid_addr[11]),
    .wdata    (resid_wdata[11]),
    .rdata    (resid_rdata[11])
  );

endmodule
