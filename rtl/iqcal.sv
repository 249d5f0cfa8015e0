// ============================================================================
// iqcal.sv : IQ imbalance calibrator, top level
// ============================================================================
module iqcal
  import iqc_pkg::*;
(
  input  logic        clk_sample,
  input  logic        clk_ctrl,
  input  logic        rst_sample_n,
  input  logic        rst_ctrl_n,

  input  logic [11:0] tx_in_i,
  input  logic [11:0] tx_in_q,
  output logic [11:0] tx_out_i,
  output logic [11:0] tx_out_q,
  input  logic [11:0] det_data,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic [31:0] bist_bm,
  output logic [31:0] bist_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ------------------------------------------------------------ scan stubs
  // Chains are stitched in layout; the ports stand here so that every view
  // of the block has them.
  assign scan_out = '0;

  // ---------------------------------------------------------------- resets
  logic sample_rst_n;
  logic ctrl_rst_n;
  logic sample_rst_ctrl_n;

  iqc_reset_sync u_sample_rst_sync (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n),
    .scan_mode (scan_mode),
    .rst_out_n (sample_rst_n)
  );

  iqc_reset_sync u_ctrl_rst_sync (
    .clk       (clk_ctrl),
    .rst_in_n  (rst_ctrl_n),
    .scan_mode (scan_mode),
    .rst_out_n (ctrl_rst_n)
  );

  // Sample-domain reset state as seen on the control clock
  iqc_reset_sync u_sample_rst_ctrl_sync (
    .clk       (clk_ctrl),
    .rst_in_n  (rst_sample_n),
    .scan_mode (scan_mode),
    .rst_out_n (sample_rst_ctrl_n)
  );

  // ----------------------------------------------------------- clock gates
  logic gen_clk_en;
  logic corr_clk_en;
  logic solver_clk_en;
  logic gen_clk;
  logic corr_clk;
  logic solver_clk;

  iqc_clock_gate u_gen_cg (
    .clk         (clk_sample),
    .enable      (gen_clk_en),
    .test_enable (scan_en),
    .gclk        (gen_clk)
  );

  iqc_clock_gate u_corr_cg (
    .clk         (clk_sample),
    .enable      (corr_clk_en),
    .test_enable (scan_en),
    .gclk        (corr_clk)
  );

  iqc_clock_gate u_solver_cg (
    .clk         (clk_sample),
    .enable      (solver_clk_en),
    .test_enable (scan_en),
    .gclk        (solver_clk)
  );

  // ------------------------------------------------------- register port
  logic        port_req;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic        port_ack;
  logic [31:0] port_rdata;

  iqc_regport u_regport (
    .clk            (clk_ctrl),
    .rst_n          (ctrl_rst_n),
    .sample_rst_n   (sample_rst_ctrl_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .port_req       (port_req),
    .port_write     (port_write),
    .port_addr      (port_addr),
    .port_wdata     (port_wdata),
    .port_ack       (port_ack),
    .port_rdata     (port_rdata)
  );

  // -------------------------------------------------------- register file
  logic [5:0]             cfg_npoints;
  logic [PHASE_W-1:0]     cfg_fstart;
  logic [PHASE_W-1:0]     cfg_fstep;
  logic [PHASE_W-1:0]     cfg_beat;
  logic [LEVEL_W-1:0]     cfg_level_hi;
  logic [LEVEL_W-1:0]     cfg_level_lo;
  logic [15:0]            cfg_cap_delay;
  logic [31:0]            cfg_pivot_min;
  logic                   cfg_auto_swap;
  logic                   cal_start;
  logic                   cal_abort;
  logic                   swap;
  logic [NCOEF*TAP_W-1:0] shadow_taps;
  logic [NCOEF*TAP_W-1:0] active_taps;

  logic                   solver_busy;
  logic                   solver_done;
  logic                   solver_error;
  logic [3:0]             solver_errcode;
  logic [4:0]             solver_point;
  logic                   solver_tap_we;
  logic [3:0]             solver_tap_index;
  logic [TAP_W-1:0]       solver_tap_data;
  logic                   solver_swap;
  logic                   comp_clip;

  iqc_regs u_regs (
    .clk              (clk_sample),
    .rst_n            (sample_rst_n),
    .test_enable      (scan_en),
    .port_req         (port_req),
    .port_write       (port_write),
    .port_addr        (port_addr),
    .port_wdata       (port_wdata),
    .port_ack         (port_ack),
    .port_rdata       (port_rdata),
    .cfg_npoints      (cfg_npoints),
    .cfg_fstart       (cfg_fstart),
    .cfg_fstep        (cfg_fstep),
    .cfg_beat         (cfg_beat),
    .cfg_level_hi     (cfg_level_hi),
    .cfg_level_lo     (cfg_level_lo),
    .cfg_cap_delay    (cfg_cap_delay),
    .cfg_pivot_min    (cfg_pivot_min),
    .cfg_auto_swap    (cfg_auto_swap),
    .cal_start        (cal_start),
    .cal_abort        (cal_abort),
    .swap             (swap),
    .shadow_taps      (shadow_taps),
    .active_taps      (active_taps),
    .solver_busy      (solver_busy),
    .solver_done      (solver_done),
    .solver_error     (solver_error),
    .solver_errcode   (solver_errcode),
    .solver_point     (solver_point),
    .solver_tap_we    (solver_tap_we),
    .solver_tap_index (solver_tap_index),
    .solver_tap_data  (solver_tap_data),
    .solver_swap      (solver_swap),
    .comp_clip        (comp_clip)
  );

  assign solver_clk_en = solver_busy | cal_start;

  // ----------------------------------------------------------- compensator
  logic             gen_sel;
  logic [11:0]      gen_i;
  logic [11:0]      gen_q;

  iqc_comp u_comp (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_en),
    .tx_in_i     (tx_in_i),
    .tx_in_q     (tx_in_q),
    .gen_sel     (gen_sel),
    .gen_i       (gen_i),
    .gen_q       (gen_q),
    .shadow_taps (shadow_taps),
    .swap        (swap),
    .active_taps (active_taps),
    .tx_out_i    (tx_out_i),
    .tx_out_q    (tx_out_q),
    .clip        (comp_clip)
  );

  // --------------------------------------------------- tone-pair generator
  logic                 gen_restart;
  logic [PHASE_W-1:0]   gen_inc1;
  logic [PHASE_W-1:0]   gen_inc2;
  logic [LEVEL_W-1:0]   gen_level;

  iqc_gen u_gen (
    .clk     (gen_clk),
    .rst_n   (sample_rst_n),
    .restart (gen_restart),
    .inc1    (gen_inc1),
    .inc2    (gen_inc2),
    .level   (gen_level),
    .gen_i   (gen_i),
    .gen_q   (gen_q)
  );

  // --------------------------------------------------------- SRAM signals
  logic        cap_men  [4];
  logic        cap_wen  [4];
  logic        cap_ren  [4];
  logic [8:0]  cap_addr [4];
  logic [31:0] cap_din  [4];
  logic [31:0] cap_dout [4];

  logic        sol_men  [2];
  logic        sol_wen  [2];
  logic        sol_ren  [2];
  logic [7:0]  sol_addr [2];
  logic [31:0] sol_din  [2];
  logic [31:0] sol_dout [2];

  logic        sram_block;
  logic        bist_active;
  logic        bist_window;
  logic        bist_en_q;
  logic [5:0]  bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [31:0] bist_wdata_q;
  logic [31:0] bist_bm_q;

  // --------------------------------------------------------------- capture
  logic        cap_start;
  logic        cap_pair;
  logic        cap_done;
  logic        corr_rd_request;
  logic        corr_rd_en;
  logic        corr_rd_pair;
  logic [9:0]  corr_rd_addr;
  logic [31:0] corr_rd_data;

  // A correlation cut short by the end of a calibration leaves its read
  // request frozen behind the stopped clock, so the request is qualified by
  // the clock enable.
  assign corr_rd_en = corr_rd_request & corr_clk_en;

  iqc_capture u_capture (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_en),
    .det_data    (det_data),
    .cap_delay   (cfg_cap_delay),
    .start       (cap_start),
    .pair        (cap_pair),
    .done        (cap_done),
    .rd_en       (corr_rd_en),
    .rd_pair     (corr_rd_pair),
    .rd_addr     (corr_rd_addr),
    .rd_data     (corr_rd_data),
    .sram_men    (cap_men),
    .sram_wen    (cap_wen),
    .sram_ren    (cap_ren),
    .sram_addr   (cap_addr),
    .sram_din    (cap_din),
    .sram_dout   (cap_dout)
  );

  // ------------------------------------------------------------ correlator
  logic               corr_start;
  logic               corr_pair;
  logic [PHASE_W-1:0] corr_inc_b1;
  logic [PHASE_W-1:0] corr_inc_b2;
  logic               corr_done;
  logic [31:0]        corr_result [4];

  iqc_corr u_corr (
    .clk     (corr_clk),
    .rst_n   (sample_rst_n),
    .start   (corr_start),
    .pair    (corr_pair),
    .inc_b1  (corr_inc_b1),
    .inc_b2  (corr_inc_b2),
    .rd_en   (corr_rd_request),
    .rd_pair (corr_rd_pair),
    .rd_addr (corr_rd_addr),
    .rd_data (corr_rd_data),
    .done    (corr_done),
    .result  (corr_result)
  );

  // ---------------------------------------------------------------- solver
  iqc_solver u_solver (
    .clk            (solver_clk),
    .rst_n          (sample_rst_n),
    .start          (cal_start),
    .abort          (cal_abort),
    .bist_active    (bist_active),
    .cfg_npoints    (cfg_npoints),
    .cfg_fstart     (cfg_fstart),
    .cfg_fstep      (cfg_fstep),
    .cfg_beat       (cfg_beat),
    .cfg_level_hi   (cfg_level_hi),
    .cfg_level_lo   (cfg_level_lo),
    .cfg_pivot_min  (cfg_pivot_min),
    .cfg_auto_swap  (cfg_auto_swap),
    .gen_clk_en     (gen_clk_en),
    .gen_sel        (gen_sel),
    .gen_restart    (gen_restart),
    .gen_inc1       (gen_inc1),
    .gen_inc2       (gen_inc2),
    .gen_level      (gen_level),
    .cap_start      (cap_start),
    .cap_pair       (cap_pair),
    .cap_done       (cap_done),
    .corr_clk_en    (corr_clk_en),
    .corr_start     (corr_start),
    .corr_pair      (corr_pair),
    .corr_inc_b1    (corr_inc_b1),
    .corr_inc_b2    (corr_inc_b2),
    .corr_done      (corr_done),
    .corr_result    (corr_result),
    .meas_men       (sol_men[0]),
    .meas_wen       (sol_wen[0]),
    .meas_ren       (sol_ren[0]),
    .meas_addr      (sol_addr[0]),
    .meas_din       (sol_din[0]),
    .meas_dout      (sol_dout[0]),
    .norm_men       (sol_men[1]),
    .norm_wen       (sol_wen[1]),
    .norm_ren       (sol_ren[1]),
    .norm_addr      (sol_addr[1]),
    .norm_din       (sol_din[1]),
    .norm_dout      (sol_dout[1]),
    .tap_we         (solver_tap_we),
    .tap_index      (solver_tap_index),
    .tap_data       (solver_tap_data),
    .swap_req       (solver_swap),
    .busy           (solver_busy),
    .done           (solver_done),
    .error          (solver_error),
    .errcode        (solver_errcode),
    .point          (solver_point)
  );

  // ----------------------------------------------------------- BIST access
  logic [31:0] bist_dout [6];

  iqc_bist u_bist (
    .clk          (clk_sample),
    .rst_n        (sample_rst_n),
    .scan_mode    (scan_mode),
    .test_enable  (scan_en),
    .bist_en      (bist_en),
    .bist_sel     (bist_sel),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_bm      (bist_bm),
    .bist_rdata   (bist_rdata),
    .bist_active  (bist_active),
    .bist_window  (bist_window),
    .sram_block   (sram_block),
    .sram_bist_en (bist_en_q),
    .sram_men     (bist_men_q),
    .sram_wen     (bist_wen_q),
    .sram_ren     (bist_ren_q),
    .sram_addr    (bist_addr_q),
    .sram_din     (bist_wdata_q),
    .sram_bm      (bist_bm_q),
    .sram_dout    (bist_dout)
  );

  // ----------------------------------------------------------------- SRAMs
  // bist_sel 0 and 1 are the solver SRAMs, 2 to 5 the capture SRAMs
  iqc_sram_256x32 u_sram_meas (
    .clk         (clk_sample),
    .scan_mode   (scan_mode),
    .test_enable (scan_en),
    .block       (sram_block),
    .men         (sol_men[0]),
    .wen         (sol_wen[0]),
    .ren         (sol_ren[0]),
    .addr        (sol_addr[0]),
    .din         (sol_din[0]),
    .dout        (sol_dout[0]),
    .bist_window (bist_window),
    .bist_en     (bist_en_q),
    .bist_men    (bist_men_q[0]),
    .bist_wen    (bist_wen_q),
    .bist_ren    (bist_ren_q),
    .bist_addr   (bist_addr_q[7:0]),
    .bist_din    (bist_wdata_q),
    .bist_bm     (bist_bm_q)
  );
  assign bist_dout[0] = sol_dout[0];

  iqc_sram_256x32 u_sram_norm (
    .clk         (clk_sample),
    .scan_mode   (scan_mode),
    .test_enable (scan_en),
    .block       (sram_block),
    .men         (sol_men[1]),
    .wen         (sol_wen[1]),
    .ren         (sol_ren[1]),
    .addr        (sol_addr[1]),
    .din         (sol_din[1]),
    .dout        (sol_dout[1]),
    .bist_window (bist_window),
    .bist_en     (bist_en_q),
    .bist_men    (bist_men_q[1]),
    .bist_wen    (bist_wen_q),
    .bist_ren    (bist_ren_q),
    .bist_addr   (bist_addr_q[7:0]),
    .bist_din    (bist_wdata_q),
    .bist_bm     (bist_bm_q)
  );
  assign bist_dout[1] = sol_dout[1];

  iqc_sram_512x32 u_sram_cap0a (
    .clk         (clk_sample),
    .scan_mode   (scan_mode),
    .test_enable (scan_en),
    .block       (sram_block),
    .men         (cap_men[0]),
    .wen         (cap_wen[0]),
    .ren         (cap_ren[0]),
    .addr        (cap_addr[0]),
    .din         (cap_din[0]),
    .dout        (cap_dout[0]),
    .bist_window (bist_window),
    .bist_en     (bist_en_q),
    .bist_men    (bist_men_q[2]),
    .bist_wen    (bist_wen_q),
    .bist_ren    (bist_ren_q),
    .bist_addr   (bist_addr_q),
    .bist_din    (bist_wdata_q),
    .bist_bm     (bist_bm_q)
  );
  assign bist_dout[2] = cap_dout[0];

  iqc_sram_512x32 u_sram_cap0b (
    .clk         (clk_sample),
    .scan_mode   (scan_mode),
    .test_enable (scan_en),
    .block       (sram_block),
    .men         (cap_men[1]),
    .wen         (cap_wen[1]),
    .ren         (cap_ren[1]),
    .addr        (cap_addr[1]),
    .din         (cap_din[1]),
    .dout        (cap_dout[1]),
    .bist_window (bist_window),
    .bist_en     (bist_en_q),
    .bist_men    (bist_men_q[3]),
    .bist_wen    (bist_wen_q),
    .bist_ren    (bist_ren_q),
    .bist_addr   (bist_addr_q),
    .bist_din    (bist_wdata_q),
    .bist_bm     (bist_bm_q)
  );
  assign bist_dout[3] = cap_dout[1];

  iqc_sram_512x32 u_sram_cap1a (
    .clk         (clk_sample),
    .scan_mode   (scan_mode),
    .test_enable (scan_en),
    .block       (sram_block),
    .men         (cap_men[2]),
    .wen         (cap_wen[2]),
    .ren         (cap_ren[2]),
    .addr        (cap_addr[2]),
    .din         (cap_din[2]),
    .dout        (cap_dout[2]),
    .bist_window (bist_window),
    .bist_en     (bist_en_q),
    .bist_men    (bist_men_q[4]),
    .bist_wen    (bist_wen_q),
    .bist_ren    (bist_ren_q),
    .bist_addr   (bist_addr_q),
    .bist_din    (bist_wdata_q),
    .bist_bm     (bist_bm_q)
  );
  assign bist_dout[4] = cap_dout[2];

  iqc_sram_512x32 u_sram_cap1b (
    .clk         (clk_sample),
    .scan_mode   (scan_mode),
    .test_enable (scan_en),
    .block       (sram_block),
    .men         (cap_men[3]),
    .wen         (cap_wen[3]),
    .ren         (cap_ren[3]),
    .addr        (cap_addr[3]),
    .din         (cap_din[3]),
    .dout        (cap_dout[3]),
    .bist_window (bist_window),
    .bist_en     (bist_en_q),
    .bist_men    (bist_men_q[5]),
    .bist_wen    (bist_wen_q),
    .bist_ren    (bist_ren_q),
    .bist_addr   (bist_addr_q),
    .bist_din    (bist_wdata_q),
    .bist_bm     (bist_bm_q)
  );
  assign bist_dout[5] = cap_dout[3];

endmodule
