// ============================================================================
// iqcal_rules_tb.sv : internal rules of iqcal checked every clock
// ============================================================================
`timescale 1ns/1ps

module iqcal_rules_tb;
  import iqc_pkg::*;

  localparam real CTRL_NS     = 25.0;
  localparam real RESET_NS    = 100.0;
  localparam int  HIST        = 64;
  localparam int  ACK_WAIT    = 400;
  localparam int  CAL_CLOCKS  = 120000;
  localparam int  IDLE_CLOCKS = 300;
  localparam int  ABORT_CUTS  = 6;
  localparam int  RESET_CUTS  = 6;

  localparam logic [31:0] CTRL_START     = 32'h1;
  localparam logic [31:0] CTRL_ABORT     = 32'h2;
  localparam logic [31:0] CTRL_AUTO_SWAP = 32'h8;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic        clk_sample = 1'b0;
  logic        clk_ctrl   = 1'b0;
  logic        rst_sample_n;
  logic        rst_ctrl_n;
  logic [11:0] tx_in_i;
  logic [11:0] tx_in_q;
  logic [11:0] tx_out_i;
  logic [11:0] tx_out_q;
  logic [11:0] det_data;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        bist_en;
  logic [2:0]  bist_sel;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic [31:0] bist_bm;
  logic [31:0] bist_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  iqcal dut (
    .clk_sample   (clk_sample),
    .clk_ctrl     (clk_ctrl),
    .rst_sample_n (rst_sample_n),
    .rst_ctrl_n   (rst_ctrl_n),
    .tx_in_i      (tx_in_i),
    .tx_in_q      (tx_in_q),
    .tx_out_i     (tx_out_i),
    .tx_out_q     (tx_out_q),
    .det_data     (det_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bist_en      (bist_en),
    .bist_sel     (bist_sel),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_bm      (bist_bm),
    .bist_rdata   (bist_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The solver's divider, on the solver's gated clock
  iqc_divider_check #(
    .NAME ("solver divider")
  ) u_divider_check (
    .clk      (dut.u_solver.clk),
    .rst_n    (dut.u_solver.rst_n),
    .start    (dut.u_solver.u_divider.start),
    .dividend (dut.u_solver.u_divider.dividend),
    .divisor  (dut.u_solver.u_divider.divisor),
    .done     (dut.u_solver.u_divider.done),
    .overflow (dut.u_solver.u_divider.overflow),
    .quotient (dut.u_solver.u_divider.quotient)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  int unsigned rng_state = 32'h1234_5678;
  int          errors;
  int          sram_checks;
  int          sram_enables;
  int          reset_checks;
  int          cuts;
  int          held_cuts;
  int          held_clocks;
  int          corr_start_resets;
  int          random_resets;
  int          bist_reads;
  bit          overflow_seen;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20)
      $display("RULES %s at %0.3f ns", what, $realtime);
  endfunction

  // ==========================================================================
  // Clocks, stream and detector
  // ==========================================================================
  // Sample period from the design file, given by make
  real sample_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", sample_ns))
      $fatal(1, "RULES FAIL no +period_ns given");
    forever #(sample_ns / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    #3.1;
    forever #(CTRL_NS / 2.0) clk_ctrl = ~clk_ctrl;
  end

  // Envelope detector on tx_out, as the top-level testbench models it
  int          loop_delay  = 5;
  int          loop_g0     = 1075;
  int          loop_g1     = -40;
  int          loop_p0     = 35;
  int          loop_offset = 100;
  int unsigned cycle;
  int          out_i [HIST];
  int          out_q [HIST];
  int          det_x [HIST];

  function automatic int detector_sample(input int unsigned e);
    longint ia;
    longint qa;
    longint x;
    int     now;
    int     prior;
    now   = int'(e % HIST);
    prior = int'((e - 1) % HIST);
    ia    = out_i[now];
    qa    = (longint'(loop_g0) * out_q[now] + longint'(loop_g1) * out_q[prior] + longint'(loop_p0) * out_i[now]) >>> 10;
    x     = (ia * ia + qa * qa) / 2048 + loop_offset;
    if (x > 4095)
      x = 4095;
    return int'(x);
  endfunction

  always @(posedge clk_sample) begin
    int slot;
    #0.5;
    cycle++;
    slot        = int'(cycle % HIST);
    out_i[slot] = int'($signed(tx_out_i));
    out_q[slot] = int'($signed(tx_out_q));
    det_x[slot] = detector_sample(cycle);
    det_data    = 12'(det_x[int'((cycle + 1 - loop_delay) % HIST)]);
    tx_in_i     = 12'(cycle * 37);
    tx_in_q     = 12'(cycle * 91);
  end

  // ==========================================================================
  // Rule: capture SRAM enables
  // ==========================================================================
  // A functional enable at the macro follows its request by one edge, a BIST
  // enable follows the BIST port by two.
  logic [3:0] macro_men;
  logic [3:0] macro_bist_men;
  logic [3:0] write_request;
  logic [3:0] read_request;
  logic [3:0] bist_request;
  logic [3:0] function_allowed;
  logic [3:0] bist_allowed [2];
  bit         sram_watch;

  assign macro_men      = {dut.u_sram_cap1b.u_macro.A_MEN, dut.u_sram_cap1a.u_macro.A_MEN,
                           dut.u_sram_cap0b.u_macro.A_MEN, dut.u_sram_cap0a.u_macro.A_MEN};
  assign macro_bist_men = {dut.u_sram_cap1b.u_macro.A_BIST_MEN, dut.u_sram_cap1a.u_macro.A_BIST_MEN,
                           dut.u_sram_cap0b.u_macro.A_BIST_MEN, dut.u_sram_cap0a.u_macro.A_BIST_MEN};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_request[k] = dut.u_capture.write_now === 1'b1 && dut.u_capture.write_sram === 2'(k);
      read_request[k]  = dut.corr_clk_en === 1'b1 && dut.corr_rd_request === 1'b1
                         && {dut.corr_rd_pair, dut.corr_rd_addr[9]} === 2'(k);
      bist_request[k]  = bist_men === 1'b1 && bist_sel === 3'(k + 2);
    end
  end

  function automatic string capture_sram(input int k);
    case (k)
      0:       return "u_sram_cap0a";
      1:       return "u_sram_cap0b";
      2:       return "u_sram_cap1a";
      default: return "u_sram_cap1b";
    endcase
  endfunction

  always @(negedge clk_sample) begin
    if (sram_watch) begin
      for (int k = 0; k < 4; k++) begin
        sram_checks++;
        if (macro_men[k] !== 1'b0) begin
          sram_enables++;
          if (macro_men[k] !== 1'b1 || !function_allowed[k])
            fail($sformatf("sram: %s enabled (A_MEN %b) without a capture write or a running correlator's read",
                           capture_sram(k), macro_men[k]));
        end
        if (macro_bist_men[k] !== 1'b0 && !(macro_bist_men[k] === 1'b1 && bist_allowed[1][k]))
          fail($sformatf("sram: %s BIST enable (A_BIST_MEN %b) without a BIST access", capture_sram(k),
                         macro_bist_men[k]));
      end
      if (dut.corr_clk_en === 1'b0 && dut.corr_rd_request === 1'b1 && bist_en === 1'b0)
        held_clocks++;
    end
    function_allowed = write_request | read_request;
    bist_allowed[1]  = bist_allowed[0];
    bist_allowed[0]  = bist_request;
  end

  // ==========================================================================
  // Rule: solver control registers in reset
  // ==========================================================================
  function automatic void reset_rule(input string name, input logic [63:0] value);
    reset_checks++;
    if (value !== '0)
      fail($sformatf("reset: %s is %0h while the reset is asserted", name, value));
  endfunction

  function automatic void check_solver_reset();
    reset_rule("state", 64'(dut.u_solver.state));
    reset_rule("dot_mode", 64'(dut.u_solver.dot_mode));
    reset_rule("step", 64'(dut.u_solver.step));
    reset_rule("pt", 64'(dut.u_solver.pt));
    reset_rule("ii", 64'(dut.u_solver.ii));
    reset_rule("jj", 64'(dut.u_solver.jj));
    reset_rule("kk", 64'(dut.u_solver.kk));
    reset_rule("which", 64'(dut.u_solver.which));
    reset_rule("issue_m", 64'(dut.u_solver.issue_m));
    reset_rule("corr_m", 64'(dut.u_solver.corr_m));
    reset_rule("capture_ready", 64'(dut.u_solver.capture_ready));
    reset_rule("corr_running", 64'(dut.u_solver.corr_running));
    reset_rule("corr_stale", 64'(dut.u_solver.corr_stale));
    reset_rule("writing", 64'(dut.u_solver.writing));
    reset_rule("write_count", 64'(dut.u_solver.write_count));
    reset_rule("gen_clk_en", 64'(dut.u_solver.gen_clk_en));
    reset_rule("gen_sel", 64'(dut.u_solver.gen_sel));
    reset_rule("gen_restart", 64'(dut.u_solver.gen_restart));
    reset_rule("cap_start", 64'(dut.u_solver.cap_start));
    reset_rule("cap_pair", 64'(dut.u_solver.cap_pair));
    reset_rule("corr_clk_en", 64'(dut.u_solver.corr_clk_en));
    reset_rule("corr_start", 64'(dut.u_solver.corr_start));
    reset_rule("corr_pair", 64'(dut.u_solver.corr_pair));
    reset_rule("meas_men", 64'(dut.u_solver.meas_men));
    reset_rule("meas_wen", 64'(dut.u_solver.meas_wen));
    reset_rule("meas_ren", 64'(dut.u_solver.meas_ren));
    reset_rule("norm_men", 64'(dut.u_solver.norm_men));
    reset_rule("norm_wen", 64'(dut.u_solver.norm_wen));
    reset_rule("norm_ren", 64'(dut.u_solver.norm_ren));
    reset_rule("tap_we", 64'(dut.u_solver.tap_we));
    reset_rule("swap_req", 64'(dut.u_solver.swap_req));
    reset_rule("busy", 64'(dut.u_solver.busy));
    reset_rule("done", 64'(dut.u_solver.done));
    reset_rule("error", 64'(dut.u_solver.error));
    reset_rule("errcode", 64'(dut.u_solver.errcode));
    reset_rule("point", 64'(dut.u_solver.point));
    for (int s = 0; s < 4; s++)
      reset_rule($sformatf("tag_q[%0d]", s), 64'(dut.u_solver.tag_q[s]));
    reset_rule("op_q[0]", 64'(dut.u_solver.op_q[0]));
    reset_rule("op_q[1]", 64'(dut.u_solver.op_q[1]));
    reset_rule("u_divider.state", 64'(dut.u_solver.u_divider.state));
    reset_rule("u_divider.count", 64'(dut.u_solver.u_divider.count));
    reset_rule("u_divider.done", 64'(dut.u_solver.u_divider.done));
    reset_rule("u_divider.overflow", 64'(dut.u_solver.u_divider.overflow));
  endfunction

  // Checked just after the reset reaches the solver and at every clock edge
  // while it is held
  always @(negedge dut.u_solver.rst_n) begin
    #0.2;
    if (dut.u_solver.rst_n === 1'b0)
      check_solver_reset();
  end

  always @(clk_sample) begin
    #0.1;
    if (dut.u_solver.rst_n === 1'b0)
      check_solver_reset();
  end

  // ==========================================================================
  // Register port and BIST port
  // ==========================================================================
  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    rdata = 'x;
    @(posedge clk_ctrl);
    #1.0;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    waited    = 0;
    do begin
      @(posedge clk_ctrl);
      #1.0;
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_WAIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("bench: no reg_ack for address %h", addr));
      reg_req = 1'b0;
      return;
    end
    rdata   = reg_rdata;
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge clk_ctrl);
      #1.0;
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_WAIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("bench: reg_ack stays high for address %h", addr));
  endtask

  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1'b1, addr, wdata, ignored);
  endtask

  task automatic reg_rd(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic clocks(input int count);
    repeat (count) @(posedge clk_sample);
    #1.0;
  endtask

  task automatic bist_idle();
    bist_men   = 1'b0;
    bist_wen   = 1'b0;
    bist_ren   = 1'b0;
    bist_addr  = 9'(rnd());
    bist_wdata = rnd();
    bist_bm    = '1;
  endtask

  // The controller keeps bist_men low for the clocks around a change
  task automatic bist_enable(input bit value);
    bist_idle();
    clocks(3);
    bist_en = value;
    clocks(3);
  endtask

  task automatic bist_write(input int sel, input int addr, input logic [31:0] data);
    bist_sel   = 3'(sel);
    bist_men   = 1'b1;
    bist_wen   = 1'b1;
    bist_ren   = 1'b0;
    bist_addr  = 9'(addr);
    bist_wdata = data;
    bist_bm    = '1;
    clocks(1);
    bist_idle();
  endtask

  // Inputs sampled at edge e, read data on bist_rdata from e + 4
  task automatic bist_read_check(input int sel, input int addr, input logic [31:0] expected);
    bist_sel  = 3'(sel);
    bist_men  = 1'b1;
    bist_wen  = 1'b0;
    bist_ren  = 1'b1;
    bist_addr = 9'(addr);
    clocks(1);
    bist_idle();
    clocks(4);
    bist_reads++;
    if (bist_rdata !== expected)
      fail($sformatf("bist: read of SRAM %0d word %0d gave %h, expected %h", sel, addr, bist_rdata, expected));
  endtask

  // ==========================================================================
  // Calibrations
  // ==========================================================================
  logic [31:0] case_words [64];

  task automatic short_settings();
    reg_wr(ADDR_NPOINTS, 32'(TAPS));
    reg_wr(ADDR_CAP_DELAY, 32'd64);
  endtask

  task automatic case_settings(input string name);
    for (int k = 0; k < 64; k++)
      case_words[k] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    if (case_words[14] != 32'(TAPS))
      fail($sformatf("bench: case %s is not made for TAPS %0d", name, TAPS));
    for (int k = 0; k < 8; k++)
      reg_wr(ADDR_NPOINTS + 8'(k), case_words[k]);
    loop_delay  = int'(case_words[8]);
    loop_g0     = int'(case_words[9]);
    loop_g1     = int'(case_words[10]);
    loop_p0     = int'(case_words[11]);
    loop_offset = int'(case_words[12]);
  endtask

  task automatic wait_until_idle();
    int waited;
    waited = 0;
    while (dut.solver_busy !== 1'b0 && waited < CAL_CLOCKS) begin
      clocks(1);
      waited++;
    end
    if (dut.solver_busy !== 1'b0)
      fail("bench: calibration did not end");
  endtask

  // A correlation of this calibration, not a stale one that resumed
  task automatic wait_correlation();
    int waited;
    waited = 0;
    while (!(dut.u_corr.issuing === 1'b1 && dut.u_solver.corr_running === 1'b1) && waited < CAL_CLOCKS) begin
      clocks(1);
      waited++;
    end
    if (dut.u_corr.issuing !== 1'b1)
      fail("bench: no correlation started");
  endtask

  // A capture runs to its end after its calibration is cut short
  task automatic wait_capture_idle();
    int waited;
    waited = 0;
    while ((dut.u_capture.waiting !== 1'b0 || dut.u_capture.take !== 1'b0) && waited < 5000) begin
      clocks(1);
      waited++;
    end
    if (dut.u_capture.waiting !== 1'b0 || dut.u_capture.take !== 1'b0)
      fail("bench: capture did not end");
    clocks(4);
  endtask

  task automatic note_cut();
    if (dut.u_corr.issuing === 1'b1 && dut.corr_clk_en === 1'b0) begin
      cuts++;
      held_cuts += int'(dut.corr_rd_request === 1'b1);
    end
  endtask

  // ABORT at a random clock of a correlation
  task automatic abort_cut();
    short_settings();
    reg_wr(ADDR_CTRL, CTRL_START | CTRL_AUTO_SWAP);
    wait_correlation();
    clocks(int'(rnd() % 1800));
    reg_wr(ADDR_CTRL, CTRL_ABORT | CTRL_AUTO_SWAP);
    wait_until_idle();
    if (dut.solver_errcode !== ERR_ABORT)
      fail($sformatf("bench: ABORT ended the calibration with code %0d", dut.solver_errcode));
    note_cut();
    clocks(IDLE_CLOCKS);
  endtask

  // bist_en raised where the correlator's read request is at a chosen
  // value, which the stopped clock then holds. The BIST accesses follow at
  // once.
  task automatic bist_cut(input bit request);
    int waited;
    short_settings();
    reg_wr(ADDR_CTRL, CTRL_START | CTRL_AUTO_SWAP);
    wait_correlation();
    clocks(10 + int'(rnd() % 1500));
    waited = 0;
    while (dut.corr_rd_request !== request && waited < 4) begin
      clocks(1);
      waited++;
    end
    bist_en = 1'b1;
    clocks(3);
    if (dut.solver_busy !== 1'b0 || dut.solver_errcode !== ERR_BIST)
      fail("bench: bist_en did not end the calibration with code BIST");
    note_cut();
    wait_capture_idle();
    for (int k = 0; k < 4; k++)
      bist_write(k + 2, 9'(dut.corr_rd_addr) + k, 32'h0A5A_0000 + 32'(k));
    for (int k = 0; k < 4; k++)
      bist_read_check(k + 2, 9'(dut.corr_rd_addr) + k, 32'h0A5A_0000 + 32'(k));
    bist_enable(1'b0);
    clocks(IDLE_CLOCKS);
    bist_enable(1'b1);
    for (int k = 0; k < 4; k++)
      bist_read_check(k + 2, 9'(dut.corr_rd_addr) + k, 32'h0A5A_0000 + 32'(k));
    bist_enable(1'b0);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic reset_pulse(input bit both);
    rst_sample_n = 1'b0;
    if (both) begin
      rst_ctrl_n = 1'b0;
      reg_req    = 1'b0;
    end
    #(RESET_NS + real'(rnd() % 40));
    rst_sample_n = 1'b1;
    rst_ctrl_n   = 1'b1;
    clocks(20);
  endtask

  // Reset in the clock in which the sequencer raises corr_start
  task automatic reset_at_corr_start(input bit both);
    int waited;
    short_settings();
    reg_wr(ADDR_CTRL, CTRL_START | CTRL_AUTO_SWAP);
    waited = 0;
    while (dut.u_solver.corr_start !== 1'b1 && waited < CAL_CLOCKS) begin
      clocks(1);
      waited++;
    end
    if (dut.u_solver.corr_start !== 1'b1) begin
      fail("bench: corr_start never rose");
      return;
    end
    corr_start_resets++;
    reset_pulse(both);
  endtask

  task automatic reset_at_random(input bit both);
    short_settings();
    reg_wr(ADDR_CTRL, CTRL_START | CTRL_AUTO_SWAP);
    clocks(1 + int'(rnd() % 12000));
    #(real'(rnd() % 8000) / 1000.0);
    if (dut.solver_busy !== 1'b1)
      fail("bench: the calibration ended before its reset");
    random_resets++;
    reset_pulse(both);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic verdict();
    if (errors == 0 && u_divider_check.errors == 0 && sram_checks > 0 && sram_enables > 0 && reset_checks > 0
        && u_divider_check.checks > 0 && held_cuts > 0 && held_clocks > 0 && corr_start_resets > 0
        && random_resets > 0 && overflow_seen && bist_reads > 0) begin
      $display("RULES PASS: %0d SRAM enable, %0d reset and %0d divider checks; %0d correlations cut short, %0d with the read request held; %0d resets with corr_start high, %0d at random clocks",
               sram_checks, reset_checks, u_divider_check.checks, cuts, held_cuts, corr_start_resets,
               random_resets);
      $finish;
    end
    $display("RULES FAIL: %0d errors, %0d divider errors; %0d SRAM enable, %0d reset, %0d divider checks; %0d cuts with the request held, %0d resets with corr_start high, overflow %0d",
             errors, u_divider_check.errors, sram_checks, reset_checks, u_divider_check.checks, held_cuts,
             corr_start_resets, overflow_seen);
    $fatal(1, "rules");
  endtask

  initial begin
    rst_sample_n = 1'b1;
    rst_ctrl_n   = 1'b1;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    bist_en      = 1'b0;
    bist_sel     = '0;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = '0;
    tx_in_i      = '0;
    tx_in_q      = '0;
    det_data     = '0;
    bist_idle();

    // power-up from an unknown state
    #(2.0 * CTRL_NS + 3.3);
    rst_sample_n = 1'b0;
    rst_ctrl_n   = 1'b0;
    #(RESET_NS);
    rst_sample_n = 1'b1;
    rst_ctrl_n   = 1'b1;
    clocks(20);
    sram_watch = 1'b1;

    // correlations cut short
    repeat (ABORT_CUTS)
      abort_cut();
    bist_cut(1'b1);
    bist_cut(1'b0);
    bist_cut(1'b1);

    // an overflow, then at once a new calibration and its abort
    case_settings("cal_div_ovf");
    reg_wr(ADDR_CTRL, CTRL_START | CTRL_AUTO_SWAP);
    wait_until_idle();
    overflow_seen = dut.solver_errcode === ERR_DIV_OVF;
    if (!overflow_seen)
      fail($sformatf("bench: cal_div_ovf ended with code %0d", dut.solver_errcode));
    reg_wr(ADDR_CTRL, CTRL_START | CTRL_AUTO_SWAP);
    clocks(200);
    reg_wr(ADDR_CTRL, CTRL_ABORT | CTRL_AUTO_SWAP);
    wait_until_idle();
    clocks(IDLE_CLOCKS);

    // a whole calibration after those cut short
    case_settings("cal_basic");
    reg_wr(ADDR_CTRL, CTRL_START | CTRL_AUTO_SWAP);
    wait_until_idle();
    if (dut.solver_errcode !== ERR_NONE)
      fail($sformatf("bench: cal_basic ended with code %0d", dut.solver_errcode));
    clocks(IDLE_CLOCKS);

    // resets in the clock of corr_start and at random clocks
    reset_at_corr_start(1'b0);
    reset_at_corr_start(1'b1);
    reset_at_corr_start(1'b0);
    for (int k = 0; k < RESET_CUTS; k++)
      reset_at_random(k % 3 == 2);

    clocks(IDLE_CLOCKS);
    verdict();
  end

  initial begin
    #5ms;
    $display("RULES FAIL: time-out");
    $fatal(1, "time-out");
  end

endmodule
