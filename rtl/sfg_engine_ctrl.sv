// Engine pass control and bank ports

module sfg_engine_ctrl
  import sfg_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,
  output logic         rst,

  input  logic         ld_valid,
  input  logic         ld_last,
  input  logic [127:0] ld_data,
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_pass,
  input  logic [2:0]   cfg_step,
  input  logic [11:0]  cfg_clamp_lo,
  input  logic [11:0]  cfg_clamp_hi,
  output logic         res_valid,
  output logic         res_last,
  output logic [39:0]  res_data,

  output logic         frame0_ce,
  output logic         frame0_we,
  output logic [7:0]   frame0_addr,
  output logic [63:0]  frame0_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  frame0_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         frame1_ce,
  output logic         frame1_we,
  output logic [7:0]   frame1_addr,
  output logic [63:0]  frame1_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  frame1_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         sub0_ce,
  output logic         sub0_we,
  output logic [7:0]   sub0_addr,
  output logic [63:0]  sub0_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  sub0_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         sub1_ce,
  output logic         sub1_we,
  output logic [7:0]   sub1_addr,
  output logic [63:0]  sub1_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  sub1_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         resid_ce,
  output logic         resid_we,
  output logic [7:0]   resid_addr,
  output logic [63:0]  resid_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  resid_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         init_start,
  output logic         resid_start,
  output logic         back_start,
  output logic         back_last,
  output logic [2:0]   step,
  output logic [11:0]  clamp_lo,
  output logic [11:0]  clamp_hi,
  output logic [63:0]  frame0_data,
  output logic [63:0]  frame1_data,
  output logic [63:0]  src_data,
  output logic [63:0]  resid_data,

  input  logic         init_frame0_ce,
  input  logic [7:0]   init_frame0_addr,
  input  logic         init_frame1_ce,
  input  logic [7:0]   init_frame1_addr,
  input  logic         init_dst_ce,
  input  logic         init_dst_we,
  input  logic [7:0]   init_dst_addr,
  input  logic [63:0]  init_dst_wdata,

  input  logic         resid_frame0_ce,
  input  logic [7:0]   resid_frame0_addr,
  input  logic         resid_frame1_ce,
  input  logic [7:0]   resid_frame1_addr,
  input  logic         resid_src_ce,
  input  logic [7:0]   resid_src_addr,
  input  logic         resid_resid_ce,
  input  logic         resid_resid_we,
  input  logic [7:0]   resid_resid_addr,
  input  logic [63:0]  resid_resid_wdata,

  input  logic         back_resid_ce,
  input  logic [7:0]   back_resid_addr,
  input  logic         back_src_ce,
  input  logic [7:0]   back_src_addr,
  input  logic         back_dst_ce,
  input  logic         back_dst_we,
  input  logic [7:0]   back_dst_addr,
  input  logic [63:0]  back_dst_wdata,
  input  logic         back_res_valid,
  input  logic         back_res_last,
  input  logic [39:0]  back_res_data
);

  localparam int FRAME0 = 0;
  localparam int FRAME1 = 1;
  localparam int SUB0 = 2;
  localparam int SUB1 = 3;
  localparam int RESID = 4;
  localparam int BANKS = 5;

  logic         source_swap;

  logic         ld_valid_q;
  logic         ld_last_q;
  logic [127:0] ld_data_q;
  logic [6:0]   beat;
  logic [7:0]   load_addr;

  logic         bank_ce_next [BANKS];
  logic         bank_we_next [BANKS];
  logic [7:0]   bank_addr_next [BANKS];
  logic [63:0]  bank_wdata_next [BANKS];
  logic         bank_ce [BANKS];
  logic         bank_we [BANKS];
  logic [7:0]   bank_addr [BANKS];
  logic [63:0]  bank_wdata [BANKS];
  logic [BANKS-1:0] read_pending;

  // Reset port register
  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  // The command is decoded ahead of its port registers, so that every start
  // pulse leaves a flop. These and ld_valid_q have no reset. They follow
  // their pins, which the top holds low in reset, and so take a command or a
  // beat in the first cycle after core_rst falls, while rst is still high.
  always_ff @(posedge clk) begin
    init_start <= cmd_valid && cmd_pass == PASS_INIT;
    resid_start <= cmd_valid && (cmd_pass == PASS_RESID_0 || cmd_pass == PASS_RESID_1);
    back_start <= cmd_valid && (cmd_pass == PASS_BACK_0 || cmd_pass == PASS_BACK_1 || cmd_pass == PASS_BACK_LAST);
    ld_valid_q <= ld_valid;
  end

  // Hold the routing of the pass until the next command
  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      back_last <= cmd_pass == PASS_BACK_LAST;
      source_swap <= cmd_pass == PASS_RESID_1 || cmd_pass == PASS_BACK_1;
    end
  end

  // The settings port registers load only with an init command and so hold
  // the window's settings through its back-projections.
  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_pass == PASS_INIT) begin
      step <= cfg_step;
      clamp_lo <= cfg_clamp_lo;
      clamp_hi <= cfg_clamp_hi;
    end
  end

  // Load port registers
  always_ff @(posedge clk) begin
    if (ld_valid) begin
      ld_last_q <= ld_last;
      ld_data_q <= ld_data;
    end
  end

  // Count the beats of a window
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
    end else if (ld_valid_q) begin
      beat <= ld_last_q ? 7'd0 : beat + 7'd1;
    end
  end

  assign load_addr = ld_valid_q ? {1'b0, beat} : 8'd0;

  // Merge the frame bank requests
  always_comb begin
    bank_ce_next[FRAME0] = ld_valid_q | init_frame0_ce | resid_frame0_ce;
    bank_we_next[FRAME0] = ld_valid_q;
    bank_addr_next[FRAME0] = load_addr | init_frame0_addr | resid_frame0_addr;
    bank_wdata_next[FRAME0] = ld_data_q[63:0];
    bank_ce_next[FRAME1] = ld_valid_q | init_frame1_ce | resid_frame1_ce;
    bank_we_next[FRAME1] = ld_valid_q;
    bank_addr_next[FRAME1] = load_addr | init_frame1_addr | resid_frame1_addr;
    bank_wdata_next[FRAME1] = ld_data_q[127:64];
  end

  // Route the source and destination to the subframe banks
  always_comb begin
    if (source_swap) begin
      bank_ce_next[SUB0] = init_dst_ce | back_dst_ce;
      bank_we_next[SUB0] = init_dst_we | back_dst_we;
      bank_addr_next[SUB0] = init_dst_addr | back_dst_addr;
      bank_wdata_next[SUB0] = init_dst_wdata | back_dst_wdata;
      bank_ce_next[SUB1] = resid_src_ce | back_src_ce;
      bank_we_next[SUB1] = 1'b0;
      bank_addr_next[SUB1] = resid_src_addr | back_src_addr;
      bank_wdata_next[SUB1] = 64'd0;
    end else begin
      bank_ce_next[SUB0] = init_dst_ce | resid_src_ce | back_src_ce;
      bank_we_next[SUB0] = init_dst_we;
      bank_addr_next[SUB0] = init_dst_addr | resid_src_addr | back_src_addr;
      bank_wdata_next[SUB0] = init_dst_wdata;
      bank_ce_next[SUB1] = back_dst_ce;
      bank_we_next[SUB1] = back_dst_we;
      bank_addr_next[SUB1] = back_dst_addr;
      bank_wdata_next[SUB1] = back_dst_wdata;
    end
  end

  // Merge the residual bank requests
  always_comb begin
    bank_ce_next[RESID] = resid_resid_ce | back_resid_ce;
    bank_we_next[RESID] = resid_resid_we;
    bank_addr_next[RESID] = resid_resid_addr | back_resid_addr;
    bank_wdata_next[RESID] = resid_resid_wdata;
  end

  // Bank request port registers, address and data held between requests
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
        read_pending[b] <= 1'b0;
      end else begin
        bank_ce[b] <= bank_ce_next[b];
        bank_we[b] <= bank_we_next[b];
        read_pending[b] <= bank_ce[b] & ~bank_we[b];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_ce_next[b]) begin
        bank_addr[b] <= bank_addr_next[b];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_we_next[b]) begin
        bank_wdata[b] <= bank_wdata_next[b];
      end
    end
  end

  assign frame0_ce = bank_ce[FRAME0];
  assign frame0_we = bank_we[FRAME0];
  assign frame0_addr = bank_addr[FRAME0];
  assign frame0_wdata = bank_wdata[FRAME0];
  assign frame1_ce = bank_ce[FRAME1];
  assign frame1_we = bank_we[FRAME1];
  assign frame1_addr = bank_addr[FRAME1];
  assign frame1_wdata = bank_wdata[FRAME1];
  assign sub0_ce = bank_ce[SUB0];
  assign sub0_we = bank_we[SUB0];
  assign sub0_addr = bank_addr[SUB0];
  assign sub0_wdata = bank_wdata[SUB0];
  assign sub1_ce = bank_ce[SUB1];
  assign sub1_we = bank_we[SUB1];
  assign sub1_addr = bank_addr[SUB1];
  assign sub1_wdata = bank_wdata[SUB1];
  assign resid_ce = bank_ce[RESID];
  assign resid_we = bank_we[RESID];
  assign resid_addr = bank_addr[RESID];
  assign resid_wdata = bank_wdata[RESID];

  // Read data port registers, loaded only in the cycle that a bank returns
  // a word. Both subframe banks share one register, because a pass reads at
  // most one of them. Only the bits below the zero or sign extension of each
  // lane are registered.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [11:0] frame0_value;
    logic [11:0] frame1_value;
    logic [11:0] src_value;
    logic [13:0] resid_value;

    always_ff @(posedge clk) begin
      if (read_pending[FRAME0]) begin
        frame0_value <= frame0_rdata[16 * lane +: 12];
      end
    end

    always_ff @(posedge clk) begin
      if (read_pending[FRAME1]) begin
        frame1_value <= frame1_rdata[16 * lane +: 12];
      end
    end

    always_ff @(posedge clk) begin
      if (read_pending[SUB0] || read_pending[SUB1]) begin
        src_value <= read_pending[SUB1] ? sub1_rdata[16 * lane +: 12] : sub0_rdata[16 * lane +: 12];
      end
    end

    always_ff @(posedge clk) begin
      if (read_pending[RESID]) begin
        resid_value <= resid_rdata[16 * lane +: 14];
      end
    end

    assign frame0_data[16 * lane +: 16] = {4'h0, frame0_value};
    assign frame1_data[16 * lane +: 16] = {4'h0, frame1_value};
    assign src_data[16 * lane +: 16] = {4'h0, src_value};
    assign resid_data[16 * lane +: 16] = {{2{resid_value[13]}}, resid_value};
  end

  // Result port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      res_valid <= back_res_valid;
      res_last <= back_res_last;
    end
  end

  always_ff @(posedge clk) begin
    if (back_res_valid) begin
      res_data <= back_res_data;
    end
  end

endmodule
