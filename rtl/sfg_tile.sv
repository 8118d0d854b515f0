// Engine tile

module sfg_tile (
  input  logic         core_clk,
  input  logic         core_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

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
  input  logic [63:0]  frame0_rdata,
  output logic         frame1_ce,
  output logic         frame1_we,
  output logic [7:0]   frame1_addr,
  output logic [63:0]  frame1_wdata,
  input  logic [63:0]  frame1_rdata,
  output logic         sub0_ce,
  output logic         sub0_we,
  output logic [7:0]   sub0_addr,
  output logic [63:0]  sub0_wdata,
  input  logic [63:0]  sub0_rdata,
  output logic         sub1_ce,
  output logic         sub1_we,
  output logic [7:0]   sub1_addr,
  output logic [63:0]  sub1_wdata,
  input  logic [63:0]  sub1_rdata,
  output logic         resid_ce,
  output logic         resid_we,
  output logic [7:0]   resid_addr,
  output logic [63:0]  resid_wdata,
  input  logic [63:0]  resid_rdata
);

  logic        rst;
  logic        init_start;
  logic        resid_start;
  logic        back_start;
  logic        back_last;
  logic [2:0]  step;
  logic [11:0] clamp_lo;
  logic [11:0] clamp_hi;
  logic [63:0] frame0_data;
  logic [63:0] frame1_data;
  logic [63:0] src_data;
  logic [63:0] resid_data;

  logic        init_frame0_ce;
  logic [7:0]  init_frame0_addr;
  logic        init_frame1_ce;
  logic [7:0]  init_frame1_addr;
  logic        init_dst_ce;
  logic        init_dst_we;
  logic [7:0]  init_dst_addr;
  logic [63:0] init_dst_wdata;

  logic        resid_frame0_ce;
  logic [7:0]  resid_frame0_addr;
  logic        resid_frame1_ce;
  logic [7:0]  resid_frame1_addr;
  logic        resid_src_ce;
  logic [7:0]  resid_src_addr;
  logic        resid_resid_ce;
  logic        resid_resid_we;
  logic [7:0]  resid_resid_addr;
  logic [63:0] resid_resid_wdata;

  logic        back_resid_ce;
  logic [7:0]  back_resid_addr;
  logic        back_src_ce;
  logic [7:0]  back_src_addr;
  logic        back_dst_ce;
  logic        back_dst_we;
  logic [7:0]  back_dst_addr;
  logic [63:0] back_dst_wdata;
  logic        back_res_valid;
  logic        back_res_last;
  logic [39:0] back_res_data;

  // The layout flow replaces the flops with scan flops and stitches the
  // chains, so the scan ports and test_mode have no RTL function here.
  assign scan_out = 8'd0;

  // Pass control and bank ports
  sfg_engine_ctrl u_ctrl (
    .clk              (core_clk),
    .core_rst         (core_rst),
    .rst              (rst),
    .ld_valid         (ld_valid),
    .ld_last          (ld_last),
    .ld_data          (ld_data),
    .cmd_valid        (cmd_valid),
    .cmd_pass         (cmd_pass),
    .cfg_step         (cfg_step),
    .cfg_clamp_lo     (cfg_clamp_lo),
    .cfg_clamp_hi     (cfg_clamp_hi),
    .res_valid        (res_valid),
    .res_last         (res_last),
    .res_data         (res_data),
    .frame0_ce        (frame0_ce),
    .frame0_we        (frame0_we),
    .frame0_addr      (frame0_addr),
    .frame0_wdata     (frame0_wdata),
    .frame0_rdata     (frame0_rdata),
    .frame1_ce        (frame1_ce),
    .frame1_we        (frame1_we),
    .frame1_addr      (frame1_addr),
    .frame1_wdata     (frame1_wdata),
    .frame1_rdata     (frame1_rdata),
    .sub0_ce          (sub0_ce),
    .sub0_we          (sub0_we),
    .sub0_addr        (sub0_addr),
    .sub0_wdata       (sub0_wdata),
    .sub0_rdata       (sub0_rdata),
    .sub1_ce          (sub1_ce),
    .sub1_we          (sub1_we),
    .sub1_addr        (sub1_addr),
    .sub1_wdata       (sub1_wdata),
    .sub1_rdata       (sub1_rdata),
    .resid_ce         (resid_ce),
    .resid_we         (resid_we),
    .resid_addr       (resid_addr),
    .resid_wdata      (resid_wdata),
    .resid_rdata      (resid_rdata),
    .init_start       (init_start),
    .resid_start      (resid_start),
    .back_start       (back_start),
    .back_last        (back_last),
    .step             (step),
    .clamp_lo         (clamp_lo),
    .clamp_hi         (clamp_hi),
    .frame0_data      (frame0_data),
    .frame1_data      (frame1_data),
    .src_data         (src_data),
    .resid_data       (resid_data),
    .init_frame0_ce   (init_frame0_ce),
    .init_frame0_addr (init_frame0_addr),
    .init_frame1_ce   (init_frame1_ce),
    .init_frame1_addr (init_frame1_addr),
    .init_dst_ce      (init_dst_ce),
    .init_dst_we      (init_dst_we),
    .init_dst_addr    (init_dst_addr),
    .init_dst_wdata   (init_dst_wdata),
    .resid_frame0_ce  (resid_frame0_ce),
    .resid_frame0_addr(resid_frame0_addr),
    .resid_frame1_ce  (resid_frame1_ce),
    .resid_frame1_addr(resid_frame1_addr),
    .resid_src_ce     (resid_src_ce),
    .resid_src_addr   (resid_src_addr),
    .resid_resid_ce   (resid_resid_ce),
    .resid_resid_we   (resid_resid_we),
    .resid_resid_addr (resid_resid_addr),
    .resid_resid_wdata(resid_resid_wdata),
    .back_resid_ce    (back_resid_ce),
    .back_resid_addr  (back_resid_addr),
    .back_src_ce      (back_src_ce),
    .back_src_addr    (back_src_addr),
    .back_dst_ce      (back_dst_ce),
    .back_dst_we      (back_dst_we),
    .back_dst_addr    (back_dst_addr),
    .back_dst_wdata   (back_dst_wdata),
    .back_res_valid   (back_res_valid),
    .back_res_last    (back_res_last),
    .back_res_data    (back_res_data)
  );

  // Initial subframes
  sfg_initializer u_init (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (init_start),
    .frame0_ce   (init_frame0_ce),
    .frame0_addr (init_frame0_addr),
    .frame0_rdata(frame0_data),
    .frame1_ce   (init_frame1_ce),
    .frame1_addr (init_frame1_addr),
    .frame1_rdata(frame1_data),
    .dst_ce      (init_dst_ce),
    .dst_we      (init_dst_we),
    .dst_addr    (init_dst_addr),
    .dst_wdata   (init_dst_wdata)
  );

  // Residual passes
  sfg_residual u_resid (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (resid_start),
    .frame0_ce   (resid_frame0_ce),
    .frame0_addr (resid_frame0_addr),
    .frame0_rdata(frame0_data),
    .frame1_ce   (resid_frame1_ce),
    .frame1_addr (resid_frame1_addr),
    .frame1_rdata(frame1_data),
    .src_ce      (resid_src_ce),
    .src_addr    (resid_src_addr),
    .src_rdata   (src_data),
    .resid_ce    (resid_resid_ce),
    .resid_we    (resid_resid_we),
    .resid_addr  (resid_resid_addr),
    .resid_wdata (resid_resid_wdata)
  );

  // Back-projection passes and the result port
  sfg_backproj u_back (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (back_start),
    .last       (back_last),
    .step       (step),
    .clamp_lo   (clamp_lo),
    .clamp_hi   (clamp_hi),
    .resid_ce   (back_resid_ce),
    .resid_addr (back_resid_addr),
    .resid_rdata(resid_data),
    .src_ce     (back_src_ce),
    .src_addr   (back_src_addr),
    .src_rdata  (src_data),
    .dst_ce     (back_dst_ce),
    .dst_we     (back_dst_we),
    .dst_addr   (back_dst_addr),
    .dst_wdata  (back_dst_wdata),
    .res_valid  (back_res_valid),
    .res_last   (back_res_last),
    .res_data   (back_res_data)
  );

endmodule
