// ============================================================================
// iqcal_bist_cal_tb.sv : SRAM memory test followed by calibration
// ============================================================================
`timescale 1ns/1ps

module iqcal_bist_cal_tb;
  import iqc_pkg::TAPS;

  localparam int  NTAP     = 2 * TAPS;
  localparam int  HIST     = 64;
  localparam int  PIPE     = 16;
  localparam real CTRL_NS  = 25.0;
  localparam real RESET_NS = 100.0;
  localparam real WATCH_NS = 6.0e6;

  // register addresses and fields
  localparam logic [7:0] A_ID        = 8'h00;
  localparam logic [7:0] A_CTRL      = 8'h01;
  localparam logic [7:0] A_STATUS    = 8'h02;
  localparam logic [7:0] A_NPOINTS   = 8'h03;
  localparam logic [7:0] A_FSTART    = 8'h04;
  localparam logic [7:0] A_FSTEP     = 8'h05;
  localparam logic [7:0] A_BEAT      = 8'h06;
  localparam logic [7:0] A_LEVEL_HI  = 8'h07;
  localparam logic [7:0] A_LEVEL_LO  = 8'h08;
  localparam logic [7:0] A_CAP_DELAY = 8'h09;
  localparam logic [7:0] A_PIVOT_MIN = 8'h0A;
  localparam logic [7:0] A_ACTIVE    = 8'h10;
  localparam logic [7:0] A_SHADOW    = 8'h20;

  localparam logic [31:0] C_START     = 32'h1;
  localparam logic [31:0] C_SWAP      = 32'h4;
  localparam logic [31:0] C_AUTO_SWAP = 32'h8;
  localparam logic [31:0] ID_VALUE    = {16'h1AC0, 8'h01, 8'(TAPS)};

  // SRAMs by bist_sel, and where the solver leaves its errors per point
  localparam int SRAMS        = 6;
  localparam int NORM_SEL     = 1;
  localparam int NORM_E_BASE  = 152;
  localparam int CASE_E_BASE  = 40;
  localparam int CASE_E_WORDS = 24;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic        clk_sample = 1'b0;
  logic        clk_ctrl = 1'b0;
  logic        rst_sample_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;
  logic [11:0] tx_in_i;
  logic [11:0] tx_in_q;
  logic [11:0] tx_out_i;
  logic [11:0] tx_out_q;
  logic [11:0] det_data;
  logic        reg_req = 1'b0;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        bist_en = 1'b0;
  logic [2:0]  bist_sel;
  logic        bist_men = 1'b0;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic [31:0] bist_bm;
  logic [31:0] bist_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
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

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  string       test_name;
  string       phase;
  int unsigned seed;
  int unsigned rng_state;
  int          fail_count;
  int          check_count;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic void fail(input string what);
    fail_count++;
    if (fail_count <= 30)
      $error("BENCH FAIL at %0.3f ns, %s: %s", $realtime, phase, what);
  endfunction

  function automatic void check(input bit ok, input string what);
    check_count++;
    if (!ok)
      fail(what);
  endfunction

  task automatic finish_run();
    $display("checks %0d, failures %0d", check_count, fail_count);
    if (fail_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "run %s: %0d of %0d checks failed", test_name, fail_count, check_count);
    end
  endtask

  function automatic int sext12(input logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sat12(input longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return int'(value);
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================
  real period_ns;
  real ctrl_phase_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (rng_state == 0)
      rng_state = 1;
    ctrl_phase_ns = 1.37 + 0.713 * real'(seed % 29);
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    #(ctrl_phase_ns);
    forever #(CTRL_NS / 2.0) clk_ctrl = ~clk_ctrl;
  end

  initial begin
    #(WATCH_NS);
    fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, WATCH_NS));
    finish_run();
  end

  // ==========================================================================
  // Sine table and detector loop
  // ==========================================================================
  int sine_table [256];

  initial begin
    for (int i = 0; i < 256; i++)
      sine_table[i] = int'($floor(1023.0 * $sin(3.141592653589793 / 2.0 * (real'(i) + 0.5) / 256.0) + 0.5));
  end

  int loop_delay;
  int loop_g0;
  int loop_g1;
  int loop_p0;
  int loop_offset;

  // ==========================================================================
  // Sample-clock side
  // ==========================================================================
  int unsigned cyc;
  int          in_i  [HIST];
  int          in_q  [HIST];
  int          out_i [HIST];
  int          out_q [HIST];
  int          det_x [HIST];

  int tap_active [NTAP];
  bit check_on;
  bit stim_random;
  int stream_match;
  int stream_total;
  int out_errors;

  // BIST reads in flight, by the edge at which their data is due
  bit          read_due    [PIPE];
  logic [31:0] read_expect [PIPE];
  int          read_sel    [PIPE];
  int          read_addr   [PIPE];
  int          bist_reads;

  function automatic void identity_set(output int taps [NTAP]);
    for (int k = 0; k < NTAP; k++)
      taps[k] = (k == 2) ? 1024 : 0;
  endfunction

  function automatic void compensator_model(input int unsigned edge_index, output int exp_i, output int exp_q);
    longint acc;
    int     slot;
    acc = 0;
    for (int m = 0; m < TAPS; m++) begin
      slot = int'((edge_index - 6 - m) % HIST);
      acc  = acc + longint'(tap_active[m]) * in_q[slot] + longint'(tap_active[TAPS + m]) * in_i[slot];
    end
    exp_q = sat12((acc + 512) >>> 10);
    exp_i = in_i[int'((edge_index - 8) % HIST)];
  endfunction

  function automatic int detector_sample(input int unsigned e);
    longint ia;
    longint qa;
    longint env;
    longint x;
    int     now;
    int     prior;
    now   = int'(e % HIST);
    prior = int'((e - 1) % HIST);
    ia    = out_i[now];
    qa    = (longint'(loop_g0) * out_q[now] + longint'(loop_g1) * out_q[prior] + longint'(loop_p0) * out_i[now]) >>> 10;
    env   = ia * ia + qa * qa;
    x     = env / 2048 + loop_offset;
    if (x > 4095)
      x = 4095;
    return int'(x);
  endfunction

  function automatic int random_sample();
    int r;
    r = int'(rnd() % 8);
    if (r == 0)
      return -2048;
    if (r == 1)
      return 2047;
    return int'(rnd() % 4096) - 2048;
  endfunction

  initial begin
    cyc         = 0;
    check_on    = 1'b0;
    stim_random = 1'b1;
    out_errors  = 0;
    bist_reads  = 0;
    loop_delay  = 5;
    loop_g0     = 1075;
    loop_g1     = -40;
    loop_p0     = 35;
    loop_offset = 100;
    identity_set(tap_active);
    for (int k = 0; k < HIST; k++) begin
      in_i[k]  = 0;
      in_q[k]  = 0;
      out_i[k] = 0;
      out_q[k] = 0;
      det_x[k] = 0;
    end
    for (int k = 0; k < PIPE; k++)
      read_due[k] = 1'b0;
    tx_in_i  = '0;
    tx_in_q  = '0;
    det_data = '0;

    forever begin
      int got_i;
      int got_q;
      int exp_i;
      int exp_q;
      int next_i;
      int next_q;
      int slot;
      @(posedge clk_sample);
      #0.5;
      cyc++;
      slot  = int'(cyc % HIST);
      got_i = sext12(tx_out_i);
      got_q = sext12(tx_out_q);
      out_i[slot] = got_i;
      out_q[slot] = got_q;

      // detector loop
      det_x[slot] = detector_sample(cyc);
      det_data    = 12'(det_x[int'((cyc + 1 - loop_delay) % HIST)]);

      // compensator output
      if (check_on) begin
        compensator_model(cyc, exp_i, exp_q);
        stream_total++;
        check_count++;
        if (!$isunknown({tx_out_i, tx_out_q}) && got_i == exp_i && got_q == exp_q) begin
          stream_match++;
        end else begin
          out_errors++;
          fail($sformatf("output edge %0d: got I %0d Q %0d, expected I %0d Q %0d (specification 3.1)",
                         cyc, got_i, got_q, exp_i, exp_q));
        end
      end

      // BIST read data due at this edge
      if (read_due[cyc % PIPE]) begin
        read_due[cyc % PIPE] = 1'b0;
        bist_reads++;
        check(bist_rdata === read_expect[cyc % PIPE],
              $sformatf("bist_rdata 0x%08h at edge e + 4 of a read of SRAM %0d word %0d, expected 0x%08h (interface 3)",
                        bist_rdata, read_sel[cyc % PIPE], read_addr[cyc % PIPE], read_expect[cyc % PIPE]));
      end

      // next input
      next_i = stim_random ? random_sample() : 0;
      next_q = stim_random ? random_sample() : 0;
      in_i[slot] = next_i;
      in_q[slot] = next_q;
      tx_in_i    = 12'(next_i);
      tx_in_q    = 12'(next_q);
    end
  end

  task automatic steps(input int count);
    repeat (count) @(posedge clk_sample);
    #1.0;
  endtask

  // Checks the output against the active set for a number of clocks. The
  // check starts once the input history holds only tx_in samples.
  task automatic stream_check(input int clocks, input string what);
    check_on = 1'b0;
    steps(16);
    stream_match = 0;
    stream_total = 0;
    check_on     = 1'b1;
    steps(clocks);
    check_on = 1'b0;
    check(stream_total >= clocks - 1 && stream_match == stream_total,
          $sformatf("%s: %0d of %0d output samples matched the active set", what, stream_match, stream_total));
  endtask

  // ==========================================================================
  // Register port master
  // ==========================================================================
  task automatic reg_xfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int guard;
    rdata = 32'hDEAD_BEEF;
    @(posedge clk_ctrl);
    #1.0;
    guard = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_ctrl);
      #1.0;
      guard++;
      if (guard > 400) begin
        fail($sformatf("reg_ack stuck high before a request to 0x%02h (interface 2.1)", addr));
        return;
      end
    end
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    guard     = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_ctrl);
      #1.0;
      guard++;
      if (guard > 400) begin
        fail($sformatf("no reg_ack for a %s of 0x%02h (interface 2.1)", write ? "write" : "read", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata     = reg_rdata;
    reg_req   = 1'b0;
    reg_write = 1'(rnd());
    reg_addr  = 8'(rnd());
    reg_wdata = rnd();
    guard     = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_ctrl);
      #1.0;
      guard++;
      if (guard > 400) begin
        fail($sformatf("reg_ack did not fall after a request to 0x%02h (interface 2.1)", addr));
        return;
      end
    end
    repeat (rnd_range(0, 2)) @(posedge clk_ctrl);
  endtask

  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_xfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_rd(input logic [7:0] addr, output logic [31:0] data);
    reg_xfer(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_rd(addr, data);
    check(data === expected, $sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  function automatic logic [7:0] tap_addr(input logic [7:0] base, input int k);
    return (k < TAPS) ? base + 8'(k) : base + 8'h08 + 8'(k - TAPS);
  endfunction

  task automatic expect_taps(input logic [7:0] base, input int taps [NTAP], input string what);
    for (int k = 0; k < NTAP; k++)
      reg_expect(tap_addr(base, k), 32'(taps[k]), $sformatf("%s tap %0d", what, k));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic reset_both(input real length);
    rst_sample_n = 1'b0;
    rst_ctrl_n   = 1'b0;
    reg_req      = 1'b0;
    #(length);
    rst_sample_n = 1'b1;
    rst_ctrl_n   = 1'b1;
    steps(20);
  endtask

  // ==========================================================================
  // BIST port
  // ==========================================================================
  logic [31:0] sram_model [SRAMS][512];

  function automatic int sram_depth(input int sel);
    return (sel < 2) ? 256 : 512;
  endfunction

  // Unique in every SRAM and word, with the pass in bits [30:28]
  function automatic logic [31:0] pattern(input int sel, input int addr, input int pass);
    logic [15:0] mix;
    mix = 16'((addr * 32'h9E37 + sel * 32'h7F4A + pass * 32'h3C6E) ^ (seed * 32'h2545));
    return {1'b0, 3'(pass), 3'(sel), 9'(addr), mix};
  endfunction

  task automatic bist_idle();
    bist_men   = 1'b0;
    bist_wen   = 1'(rnd());
    bist_ren   = 1'(rnd());
    bist_sel   = 3'(rnd());
    bist_addr  = 9'(rnd());
    bist_wdata = rnd();
    bist_bm    = rnd();
  endtask

  // One access per clock: each task drives the inputs that the next edge samples.
  task automatic bist_write(input int sel, input int addr, input logic [31:0] data, input logic [31:0] mask);
    int word;
    bist_sel   = 3'(sel);
    bist_men   = 1'b1;
    bist_wen   = 1'b1;
    bist_ren   = 1'b0;
    bist_addr  = 9'(addr);
    bist_wdata = data;
    bist_bm    = mask;
    if (sel < SRAMS) begin
      word = addr % sram_depth(sel);
      sram_model[sel][word] = (sram_model[sel][word] & ~mask) | (data & mask);
    end
    steps(1);
  endtask

  // Inputs sampled at edge e, data on bist_rdata from edge e + 4
  task automatic bist_read(input int sel, input int addr);
    int due;
    bist_sel   = 3'(sel);
    bist_men   = 1'b1;
    bist_wen   = 1'b0;
    bist_ren   = 1'b1;
    bist_addr  = 9'(addr);
    bist_wdata = rnd();
    bist_bm    = rnd();
    due = int'((cyc + 5) % PIPE);
    read_due[due]    = 1'b1;
    read_expect[due] = sram_model[sel][addr % sram_depth(sel)];
    read_sel[due]    = sel;
    read_addr[due]   = addr;
    steps(1);
  endtask

  task automatic bist_drain();
    bist_idle();
    steps(6);
  endtask

  // bist_men stays low for three clocks on either side of the change.
  task automatic bist_switch(input bit value);
    bist_idle();
    steps(3);
    bist_en = value;
    steps(3);
  endtask

  // ==========================================================================
  // Memory test
  // ==========================================================================
  task automatic memory_test(input int pass);
    int          reads_before;
    int          words;
    int          addr;
    logic [31:0] data;
    logic [31:0] mask;

    phase        = $sformatf("memory test %0d", pass);
    reads_before = bist_reads;
    words        = 0;
    bist_switch(1'b1);

    // every word of every SRAM
    for (int sel = 0; sel < SRAMS; sel++)
      for (int a = 0; a < sram_depth(sel); a++) begin
        bist_write(sel, a, pattern(sel, a, pass), 32'hFFFF_FFFF);
        words++;
      end

    // read each word, then write its complement
    for (int sel = 0; sel < SRAMS; sel++) begin
      for (int a = sram_depth(sel) - 1; a >= 0; a--) begin
        bist_read(sel, a);
        bist_write(sel, a, ~pattern(sel, a, pass), 32'hFFFF_FFFF);
      end
    end

    // back-to-back reads with the select changing every clock
    for (int a = 0; a < 512; a++)
      for (int sel = 0; sel < SRAMS; sel++)
        if (a < sram_depth(sel))
          bist_read(sel, a);
    bist_drain();

    // bit mask, both values through both mask values
    for (int sel = 0; sel < SRAMS; sel++) begin
      for (int k = 0; k < 4; k++) begin
        addr = rnd_range(0, sram_depth(sel) - 1);
        data = (k % 2 == 0) ? 32'h0000_0000 : 32'hFFFF_FFFF;
        mask = (k < 2) ? 32'h5A5A_A5A5 : rnd();
        bist_write(sel, addr, data, mask);
        bist_read(sel, addr);
      end
    end
    bist_drain();

    // selects 6 and 7 reach no SRAM
    for (int k = 0; k < 8; k++) begin
      addr = rnd_range(0, 255);
      bist_write(6 + k % 2, addr, rnd(), 32'hFFFF_FFFF);
      for (int sel = 0; sel < SRAMS; sel++)
        bist_read(sel, addr);
    end
    bist_drain();

    // the solver SRAMs decode bist_addr[7:0]
    for (int sel = 0; sel < 2; sel++) begin
      addr = rnd_range(0, 255);
      bist_write(sel, addr + 256, rnd(), 32'hFFFF_FFFF);
      bist_read(sel, addr);
    end
    bist_drain();

    bist_switch(1'b0);
    check(bist_reads - reads_before == 2 * words + 24 + 48 + 2,
          $sformatf("%0d BIST reads checked, expected %0d", bist_reads - reads_before, 2 * words + 24 + 48 + 2));
    $display("memory test %0d: %0d words in %0d SRAMs, %0d reads checked", pass, words, SRAMS, bist_reads - reads_before);
  endtask

  // ==========================================================================
  // Calibration
  // ==========================================================================
  logic [31:0] case_words [64];
  int          case_taps [NTAP];
  int          cal_npoints;

  function automatic bit load_case(input string name);
    int    fd;
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int k = 0; k < 64; k++)
      case_words[k] = 32'h0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing, so the calibration result cannot be checked", path));
      return 1'b0;
    end
    $fclose(fd);
    $readmemh(path, case_words);
    if (int'(case_words[14]) != TAPS || case_words[13] != 32'h0) begin
      fail($sformatf("case file %s: TAPS %0d and error %0d, expected TAPS %0d and a successful calibration",
                     path, case_words[14], case_words[13], TAPS));
      return 1'b0;
    end
    cal_npoints = int'(case_words[0]);
    loop_delay  = int'(case_words[8]);
    loop_g0     = int'(case_words[9]);
    loop_g1     = int'(case_words[10]);
    loop_p0     = int'(case_words[11]);
    loop_offset = int'(case_words[12]);
    for (int k = 0; k < NTAP; k++)
      case_taps[k] = int'(case_words[16 + k]);
    return 1'b1;
  endfunction

  // Runs one case from its settings to the stream through its taps.
  task automatic calibrate(input string name, input string context_text);
    logic [31:0] status;
    int          polls;

    phase = $sformatf("calibration %s %s", name, context_text);
    if (!load_case(name))
      return;
    for (int k = 0; k < 8; k++)
      reg_wr(A_NPOINTS + 8'(k), case_words[k]);
    for (int k = 0; k < 8; k++)
      reg_expect(A_NPOINTS + 8'(k), case_words[k], "setting");

    reg_wr(A_CTRL, C_START | C_AUTO_SWAP);
    polls = 0;
    forever begin
      reg_rd(A_STATUS, status);
      if (status[0] !== 1'b1)
        break;
      check(int'(status[12:8]) < cal_npoints,
            $sformatf("STATUS point %0d not below NPOINTS %0d (interface 2.2)", status[12:8], cal_npoints));
      polls++;
      repeat (40) @(posedge clk_ctrl);
    end
    check(polls > 10, $sformatf("BUSY fell after %0d polls, too soon for %0d points", polls, cal_npoints));
    check(status[2:0] === 3'b010 && status[7:4] === 4'd0,
          $sformatf("STATUS 0x%08h at the end, expected DONE without ERROR, code 0 (specification 8.5)", status));
    expect_taps(A_SHADOW, case_taps, "shadow set");
    expect_taps(A_ACTIVE, case_taps, "active set after AUTO_SWAP");
    tap_active = case_taps;
    stream_check(400, "stream through the calibrated taps");
    $display("%s: DONE after %0d polls, taps and stream match the model", phase, polls);
  endtask

  // The solver's errors per point stay in the normal-equation SRAM.
  task automatic read_errors(input string name);
    int words;
    phase = $sformatf("errors of %s", name);
    words = 2 * cal_npoints;
    if (words > CASE_E_WORDS)
      words = CASE_E_WORDS;
    bist_switch(1'b1);
    for (int k = 0; k < words; k++) begin
      sram_model[NORM_SEL][NORM_E_BASE + k] = case_words[CASE_E_BASE + k];
      bist_read(NORM_SEL, NORM_E_BASE + k);
    end
    bist_drain();
    bist_switch(1'b0);
    expect_taps(A_ACTIVE, case_taps, "active set after the BIST read");
    stream_check(200, "stream after the BIST read");
  endtask

  // A sample reset in the wait before a capture's first sample must stop the
  // capture, so the capture SRAMs keep what the memory test wrote.
  task automatic reset_in_capture_wait();
    logic [31:0] status;

    phase = "sample reset in a capture's wait";
    reg_wr(A_CAP_DELAY, 32'h0000_FFFF);
    reg_wr(A_CTRL, C_START);
    steps(250);
    reg_rd(A_STATUS, status);
    check(status[0] === 1'b1, $sformatf("STATUS 0x%08h before the reset, expected BUSY", status));

    rst_sample_n = 1'b0;
    #(2.0 * RESET_NS);
    rst_sample_n = 1'b1;
    steps(20);
    identity_set(tap_active);
    reg_expect(A_STATUS, 32'h0, "STATUS after the reset (specification 9)");

    // a capture left running would have written all 2,048 samples by now
    steps(2300);
    bist_switch(1'b1);
    for (int sel = 2; sel < SRAMS; sel++)
      for (int a = 0; a < sram_depth(sel); a++)
        bist_read(sel, a);
    bist_drain();
    bist_switch(1'b0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  string case_names [$];

  task automatic parse_cases(input string fallback);
    string names;
    int    from;
    if (!$value$plusargs("case=%s", names))
      names = fallback;
    from = 0;
    for (int k = 0; k <= names.len(); k++)
      if (k == names.len() || names[k] == 8'h3A) begin
        case_names.push_back(names.substr(from, k - 1));
        from = k + 1;
      end
  endtask

  task automatic start_up(input bit power_up);
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    bist_idle();
    for (int sel = 0; sel < SRAMS; sel++)
      for (int a = 0; a < 512; a++)
        sram_model[sel][a] = 32'hx;
    phase = "reset";
    if (power_up) begin
      // From a random start the synchronizers may already hold the inner
      // resets low, which a simulator never sees as an edge, so registers
      // behind stopped clocks would keep their random state. The first
      // edge is therefore passed straight through by scan_mode, before any
      // clock edge, and scan_mode falls while both resets are held.
      scan_mode    = 1'b1;
      rst_sample_n = 1'b1;
      rst_ctrl_n   = 1'b1;
      #0.0005;
      rst_sample_n = 1'b0;
      rst_ctrl_n   = 1'b0;
      #(RESET_NS / 2.0);
      scan_mode = 1'b0;
      #(RESET_NS / 2.0);
      rst_sample_n = 1'b1;
      rst_ctrl_n   = 1'b1;
      steps(20);
    end else begin
      reset_both(2.0 * RESET_NS);
    end
    reg_expect(A_ID, ID_VALUE, "ID after reset");
    reg_expect(A_STATUS, 32'h0, "STATUS after reset");
  endtask

  // memory test, a reset in a capture's wait, calibration, errors read back
  // through BIST
  task automatic test_bist_cal();
    stream_check(200, "identity stream after reset");
    for (int k = 0; k < case_names.size(); k++) begin
      memory_test(k);
      phase = "after the memory test";
      expect_taps(A_ACTIVE, tap_active, "active set after the memory test");
      if (k == 0)
        reset_in_capture_wait();
      calibrate(case_names[k], $sformatf("after memory test %0d", k));
      read_errors(case_names[k]);
    end
  endtask

  // From the random start: a calibration before any BIST access, then the
  // memory test and the next calibration
  task automatic test_powerup();
    stream_check(200, "identity stream after reset");
    calibrate(case_names[0], "before any BIST access");
    for (int k = 1; k < case_names.size(); k++) begin
      memory_test(k);
      calibrate(case_names[k], $sformatf("after memory test %0d", k));
      read_errors(case_names[k]);
    end
  endtask

  // BIST twice, with register traffic and a stream through other taps between
  task automatic test_bist_twice();
    int          taps [NTAP];
    logic [31:0] value;

    memory_test(0);

    phase = "between the memory tests";
    reg_expect(A_ID, ID_VALUE, "ID");
    value = rnd() & 32'hFF_FFFF;
    reg_wr(A_FSTART, value);
    reg_expect(A_FSTART, value, "FSTART write");
    for (int k = 0; k < NTAP; k++) begin
      taps[k] = rnd_range(-300, 300);
      reg_wr(tap_addr(A_SHADOW, k), 32'(taps[k]));
    end
    taps[2] = 900;
    reg_wr(tap_addr(A_SHADOW, 2), 32'(taps[2]));
    expect_taps(A_SHADOW, taps, "shadow set");
    reg_wr(A_CTRL, C_SWAP | C_AUTO_SWAP);
    expect_taps(A_ACTIVE, taps, "active set after SWAP");
    tap_active = taps;
    stream_check(300, "stream through the swapped set");

    memory_test(1);
    phase = "after the second memory test";
    expect_taps(A_ACTIVE, taps, "active set after the second memory test");
    stream_check(100, "stream after the second memory test");

    for (int k = 0; k < case_names.size(); k++) begin
      calibrate(case_names[k], "after memory test 1");
      read_errors(case_names[k]);
    end
  endtask

  initial begin
    real started;
    fail_count  = 0;
    check_count = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "bist_cal";
    parse_cases("cal_basic");

    // The power-up run resets both domains for exactly the minimum length.
    start_up(test_name == "powerup");
    started = $realtime;
    if (test_name == "bist_cal")
      test_bist_cal();
    else if (test_name == "powerup")
      test_powerup();
    else if (test_name == "bist_twice")
      test_bist_twice();
    else
      fail($sformatf("unknown test %s", test_name));
    phase = "end";
    check(out_errors == 0, $sformatf("%0d output samples wrong", out_errors));
    $display("run %s seed %0d: %0d sample clocks, %0.0f ns, %0d BIST reads checked",
             test_name, seed, cyc, $realtime - started, bist_reads);
    finish_run();
  end

endmodule
