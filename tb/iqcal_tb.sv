// ============================================================================
// iqcal_tb.sv : self-checking top-level testbench of iqcal
// ============================================================================
`timescale 1ns/1ps

module iqcal_tb;
  import iqc_pkg::TAPS;

  localparam int  NTAP     = 2 * TAPS;
  localparam int  HIST     = 64;
  localparam int  SAT_HIST = 256;
  localparam real CTRL_NS  = 25.0;
  localparam real RESET_NS = 100.0;
  localparam real WATCH_NS = 4.0e6;

  // register addresses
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
  localparam logic [31:0] C_ABORT     = 32'h2;
  localparam logic [31:0] C_SWAP      = 32'h4;
  localparam logic [31:0] C_AUTO_SWAP = 32'h8;
  localparam logic [31:0] C_SAT_CLEAR = 32'h10;
  localparam logic [31:0] S_SAT       = 32'h8;

  localparam int ERR_POINTS   = 1;
  localparam int ERR_ABORT    = 2;
  localparam int ERR_BIST     = 3;
  localparam int ERR_REF_ZERO = 4;
  localparam int ERR_DIV_OVF  = 5;
  localparam int ERR_PIVOT    = 6;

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

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  string       test_name;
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
    if (fail_count <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic void check(input bit ok, input string what);
    check_count++;
    if (!ok)
      fail(what);
  endfunction

  task automatic finish_run();
    if (fail_count == 0 && check_count > 0) begin
      $display("checks %0d, failures 0", check_count);
      $display("BENCH PASS");
    end else begin
      $display("checks %0d, failures %0d", check_count, fail_count);
      $display("BENCH FAIL");
    end
    $finish;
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
  // Clocks
  // ==========================================================================
  real period_ns;
  real ctrl_phase_ns;

  initial begin
    clk_sample = 1'b0;
    clk_ctrl   = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (rng_state == 0)
      rng_state = 1;
    // Phase of the control clock changes with the seed so that the two
    // clocks meet at other offsets in every run.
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

  int unsigned sample_edges = 0;
  real         last_sample_ns = 0.0;
  real         last_ctrl_ns = 0.0;

  always @(posedge clk_sample) begin
    sample_edges++;
    last_sample_ns = $realtime;
  end

  always @(posedge clk_ctrl)
    last_ctrl_ns = $realtime;

  initial begin
    #(WATCH_NS);
    fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, WATCH_NS));
    finish_run();
  end

  // ==========================================================================
  // Sine table and generator model
  // ==========================================================================
  int sine_table [256];

  initial begin
    for (int i = 0; i < 256; i++)
      sine_table[i] = int'($floor(1023.0 * $sin(3.141592653589793 / 2.0 * (real'(i) + 0.5) / 256.0) + 0.5));
  end

  function automatic int sine_of(input logic [23:0] phase);
    logic [7:0] index;
    index = phase[21:14];
    case (phase[23:22])
      2'd0:    return sine_table[index];
      2'd1:    return sine_table[255 - index];
      2'd2:    return -sine_table[index];
      default: return -sine_table[255 - index];
    endcase
  endfunction

  function automatic int cosine_of(input logic [23:0] phase);
    return sine_of(phase + 24'h400000);
  endfunction

  // calibration settings
  int cal_npoints;
  int cal_fstart;
  int cal_fstep;
  int cal_beat;
  int cal_level_hi;
  int cal_level_lo;
  int cal_cap_delay;
  int cal_pivot_min;

  function automatic void generator_model(input int measurement, input int n, output int gen_i, output int gen_q);
    logic [23:0] inc1;
    logic [23:0] inc2;
    logic [23:0] p1;
    logic [23:0] p2;
    longint      level;
    longint      sum_i;
    longint      sum_q;
    inc1  = 24'(cal_fstart + (measurement / 2) * cal_fstep);
    inc2  = inc1 + 24'(cal_beat);
    level = (measurement % 2 == 0) ? cal_level_hi : cal_level_lo;
    p1    = 24'(longint'(n) * longint'(inc1));
    p2    = 24'(longint'(n) * longint'(inc2));
    sum_i = level * (cosine_of(p1) + cosine_of(p2));
    sum_q = level * (sine_of(p1) + sine_of(p2));
    gen_i = sat12((sum_i + 1024) >>> 11);
    gen_q = sat12((sum_q + 1024) >>> 11);
  endfunction

  // ==========================================================================
  // Sample-clock side: stimulus, detector loop and output checks
  // ==========================================================================
  int unsigned cyc;
  int          in_i [HIST];
  int          in_q [HIST];
  int          out_i [HIST];
  int          out_q [HIST];
  int          det_x [HIST];

  // stimulus: 0 holds hold_i/hold_q, 1 random with extremes, 2 samples
  // whose Q + I / 2 lies at a limit or within one LSB inside it
  int stim_mode;
  int hold_i;
  int hold_q;
  bit impulse_request;
  int unsigned impulse_edge;
  int impulse_i;
  int impulse_q;
  int latency_i;
  int latency_q;

  // detector loop
  int loop_delay;
  int loop_g0;
  int loop_g1;
  int loop_p0;
  int loop_offset;

  // compensator model
  int tap_active [NTAP];
  int tap_new    [NTAP];
  int tap_shadow [NTAP];
  bit swap_pending;
  bit check_on;
  int quiet;
  int stream_match;
  int stream_total;
  int sat_high;
  int sat_low;
  int out_errors;
  bit sample_in_reset = 1'b1;

  // SAT model, as held after each edge
  bit          sat_model;
  bit          sat_known;
  bit          edge_followed;
  bit          edge_clipped;
  int unsigned sat_clear_edge;
  bit          sat_clear_loose;
  bit          sat_value [SAT_HIST];
  bit          sat_sure [SAT_HIST];

  // single clipping sample, driven after edge clip_drive
  int unsigned clip_drive;
  int          clip_i;
  int          clip_q;
  int          timed_count;
  real         timed_lead_min;
  real         timed_lead_max;

  // generator tracking during a calibration
  bit    track_on;
  bit    track_done;
  int    track_m;
  int    track_n;
  int    track_wait;
  int    track_errors;
  int    track_final_n;
  int    track_follow;
  string track_first;
  int    trace_left = 0;
  bit    track_slip;
  int    slip_i;
  int    slip_q;

  function automatic void identity_set(output int taps [NTAP]);
    for (int k = 0; k < NTAP; k++)
      taps[k] = (k == 2) ? 1024 : 0;
  endfunction

  function automatic void compensator_model(input bit use_new, input int unsigned edge_index,
                                            output int exp_i, output int exp_q, output int raw);
    longint acc;
    int     tap_q;
    int     tap_i;
    int     slot;
    acc = 0;
    for (int m = 0; m < TAPS; m++) begin
      tap_q = use_new ? tap_new[m] : tap_active[m];
      tap_i = use_new ? tap_new[TAPS + m] : tap_active[TAPS + m];
      slot  = int'((edge_index - 6 - m) % HIST);
      acc   = acc + longint'(tap_q) * in_q[slot] + longint'(tap_i) * in_i[slot];
    end
    acc   = (acc + 512) >>> 10;
    raw   = (acc > 2047) ? 1 : (acc < -2048) ? -1 : 0;
    exp_q = sat12(acc);
    exp_i = in_i[int'((edge_index - 8) % HIST)];
  endfunction

  // Through taps 1024 and 512 at tap 2 these round to 2047, 2046, -2048
  // and -2047, ties included, so none is limited.
  function automatic void near_limit_sample(output int sample_i, output int sample_q);
    int pairs [12][2];
    int pick;
    pairs = '{'{0, 2047}, '{-1, 2047}, '{1, 2046}, '{0, 2046}, '{2, 2045}, '{-2, 2047},
              '{0, -2048}, '{-1, -2048}, '{1, -2048}, '{0, -2047}, '{-1, -2047}, '{-2, -2046}};
    pick     = int'(rnd() % 12);
    sample_i = pairs[pick][0];
    sample_q = pairs[pick][1];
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

  function automatic void check_output(input int unsigned e, input int got_i, input int got_q);
    int  old_i;
    int  old_q;
    int  new_i;
    int  new_q;
    int  raw;
    int  raw_new;
    bit  match_old;
    bit  match_new;
    compensator_model(1'b0, e, old_i, old_q, raw);
    match_old = (got_i == old_i) && (got_q == old_q);
    match_new = 1'b0;
    if (swap_pending) begin
      compensator_model(1'b1, e, new_i, new_q, raw_new);
      match_new = (got_i == new_i) && (got_q == new_q);
      if (match_new && !match_old) begin
        tap_active   = tap_new;
        swap_pending = 1'b0;
        raw          = raw_new;
      end
    end
    stream_total++;
    check_count++;
    edge_followed = match_old || match_new;
    edge_clipped  = edge_followed && raw != 0;
    if (match_old && match_new) begin
      edge_followed = (raw != 0) == (raw_new != 0);
      edge_clipped  = raw != 0 && raw_new != 0;
    end
    if (match_old || match_new) begin
      stream_match++;
      if (raw > 0)
        sat_high++;
      if (raw < 0)
        sat_low++;
    end else begin
      out_errors++;
      if (swap_pending)
        fail($sformatf("output edge %0d: got I %0d Q %0d, expected old taps I %0d Q %0d or new taps I %0d Q %0d (specification 3.1, 3.2)",
                       e, got_i, got_q, old_i, old_q, new_i, new_q));
      else
        fail($sformatf("output edge %0d: got I %0d Q %0d, expected I %0d Q %0d (specification 3.1)",
                       e, got_i, got_q, old_i, old_q));
    end
  endfunction

  // A restart may leave one sample of the old phase at the new level ahead
  // of g[0]. Only the samples from g[0] on are specified, so one unmatched
  // sample is let through when g[0] follows it.
  function automatic bit tone_is(input int measurement, input int n, input int got_i, input int got_q);
    int g_i;
    int g_q;
    generator_model(measurement, n, g_i, g_q);
    return got_i == g_i && got_q == g_q;
  endfunction

  function automatic void track_generator(input int got_i, input int got_q);
    int g_i;
    int g_q;
    int last;
    last = 2 * cal_npoints - 1;
    if (track_m < 0) begin
      if (tone_is(0, 0, got_i, got_q)) begin
        track_m = 0;
        track_n = 0;
      end else begin
        track_wait++;
      end
      return;
    end

    // previous sample unmatched: only a restart may follow it
    if (track_slip) begin
      track_slip = 1'b0;
      if (track_m < last && tone_is(track_m + 1, 0, got_i, got_q)) begin
        track_m++;
        track_n = 0;
        return;
      end
      generator_model(track_m, track_n + 1, g_i, g_q);
      track_errors++;
      if (track_errors == 1)
        track_first = $sformatf("measurement %0d sample %0d: got I %0d Q %0d, expected tone I %0d Q %0d",
                                track_m, track_n + 1, slip_i, slip_q, g_i, g_q);
      if (trace_left > 0) begin
        trace_left--;
        $display("tone error m %0d n %0d got %0d %0d expected %0d %0d", track_m, track_n + 1, slip_i, slip_q, g_i, g_q);
      end
      track_n++;
    end

    if (tone_is(track_m, track_n + 1, got_i, got_q)) begin
      track_n++;
      return;
    end
    if (track_n == 0 && tone_is(track_m, 0, got_i, got_q))
      return;
    if (track_m < last && tone_is(track_m + 1, 0, got_i, got_q)) begin
      track_m++;
      track_n = 0;
      return;
    end
    if (track_m == last && track_n > 0) begin
      track_done    = 1'b1;
      track_final_n = track_n;
      return;
    end
    track_slip = 1'b1;
    slip_i     = got_i;
    slip_q     = got_q;
  endfunction

  function automatic int detector_sample(input int unsigned e);
    longint ia;
    longint qa;
    longint env;
    longint x;
    int     now;
    int     prior;
    now    = int'(e % HIST);
    prior  = int'((e - 1) % HIST);
    ia  = out_i[now];
    qa  = (longint'(loop_g0) * out_q[now] + longint'(loop_g1) * out_q[prior] + longint'(loop_p0) * out_i[now]) >>> 10;
    env = ia * ia + qa * qa;
    x   = env / 2048 + loop_offset;
    if (x > 4095)
      x = 4095;
    return int'(x);
  endfunction

  initial begin
    cyc        = 0;
    stim_mode  = 0;
    hold_i     = 0;
    hold_q     = 0;
    check_on   = 1'b0;
    quiet      = 0;
    track_on   = 1'b0;
    loop_delay  = 5;
    loop_g0     = 1075;
    loop_g1     = -40;
    loop_p0     = 35;
    loop_offset = 100;
    impulse_request = 1'b0;
    clip_drive = 0;
    sat_model  = 1'b0;
    sat_known  = 1'b1;
    sat_clear_edge  = 0;
    sat_clear_loose = 1'b0;
    latency_i  = -1;
    latency_q  = -1;
    identity_set(tap_active);
    identity_set(tap_new);
    identity_set(tap_shadow);
    swap_pending = 1'b0;
    for (int k = 0; k < HIST; k++) begin
      in_i[k]  = 0;
      in_q[k]  = 0;
      out_i[k] = 0;
      out_q[k] = 0;
      det_x[k] = 0;
    end
    tx_in_i  = '0;
    tx_in_q  = '0;
    det_data = '0;

    forever begin
      int got_i;
      int got_q;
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

      // resets
      if (rst_sample_n !== 1'b1) begin
        quiet = 14;
        identity_set(tap_active);
        identity_set(tap_shadow);
        swap_pending = 1'b0;
      end else if (quiet > 0) begin
        quiet--;
      end

      // impulse response
      if (impulse_edge != 0 && cyc > impulse_edge && cyc <= impulse_edge + 20) begin
        if (latency_i < 0 && got_i != 0)
          latency_i = int'(cyc - impulse_edge);
        if (latency_q < 0 && got_q != 0)
          latency_q = int'(cyc - impulse_edge);
      end

      // output checks
      edge_followed = quiet > 0;
      edge_clipped  = 1'b0;
      if (check_on && quiet == 0) begin
        if ($isunknown({tx_out_i, tx_out_q})) begin
          check_count++;
          out_errors++;
          fail($sformatf("output edge %0d: tx_out unknown", cyc));
        end else begin
          check_output(cyc, got_i, got_q);
        end
      end

      // SAT model
      // An output that the model does not follow leaves SAT unknown unless
      // it is known to be set already. A clip at the edge of a clear wins.
      if (rst_sample_n !== 1'b1) begin
        sat_model = 1'b0;
        sat_known = 1'b1;
      end else begin
        if (cyc == sat_clear_edge) begin
          sat_model = 1'b0;
          sat_known = !sat_clear_loose;
        end
        if (edge_clipped) begin
          sat_model = 1'b1;
          sat_known = 1'b1;
        end else if (!edge_followed && !sat_model) begin
          sat_known = 1'b0;
        end
      end
      sat_value[cyc % SAT_HIST] = sat_model;
      sat_sure[cyc % SAT_HIST]  = sat_known;
      if (track_on && !track_done) begin
        int exp_i;
        int exp_q;
        int raw;
        compensator_model(1'b0, cyc, exp_i, exp_q, raw);
        track_generator(got_i, got_q);
        if (track_m >= 0 && !track_done && got_i == exp_i && got_q == exp_q)
          track_follow++;
      end

      // next input
      if (cyc == clip_drive) begin
        next_i = clip_i;
        next_q = clip_q;
      end else if (impulse_request) begin
        next_i = impulse_i;
        next_q = impulse_q;
        impulse_request = 1'b0;
        impulse_edge    = cyc;
      end else if (stim_mode == 1) begin
        next_i = random_sample();
        next_q = random_sample();
      end else if (stim_mode == 2) begin
        near_limit_sample(next_i, next_q);
      end else begin
        next_i = hold_i;
        next_q = hold_q;
      end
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

  // ==========================================================================
  // Register port master and handshake monitor
  // ==========================================================================
  int  reg_gap_max;
  int  ctrl_reset_epoch;
  bit  xfer_aborted;
  real ack_seen_ns;
  bit  ctrl_in_reset = 1'b1;

  // Sample edge of the last access
  // The front end takes a request at the first clk_ctrl edge after it is
  // raised, and the sample domain acknowledges it at the third clk_sample
  // edge after that, behind its two-flop synchronizer. A read returns the
  // registers as held before that edge and a write acts at it. The edge is
  // loose by one when a clk_sample edge falls on the clk_ctrl edge.
  int unsigned xfer_edge;
  bit          xfer_loose;

  always @(posedge reg_req) begin
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    write = reg_write;
    addr  = reg_addr;
    wdata = reg_wdata;
    @(posedge clk_ctrl);
    #0.5;
    xfer_loose = last_sample_ns == last_ctrl_ns;
    xfer_edge  = (last_sample_ns > last_ctrl_ns) ? sample_edges + 2 : sample_edges + 3;
    if (write && addr == A_CTRL && (wdata & C_SAT_CLEAR) != 0) begin
      sat_clear_edge  = xfer_edge;
      sat_clear_loose = xfer_loose;
    end
  end

  task automatic reg_xfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int guard;
    int epoch;
    xfer_aborted = 1'b0;
    rdata        = 32'hDEAD_BEEF;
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
    epoch     = ctrl_reset_epoch;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    guard     = 0;
    forever begin
      @(posedge clk_ctrl);
      #1.0;
      if (epoch != ctrl_reset_epoch) begin
        xfer_aborted = 1'b1;
        wait (rst_ctrl_n === 1'b1);
        return;
      end
      if (reg_ack === 1'b1)
        break;
      guard++;
      if (guard > 400) begin
        fail($sformatf("no reg_ack for a %s of 0x%02h (interface 2.1)", write ? "write" : "read", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata       = reg_rdata;
    ack_seen_ns = $realtime;
    reg_req     = 1'b0;
    reg_write   = 1'(rnd());
    reg_addr    = 8'(rnd());
    reg_wdata   = rnd();
    guard       = 0;
    while (reg_ack !== 1'b0 && epoch == ctrl_reset_epoch) begin
      @(posedge clk_ctrl);
      #1.0;
      guard++;
      if (guard > 400) begin
        fail($sformatf("reg_ack did not fall after a request to 0x%02h (interface 2.1)", addr));
        return;
      end
    end
    if (reg_gap_max > 0)
      repeat (rnd_range(0, reg_gap_max)) @(posedge clk_ctrl);
  endtask

  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_xfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_rd(input logic [7:0] addr, output logic [31:0] data);
    reg_xfer(1'b0, addr, 32'h0, data);
  endtask

  // SAT as a read of STATUS at the last access edge returns it
  function automatic bit sat_read_known();
    int unsigned prior_edge;
    prior_edge = xfer_edge - 1;
    if (!sat_sure[prior_edge % SAT_HIST])
      return 1'b0;
    if (xfer_loose)
      return sat_sure[(prior_edge - 1) % SAT_HIST] && sat_value[(prior_edge - 1) % SAT_HIST] == sat_value[prior_edge % SAT_HIST];
    return 1'b1;
  endfunction

  function automatic bit sat_read_value();
    return sat_value[(xfer_edge - 1) % SAT_HIST];
  endfunction

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_rd(addr, data);
    if (addr == A_STATUS) begin
      check(sat_read_known(), $sformatf("%s: the SAT model cannot tell SAT for this read of STATUS", what));
      expected[3] = sat_read_value();
    end
    check(data === expected, $sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  logic mon_ack_prev;
  logic mon_req_prev;
  bit   mon_req_dropped;

  initial begin
    mon_ack_prev    = 1'b0;
    mon_req_prev    = 1'b0;
    mon_req_dropped = 1'b0;
    forever begin
      @(negedge clk_ctrl);
      if (rst_ctrl_n === 1'b1 && !ctrl_in_reset) begin
        if (reg_ack === 1'b1 && mon_ack_prev !== 1'b1) begin
          check(mon_req_prev === 1'b1, "reg_ack rose without a request held (interface 2.1)");
          mon_req_dropped = 1'b0;
        end
        if (reg_ack === 1'b0 && mon_ack_prev === 1'b1)
          check(mon_req_dropped, "reg_ack fell while reg_req was still held (interface 2.1, specification 9)");
        if (reg_ack === 1'b1 && reg_req === 1'b0)
          mon_req_dropped = 1'b1;
      end else begin
        check(reg_ack === 1'b0, "reg_ack high during the control-domain reset (specification 9)");
        mon_req_dropped = 1'b1;
      end
      if (reg_ack === 1'bx && rst_ctrl_n === 1'b1)
        fail("reg_ack unknown");
      mon_ack_prev = reg_ack;
      mon_req_prev = reg_req;
    end
  end

  always @(posedge reg_ack)
    if (rst_ctrl_n === 1'b1)
      check(!sample_in_reset, "reg_ack rose while the sample domain is in reset (specification 9)");

  // ==========================================================================
  // Resets
  // ==========================================================================
  real sample_reset_ns;

  task automatic sample_reset_pulse(input real length);
    rst_sample_n    = 1'b0;
    sample_in_reset = 1'b1;
    sample_reset_ns = $realtime;
    #(length);
    rst_sample_n    = 1'b1;
    sample_in_reset = 1'b0;
  endtask

  task automatic ctrl_reset_pulse(input real length);
    rst_ctrl_n    = 1'b0;
    ctrl_in_reset = 1'b1;
    ctrl_reset_epoch++;
    // The master shares the control reset, so it drops its request too.
    reg_req = 1'b0;
    #(length);
    rst_ctrl_n = 1'b1;
    @(negedge clk_ctrl);
    ctrl_in_reset = 1'b0;
  endtask

  task automatic both_reset_pulse(input real length);
    rst_sample_n    = 1'b0;
    rst_ctrl_n      = 1'b0;
    sample_in_reset = 1'b1;
    ctrl_in_reset   = 1'b1;
    ctrl_reset_epoch++;
    reg_req = 1'b0;
    #(length);
    rst_sample_n    = 1'b1;
    rst_ctrl_n      = 1'b1;
    sample_in_reset = 1'b0;
    @(negedge clk_ctrl);
    ctrl_in_reset = 1'b0;
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================
  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    int m;
    if (addr >= A_ACTIVE && addr < A_ACTIVE + TAPS)
      return (addr - A_ACTIVE == 2) ? 32'h400 : 32'h0;
    if (addr >= A_SHADOW && addr < A_SHADOW + TAPS)
      return (addr - A_SHADOW == 2) ? 32'h400 : 32'h0;
    case (addr)
      A_ID:        return {16'h1AC0, 8'h01, 8'(TAPS)};
      A_CTRL:      return 32'h8;
      A_STATUS:    return 32'h0;
      A_NPOINTS:   return 32'd8;
      A_FSTART:    return 32'h020000;
      A_FSTEP:     return 32'h020000;
      A_BEAT:      return 32'h008000;
      A_LEVEL_HI:  return 32'h700;
      A_LEVEL_LO:  return 32'h380;
      A_CAP_DELAY: return 32'd64;
      A_PIVOT_MIN: return 32'h00010000;
      default:     return 32'h0;
    endcase
  endfunction

  function automatic bit is_mapped(input logic [7:0] addr);
    if (addr <= A_PIVOT_MIN)
      return 1'b1;
    if (addr >= A_ACTIVE && addr < A_ACTIVE + TAPS)
      return 1'b1;
    if (addr >= A_ACTIVE + 8 && addr < A_ACTIVE + 8 + TAPS)
      return 1'b1;
    if (addr >= A_SHADOW && addr < A_SHADOW + TAPS)
      return 1'b1;
    if (addr >= A_SHADOW + 8 && addr < A_SHADOW + 8 + TAPS)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] rw_mask(input logic [7:0] addr);
    case (addr)
      A_NPOINTS:   return 32'h3F;
      A_FSTART:    return 32'hFF_FFFF;
      A_FSTEP:     return 32'hFF_FFFF;
      A_BEAT:      return 32'hFF_FFFF;
      A_LEVEL_HI:  return 32'h7FF;
      A_LEVEL_LO:  return 32'h7FF;
      A_CAP_DELAY: return 32'hFFFF;
      A_PIVOT_MIN: return 32'hFFFF_FFFF;
      default:     return 32'h0;
    endcase
  endfunction

  function automatic logic [7:0] tap_addr(input logic [7:0] base, input int k);
    return (k < TAPS) ? base + 8'(k) : base + 8'h08 + 8'(k - TAPS);
  endfunction

  task automatic check_reset_values(input string what);
    for (int a = 0; a < 256; a++)
      reg_expect(8'(a), reset_value(8'(a)), what);
  endtask

  task automatic write_shadow(input int taps [NTAP]);
    for (int k = 0; k < NTAP; k++) begin
      reg_wr(tap_addr(A_SHADOW, k), 32'(taps[k]));
      tap_shadow[k] = taps[k];
    end
  endtask

  task automatic expect_taps(input logic [7:0] base, input int taps [NTAP], input string what);
    for (int k = 0; k < NTAP; k++)
      reg_expect(tap_addr(base, k), 32'(taps[k]), $sformatf("%s tap %0d", what, k));
  endtask

  function automatic bit same_taps(input int a [NTAP], input int b [NTAP]);
    for (int k = 0; k < NTAP; k++)
      if (a[k] != b[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void random_taps(output int taps [NTAP], input int spread, input bit extremes);
    int r;
    for (int k = 0; k < NTAP; k++) begin
      r = int'(rnd() % 4);
      if (extremes && r == 0)
        taps[k] = -2048;
      else if (extremes && r == 1)
        taps[k] = 2047;
      else
        taps[k] = rnd_range(-spread, spread);
    end
    if (!extremes)
      taps[2] = 1024 + rnd_range(-spread / 4, spread / 4);
  endfunction

  // Swap while idle and follow it on the output; the swap must land on a
  // whole sample, which the checker sees as a single step from the old
  // expected value to the new one.
  task automatic swap_now(input bit auto_swap);
    int guard;
    tap_new      = tap_shadow;
    swap_pending = check_on && !same_taps(tap_shadow, tap_active);
    reg_wr(A_CTRL, C_SWAP | (auto_swap ? C_AUTO_SWAP : 32'h0));
    if (!check_on) begin
      tap_active = tap_shadow;
      return;
    end
    guard = 0;
    while (swap_pending && guard < 200) begin
      steps(1);
      guard++;
    end
    check(!swap_pending, "SWAP while idle did not reach the output within 200 clocks (interface 2.3)");
    if (swap_pending) begin
      tap_active   = tap_new;
      swap_pending = 1'b0;
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [31:0] case_words [64];
  int          case_taps  [NTAP];
  int          case_code;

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
    if (int'(case_words[14]) != TAPS) begin
      fail($sformatf("case file %s was made for TAPS %0d, the design has %0d", path, case_words[14], TAPS));
      return 1'b0;
    end
    cal_npoints   = int'(case_words[0]);
    cal_fstart    = int'(case_words[1]);
    cal_fstep     = int'(case_words[2]);
    cal_beat      = int'(case_words[3]);
    cal_level_hi  = int'(case_words[4]);
    cal_level_lo  = int'(case_words[5]);
    cal_cap_delay = int'(case_words[6]);
    cal_pivot_min = int'(case_words[7]);
    loop_delay    = int'(case_words[8]);
    loop_g0       = int'(case_words[9]);
    loop_g1       = int'(case_words[10]);
    loop_p0       = int'(case_words[11]);
    loop_offset   = int'(case_words[12]);
    case_code     = int'(case_words[13]);
    for (int k = 0; k < NTAP; k++)
      case_taps[k] = int'(case_words[16 + k]);
    if (loop_delay < 1 || cal_cap_delay < loop_delay + 9) begin
      fail($sformatf("case file %s: LOOP_DELAY %0d and CAP_DELAY %0d do not fit the loop", path, loop_delay, cal_cap_delay));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void default_case();
    cal_npoints   = TAPS;
    cal_fstart    = 32'h020000;
    cal_fstep     = 32'h040000;
    cal_beat      = 32'h008000;
    cal_level_hi  = 32'h700;
    cal_level_lo  = 32'h380;
    cal_cap_delay = 64;
    cal_pivot_min = 32'h00010000;
  endfunction

  task automatic write_cal_settings();
    reg_wr(A_NPOINTS, 32'(cal_npoints));
    reg_wr(A_FSTART, 32'(cal_fstart));
    reg_wr(A_FSTEP, 32'(cal_fstep));
    reg_wr(A_BEAT, 32'(cal_beat));
    reg_wr(A_LEVEL_HI, 32'(cal_level_hi));
    reg_wr(A_LEVEL_LO, 32'(cal_level_lo));
    reg_wr(A_CAP_DELAY, 32'(cal_cap_delay));
    reg_wr(A_PIVOT_MIN, 32'(cal_pivot_min));
  endtask

  // Polls STATUS until BUSY falls and returns the last word.
  task automatic wait_idle(output logic [31:0] status, input int poll_ctrl_cycles);
    int polls;
    polls = 0;
    forever begin
      reg_rd(A_STATUS, status);
      if (status[0] !== 1'b1)
        break;
      check(int'(status[12:8]) < cal_npoints,
            $sformatf("STATUS point %0d not below NPOINTS %0d (interface 2.2)", status[12:8], cal_npoints));
      polls++;
      repeat (poll_ctrl_cycles) @(posedge clk_ctrl);
    end
  endtask

  task automatic expect_status(input logic [31:0] status, input bit done, input bit error, input int code,
                               input string what);
    check(status[0] === 1'b0 && status[1] === done && status[2] === error && int'(status[7:4]) == code,
          $sformatf("%s: STATUS 0x%08h, expected BUSY 0 DONE %0d ERROR %0d code %0d (specification 8.5)",
                    what, status, done, error, code));
  endtask

  // Starts a calibration and follows it to its end. Returns STATUS.
  task automatic run_calibration(input bit track, output logic [31:0] status, input bit meddle = 1'b0);
    check_on      = 1'b0;
    track_done    = 1'b0;
    track_m       = -1;
    track_n       = 0;
    track_wait    = 0;
    track_errors  = 0;
    track_follow  = 0;
    track_final_n = -1;
    track_first   = "";
    track_slip    = 1'b0;
    track_on      = track;
    reg_wr(A_CTRL, C_START | C_AUTO_SWAP);
    if (meddle)
      config_writes_while_busy();
    wait_idle(status, 40);
    track_on = 1'b0;
    steps(16);
  endtask

  // Every configuration register and AUTO_SWAP are written with other
  // values while BUSY, and must read back unchanged.
  task automatic config_writes_while_busy();
    logic [31:0] status;
    logic [31:0] expected [8];
    expected = '{32'(cal_npoints), 32'(cal_fstart), 32'(cal_fstep), 32'(cal_beat),
                 32'(cal_level_hi), 32'(cal_level_lo), 32'(cal_cap_delay), 32'(cal_pivot_min)};
    reg_rd(A_STATUS, status);
    check(status[0] === 1'b1, $sformatf("STATUS 0x%08h after START, expected BUSY", status));
    reg_wr(A_CTRL, 32'h0);
    for (int k = 0; k < 8; k++)
      reg_wr(A_NPOINTS + 8'(k), ~expected[k]);
    reg_expect(A_CTRL, C_AUTO_SWAP, "AUTO_SWAP cleared while BUSY must be ignored (interface 2.3)");
    for (int k = 0; k < 8; k++)
      reg_expect(A_NPOINTS + 8'(k), expected[k], "configuration write while BUSY must be ignored (interface 2.3)");
    reg_rd(A_STATUS, status);
    check(status[0] === 1'b1, $sformatf("configuration writes outlasted the calibration, STATUS 0x%08h", status));
  endtask

  task automatic check_tracking(input string what);
    check(track_m >= 0, $sformatf("%s: the generator's first sample never reached tx_out (specification 5, 3.2)", what));
    check(track_errors == 0, $sformatf("%s: %0d output samples off the tone pair, first at %s (specification 5, 3.2)",
                                       what, track_errors, track_first));
    check(track_m == 2 * cal_npoints - 1,
          $sformatf("%s: %0d measurements seen on tx_out, expected %0d (specification 8.1)", what, track_m + 1,
                    2 * cal_npoints));
    check(track_final_n >= cal_cap_delay + 2040 - loop_delay,
          $sformatf("%s: last tone held for %0d samples, shorter than its capture (specification 6)", what,
                    track_final_n));
    check(track_follow == 0, $sformatf("%s: tx_out followed tx_in in %0d samples while BUSY", what, track_follow));
    $display("%s: %0d measurements followed on tx_out, last tone %0d samples", what, track_m + 1, track_final_n);
  endtask

  // ==========================================================================
  // BIST port
  // ==========================================================================
  task automatic bist_idle();
    bist_men   = 1'b0;
    bist_wen   = 1'b0;
    bist_ren   = 1'b0;
    bist_addr  = 9'(rnd());
    bist_wdata = rnd();
    bist_bm    = rnd();
  endtask

  task automatic bist_drive_write(input int sel, input int addr, input logic [31:0] data, input logic [31:0] mask);
    bist_sel   = 3'(sel);
    bist_men   = 1'b1;
    bist_wen   = 1'b1;
    bist_ren   = 1'b0;
    bist_addr  = 9'(addr);
    bist_wdata = data;
    bist_bm    = mask;
  endtask

  task automatic bist_drive_read(input int sel, input int addr);
    bist_sel   = 3'(sel);
    bist_men   = 1'b1;
    bist_wen   = 1'b0;
    bist_ren   = 1'b1;
    bist_addr  = 9'(addr);
    bist_wdata = rnd();
    bist_bm    = rnd();
  endtask

  task automatic bist_write(input int sel, input int addr, input logic [31:0] data, input logic [31:0] mask);
    bist_drive_write(sel, addr, data, mask);
    steps(1);
    bist_idle();
  endtask

  // Read with the stated latency: inputs sampled at edge e, data from e + 4.
  task automatic bist_read_check(input int sel, input int addr, input logic [31:0] expected, input string what);
    bist_drive_read(sel, addr);
    steps(1);
    bist_idle();
    steps(4);
    check(bist_rdata === expected, $sformatf("%s: BIST read of SRAM %0d word %0d gave 0x%08h, expected 0x%08h (interface 3)",
                                             what, sel, addr, bist_rdata, expected));
  endtask

  task automatic bist_enable(input bit value);
    bist_idle();
    steps(3);
    bist_en = value;
    steps(3);
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================
  task automatic start_up();
    rst_sample_n    = 1'b0;
    rst_ctrl_n      = 1'b0;
    sample_in_reset = 1'b1;
    ctrl_in_reset   = 1'b1;
    reg_req         = 1'b0;
    reg_write       = 1'b0;
    reg_addr        = '0;
    reg_wdata       = '0;
    bist_en         = 1'b0;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = '0;
    reg_gap_max     = 3;
    ctrl_reset_epoch = 0;
    fail_count      = 0;
    check_count     = 0;
    out_errors      = 0;
    impulse_edge    = 0;
    bist_idle();
    stim_mode = 1;
    default_case();
    #(2.0 * RESET_NS);
    rst_sample_n    = 1'b1;
    rst_ctrl_n      = 1'b1;
    sample_in_reset = 1'b0;
    @(negedge clk_ctrl);
    ctrl_in_reset = 1'b0;
    check_on = 1'b1;
    steps(20);
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================
  task automatic test_workload();
    int          taps [NTAP];
    int          window;
    int          latency;

    // impulse through the identity set
    stim_mode = 0;
    hold_i    = 0;
    hold_q    = 0;
    steps(20);
    impulse_i       = 1000;
    impulse_q       = -700;
    impulse_request = 1'b1;
    steps(24);
    latency = (latency_i > latency_q) ? latency_i : latency_q;
    check(latency_i == 8 && latency_q == 8,
          $sformatf("latency I %0d Q %0d clocks, expected 8 pin to pin (specification 3.3)", latency_i, latency_q));
    $display("FIGURE latency_cycles %0d", latency);

    // non-identity taps
    stim_mode = 1;
    random_taps(taps, 300, 1'b0);
    write_shadow(taps);
    swap_now(1'b1);

    // sustained stream with some register traffic
    stream_match = 0;
    stream_total = 0;
    window       = 0;
    reg_expect(A_ID, reset_value(A_ID), "ID during streaming");
    for (int block = 0; block < 16; block++) begin
      steps(500);
      window += 500;
      reg_expect(A_STATUS, 32'h0, "STATUS while idle");
    end
    reg_wr(A_FSTART, 32'h0123_4567);
    reg_expect(A_FSTART, 32'h0023_4567, "FSTART during streaming");
    check_on = 1'b0;
    check(stream_match == stream_total && stream_total > 4000,
          $sformatf("stream: %0d of %0d output samples matched", stream_match, stream_total));
    $display("FIGURE stream_samples %0d", stream_match);
    $display("FIGURE stream_cycles %0d", stream_total);
  endtask

  // ==========================================================================
  // stream
  // ==========================================================================
  task automatic test_stream();
    int taps [NTAP];

    // identity alignment from reset
    stim_mode = 1;
    stream_match = 0;
    stream_total = 0;
    steps(300);
    check(stream_total > 250 && stream_match == stream_total,
          $sformatf("identity after reset: %0d of %0d samples matched", stream_match, stream_total));

    // rounding ties of both signs through Q-over-Q and Q-over-I
    for (int k = 0; k < NTAP; k++)
      taps[k] = 0;
    taps[2]        = 512;
    taps[TAPS + 3] = -512;
    write_shadow(taps);
    swap_now(1'b1);
    steps(200);

    // all taps at -2048 against full-scale inputs
    for (int k = 0; k < NTAP; k++)
      taps[k] = -2048;
    write_shadow(taps);
    swap_now(1'b1);
    expect_taps(A_ACTIVE, taps, "active after SWAP");
    sat_high = 0;
    sat_low  = 0;
    stim_mode = 0;
    hold_i = -2048;
    hold_q = -2048;
    steps(30);
    hold_i = 2047;
    hold_q = 2047;
    steps(30);
    check(sat_high > 0 && sat_low > 0,
          $sformatf("saturation with taps -2048: %0d high, %0d low samples seen", sat_high, sat_low));

    // all taps at +2047
    stim_mode = 1;
    for (int k = 0; k < NTAP; k++)
      taps[k] = 2047;
    write_shadow(taps);
    swap_now(1'b1);
    sat_high = 0;
    sat_low  = 0;
    stim_mode = 0;
    hold_i = -2048;
    hold_q = -2048;
    steps(30);
    hold_i = 2047;
    hold_q = 2047;
    steps(30);
    check(sat_high > 0 && sat_low > 0,
          $sformatf("saturation with taps 2047: %0d high, %0d low samples seen", sat_high, sat_low));

    // swaps mid-stream between extreme and random sets
    stim_mode = 1;
    sat_high = 0;
    sat_low  = 0;
    for (int round = 0; round < 10; round++) begin
      random_taps(taps, (round % 2 == 0) ? 2047 : 400, round % 3 != 2);
      write_shadow(taps);
      steps(rnd_range(5, 60));
      swap_now(1'b1);
      steps(rnd_range(20, 120));
    end
    check(sat_high > 0 && sat_low > 0,
          $sformatf("saturation over random swaps: %0d high, %0d low samples seen", sat_high, sat_low));

    // back to identity
    identity_set(taps);
    write_shadow(taps);
    swap_now(1'b1);
    steps(100);
    check(out_errors == 0, $sformatf("stream: %0d output samples wrong", out_errors));
  endtask

  // ==========================================================================
  // calibrate
  // ==========================================================================
  task automatic test_calibrate(input string name, input bit last);
    logic [31:0] status;

    if (!load_case(name))
      return;
    check(case_code == 0, $sformatf("case %s expects error %0d, not a successful calibration", name, case_code));
    write_cal_settings();

    for (int pass = 0; pass < 2; pass++) begin
      run_calibration(1'b1, status, pass == 0);
      expect_status(status, 1'b1, 1'b0, 0, $sformatf("calibration %0d", pass + 1));
      check_tracking($sformatf("calibration %0d", pass + 1));
      expect_taps(A_SHADOW, case_taps, $sformatf("calibration %0d shadow", pass + 1));
      expect_taps(A_ACTIVE, case_taps, $sformatf("calibration %0d active after AUTO_SWAP", pass + 1));
      tap_active = case_taps;
      tap_shadow = case_taps;
      stream_match = 0;
      stream_total = 0;
      check_on = 1'b1;
      steps(400);
      check(stream_total > 350 && stream_match == stream_total,
            $sformatf("stream through calibrated taps: %0d of %0d samples matched", stream_match, stream_total));
    end

    if (!last)
      return;

    // a START refused for its point count clears DONE and sets ERROR
    check_on = 1'b0;
    reg_wr(A_NPOINTS, 32'(TAPS - 1));
    reg_wr(A_CTRL, C_START | C_AUTO_SWAP);
    wait_idle(status, 4);
    expect_status(status, 1'b0, 1'b1, ERR_POINTS, "START refused after a calibration (interface 2.2)");
    expect_taps(A_SHADOW, case_taps, "after a refused START, shadow");
    expect_taps(A_ACTIVE, case_taps, "after a refused START, active");
    reg_wr(A_NPOINTS, 32'(cal_npoints));

    // an accepted START clears ERROR
    reg_wr(A_CTRL, C_START | C_AUTO_SWAP);
    reg_rd(A_STATUS, status);
    check(status[2:0] === 3'b001, $sformatf("STATUS 0x%08h after an accepted START, expected BUSY only (interface 2.2)", status));

    // ABORT while the first correlation runs, then a new calibration at once
    steps(cal_cap_delay + 2048 + 600);
    reg_wr(A_CTRL, C_ABORT | C_AUTO_SWAP);
    wait_idle(status, 4);
    expect_status(status, 1'b0, 1'b1, ERR_ABORT, "ABORT during the first correlation");
    expect_taps(A_SHADOW, case_taps, "after ABORT, shadow");
    expect_taps(A_ACTIVE, case_taps, "after ABORT, active");
    identity_set(tap_shadow);
    write_shadow(tap_shadow);
    swap_now(1'b1);
    check_on = 1'b0;
    run_calibration(1'b0, status);
    expect_status(status, 1'b1, 1'b0, 0, "calibration straight after an aborted correlation");
    expect_taps(A_SHADOW, case_taps, "calibration after an aborted correlation, shadow");
    expect_taps(A_ACTIVE, case_taps, "calibration after an aborted correlation, active");
  endtask

  // ==========================================================================
  // cal_errors
  // ==========================================================================
  task automatic test_cal_errors();
    logic [31:0] status;
    logic [31:0] data;
    int          identity [NTAP];
    int          preset [NTAP];
    int          point;
    int          guard;

    identity_set(identity);

    // too few points, from reset
    if (load_case("cal_few_points")) begin
      check(case_code == ERR_POINTS, $sformatf("cal_few_points expects code %0d", case_code));
      write_cal_settings();
      run_calibration(1'b0, status);
      expect_status(status, 1'b0, 1'b1, case_code, "cal_few_points");
      expect_taps(A_SHADOW, case_taps, "cal_few_points shadow");
      expect_taps(A_ACTIVE, identity, "cal_few_points active");
      check_on = 1'b1;

      // again with a preset shadow set, which must stay and not be swapped
      random_taps(preset, 500, 1'b0);
      write_shadow(preset);
      run_calibration(1'b0, status);
      expect_status(status, 1'b0, 1'b1, ERR_POINTS, "cal_few_points with preset shadow");
      expect_taps(A_SHADOW, preset, "cal_few_points preset shadow");
      expect_taps(A_ACTIVE, identity, "cal_few_points active, no swap");
      check_on = 1'b1;
    end

    // above 32 points
    default_case();
    write_cal_settings();
    reg_wr(A_NPOINTS, 32'd33);
    cal_npoints = 33;
    run_calibration(1'b0, status);
    expect_status(status, 1'b0, 1'b1, ERR_POINTS, "NPOINTS 33");
    check_on = 1'b1;

    // repeated points
    if (load_case("cal_repeated")) begin
      check(case_code == ERR_PIVOT, $sformatf("cal_repeated expects code %0d", case_code));
      check(same_taps(case_taps, identity), "cal_repeated: the case file's remaining shadow set is not the identity set");
      write_cal_settings();
      random_taps(preset, 500, 1'b0);
      write_shadow(preset);
      run_calibration(1'b0, status);
      expect_status(status, 1'b0, 1'b1, case_code, "cal_repeated");
      expect_taps(A_SHADOW, preset, "cal_repeated preset shadow");
      expect_taps(A_ACTIVE, identity, "cal_repeated active, no swap");
      check_on = 1'b1;
    end

    // near-zero pivots passed on by a negative PIVOT_MIN
    if (load_case("cal_div_ovf")) begin
      check(case_code == ERR_DIV_OVF, $sformatf("cal_div_ovf expects code %0d", case_code));
      check(same_taps(case_taps, identity), "cal_div_ovf: the case file's remaining shadow set is not the identity set");
      write_cal_settings();
      random_taps(preset, 500, 1'b0);
      write_shadow(preset);
      run_calibration(1'b0, status);
      expect_status(status, 1'b0, 1'b1, case_code, "cal_div_ovf");
      expect_taps(A_SHADOW, preset, "cal_div_ovf preset shadow");
      expect_taps(A_ACTIVE, identity, "cal_div_ovf active, no swap");
      check_on = 1'b1;
    end

    // equal drive levels leave no level difference, so the reference beat is zero
    default_case();
    cal_level_lo = cal_level_hi;
    write_cal_settings();
    random_taps(preset, 500, 1'b0);
    write_shadow(preset);
    run_calibration(1'b0, status);
    expect_status(status, 1'b0, 1'b1, ERR_REF_ZERO, "LEVEL_LO equal to LEVEL_HI");
    expect_taps(A_SHADOW, preset, "REF_ZERO, shadow");
    expect_taps(A_ACTIVE, identity, "REF_ZERO, active (no swap)");
    check_on = 1'b1;

    // a refused START replaces the error code
    reg_wr(A_NPOINTS, 32'd33);
    run_calibration(1'b0, status);
    expect_status(status, 1'b0, 1'b1, ERR_POINTS, "START refused after REF_ZERO (interface 2.2)");
    check_on = 1'b1;

    // collisions during a calibration
    default_case();
    write_cal_settings();
    random_taps(preset, 500, 1'b0);
    write_shadow(preset);
    check_on = 1'b0;
    reg_wr(A_CTRL, C_START | C_SWAP | C_AUTO_SWAP);
    reg_rd(A_STATUS, status);
    check(status[0] === 1'b1 && status[2] === 1'b0,
          $sformatf("START with SWAP: STATUS 0x%08h, expected BUSY and ERROR cleared (interface 2.3)", status));
    expect_taps(A_ACTIVE, identity, "START with SWAP: active set");
    guard = 0;
    point = 0;
    while (point < 1 && guard < 2000) begin
      repeat (20) @(posedge clk_ctrl);
      reg_rd(A_STATUS, status);
      point = int'(status[12:8]);
      guard++;
    end
    check(status[0] === 1'b1 && point >= 1, $sformatf("calibration did not reach point 1, STATUS 0x%08h", status));
    reg_wr(A_CTRL, C_START | C_AUTO_SWAP);
    reg_rd(A_STATUS, status);
    check(status[0] === 1'b1 && int'(status[12:8]) >= point,
          $sformatf("START while BUSY was not ignored: STATUS 0x%08h, point was %0d (interface 2.3)", status, point));
    reg_wr(A_CTRL, C_SWAP | C_AUTO_SWAP);
    expect_taps(A_ACTIVE, identity, "SWAP while BUSY ignored");
    reg_wr(A_SHADOW, 32'(preset[0] ^ 32'h555));
    reg_expect(A_SHADOW, 32'(preset[0]), "shadow tap write while BUSY ignored");
    reg_wr(A_CTRL, C_ABORT | C_AUTO_SWAP);
    wait_idle(status, 4);
    expect_status(status, 1'b0, 1'b1, ERR_ABORT, "ABORT during a calibration");
    expect_taps(A_SHADOW, preset, "after ABORT, shadow");
    expect_taps(A_ACTIVE, identity, "after ABORT, active");
    steps(16);
    stream_match = 0;
    stream_total = 0;
    check_on = 1'b1;
    steps(200);
    check(stream_total > 150 && stream_match == stream_total,
          $sformatf("stream after ABORT: %0d of %0d samples matched", stream_match, stream_total));

    // ABORT while idle leaves STATUS as it is
    reg_wr(A_CTRL, C_ABORT | C_AUTO_SWAP);
    reg_rd(A_STATUS, data);
    check(data === status, $sformatf("ABORT while idle changed STATUS from 0x%08h to 0x%08h (interface 2.3)", status, data));
  endtask

  // ==========================================================================
  // regport
  // ==========================================================================
  task automatic test_regport();
    logic [31:0] model [256];
    logic [31:0] data;
    logic [31:0] value;
    int          taps [NTAP];
    logic [7:0]  addr;

    reg_gap_max = 6;
    check_reset_values("reset value");
    for (int a = 0; a < 256; a++)
      model[a] = reset_value(8'(a));

    // read and write of every writable register
    for (int round = 0; round < 3; round++) begin
      for (int a = A_NPOINTS; a <= A_PIVOT_MIN; a++) begin
        value = rnd();
        reg_wr(8'(a), value);
        model[a] = value & rw_mask(8'(a));
      end
      for (int k = 0; k < NTAP; k++) begin
        value = rnd();
        addr  = tap_addr(A_SHADOW, k);
        reg_wr(addr, value);
        model[addr] = 32'($signed(value[11:0]));
        tap_shadow[k] = int'($signed(value[11:0]));
      end
      value = rnd() & ~32'h7;
      reg_wr(A_CTRL, value);
      model[A_CTRL] = value & C_AUTO_SWAP;
      for (int a = 0; a < 256; a++)
        if (is_mapped(8'(a)))
          reg_expect(8'(a), model[a], "read after write");
    end

    // read-only registers ignore writes
    reg_wr(A_ID, 32'hFFFF_FFFF);
    reg_wr(A_STATUS, 32'hFFFF_FFFF);
    for (int k = 0; k < NTAP; k++)
      reg_wr(tap_addr(A_ACTIVE, k), rnd());
    for (int a = 0; a < 256; a++)
      if (!is_mapped(8'(a)))
        reg_wr(8'(a), rnd());
    for (int a = 0; a < 256; a++)
      reg_expect(8'(a), model[a], "after writes to read-only and unmapped addresses");

    // SWAP while idle copies the shadow set at once
    swap_now(model[A_CTRL][3]);
    for (int k = 0; k < NTAP; k++)
      model[tap_addr(A_ACTIVE, k)] = model[tap_addr(A_SHADOW, k)];
    for (int k = 0; k < NTAP; k++)
      reg_expect(tap_addr(A_ACTIVE, k), model[tap_addr(A_ACTIVE, k)], "active after SWAP");

    // Requests raised early: one cycle after reg_req falls, in the cycle
    // that reg_ack is seen low, or one cycle later. The sample side may
    // still hold its acknowledge, so the front end must wait for it.
    for (int round = 0; round < 9; round++) begin
      int guard;
      value = rnd() & 32'hFF_FFFF;
      @(posedge clk_ctrl);
      #1.0;
      reg_write = 1'b1;
      reg_addr  = A_BEAT;
      reg_wdata = value;
      reg_req   = 1'b1;
      guard = 0;
      while (reg_ack !== 1'b1 && guard < 400) begin
        @(posedge clk_ctrl);
        #1.0;
        guard++;
      end
      reg_req   = 1'b0;
      reg_wdata = rnd();
      if (round % 3 == 0) begin
        @(posedge clk_ctrl);
        #1.0;
      end else begin
        while (reg_ack !== 1'b0 && guard < 400) begin
          @(posedge clk_ctrl);
          #1.0;
          guard++;
        end
        if (round % 3 == 2) begin
          @(posedge clk_ctrl);
          #1.0;
        end
      end
      reg_write = 1'b0;
      reg_addr  = A_BEAT;
      reg_req   = 1'b1;
      while (reg_ack !== 1'b0 && guard < 400) begin
        @(posedge clk_ctrl);
        #1.0;
        guard++;
      end
      while (reg_ack !== 1'b1 && guard < 400) begin
        @(posedge clk_ctrl);
        #1.0;
        guard++;
      end
      check(guard < 400, "early request was lost (interface 2.1)");
      data = reg_rdata;
      reg_req = 1'b0;
      check(data === value, $sformatf("early read of BEAT returned 0x%08h, expected 0x%08h (interface 2.1)", data, value));
      guard = 0;
      while (reg_ack !== 1'b0 && guard < 400) begin
        @(posedge clk_ctrl);
        #1.0;
        guard++;
      end
      model[A_BEAT] = value;
    end

    // random traffic
    for (int count = 0; count < 150; count++) begin
      addr = 8'(rnd_range(A_NPOINTS, A_PIVOT_MIN));
      if (rnd() % 2 == 0) begin
        value = rnd();
        reg_wr(addr, value);
        model[addr] = value & rw_mask(addr);
      end else begin
        reg_expect(addr, model[addr], "random traffic");
      end
    end
    for (int a = 0; a < 256; a++)
      reg_expect(8'(a), model[a], "final sweep");

    // scan mode bypasses the reset synchronizers, and registers still answer
    check_on  = 1'b0;
    scan_mode = 1'b1;
    steps(4);
    reg_expect(A_FSTART, model[A_FSTART], "read with scan_mode 1");
    sample_reset_pulse(RESET_NS);
    reg_expect(A_FSTART, reset_value(A_FSTART), "first access after a sample reset with scan_mode 1");
    scan_mode = 1'b0;
    steps(4);
    check_on = 1'b1;
    steps(16);
    reg_expect(A_ID, reset_value(A_ID), "after scan_mode falls");
  endtask

  // ==========================================================================
  // reset_sample
  // ==========================================================================
  task automatic test_reset_sample();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] value;
    real         offset;

    reg_gap_max = 0;
    stim_mode   = 1;

    // in each cycle of a read and of a write, mid-stream
    for (int write = 0; write < 2; write++) begin
      int done_before;
      int held_over;
      done_before = 0;
      held_over   = 0;
      for (int k = 0; k < 20; k++) begin
        value = (rnd() & 32'hFF_FFFF) | 32'h1;
        reg_wr(A_FSTART, value);
        reg_expect(A_FSTART, value, "before the sample reset");
        offset = 2.0 + CTRL_NS * real'(k) / 2.0 + 0.77 * real'(k % 5);
        fork
          begin
            @(posedge clk_ctrl);
            #(1.0 + offset);
            sample_reset_pulse(RESET_NS);
          end
          begin
            if (write == 1)
              reg_xfer(1'b1, A_FSTART, 32'h00AB_CDEF, data);
            else
              reg_xfer(1'b0, A_FSTART, 32'h0, data);
          end
        join
        if (ack_seen_ns < sample_reset_ns)
          done_before++;
        else
          held_over++;
        if (write == 0) begin
          if (ack_seen_ns < sample_reset_ns)
            check(data === value, $sformatf("read acknowledged before the reset (offset %0.1f ns) returned 0x%08h, expected 0x%08h",
                                            offset, data, value));
          else
            check(data === 32'h020000, $sformatf("read held over the reset (offset %0.1f ns) returned 0x%08h, expected the reset value 0x00020000 (specification 9)",
                                                 offset, data));
          reg_expect(A_FSTART, 32'h020000, $sformatf("FSTART after a reset during a read, offset %0.1f ns", offset));
        end else begin
          if (ack_seen_ns < sample_reset_ns)
            reg_expect(A_FSTART, 32'h020000, $sformatf("write acknowledged before the reset (offset %0.1f ns) must not be repeated (specification 9)", offset));
          else
            reg_expect(A_FSTART, 32'h00AB_CDEF, $sformatf("write held over the reset (offset %0.1f ns) must be carried out (specification 9)", offset));
        end
      end
      check(done_before > 0 && held_over > 0,
            $sformatf("%s sweep reached %0d transfers done before the reset and %0d held over it, expected both",
                      write ? "write" : "read", done_before, held_over));
    end

    // a reset alone, then an access in the first cycle after it
    steps(50);
    reg_wr(A_NPOINTS, 32'd20);
    sample_reset_pulse(RESET_NS);
    reg_expect(A_NPOINTS, 32'd8, "first access after the sample reset");
    steps(30);

    // START acknowledged, request held over the reset: no calibration
    default_case();
    write_cal_settings();
    check_on = 1'b0;
    @(posedge clk_ctrl);
    #1.0;
    reg_write = 1'b1;
    reg_addr  = A_CTRL;
    reg_wdata = C_START | C_AUTO_SWAP;
    reg_req   = 1'b1;
    wait (reg_ack === 1'b1);
    repeat (2) @(posedge clk_ctrl);
    #1.0;
    sample_reset_pulse(RESET_NS);
    repeat (12) @(posedge clk_ctrl);
    #1.0;
    check(reg_ack === 1'b1, "acknowledged request: reg_ack fell while reg_req was held over the sample reset (specification 9)");
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    steps(20);
    reg_rd(A_STATUS, status);
    check(status === 32'h0, $sformatf("acknowledged START repeated after the sample reset: STATUS 0x%08h (specification 9)", status));
    steps(16);
    check_on = 1'b1;
    steps(100);

    // START not yet acknowledged: carried out once after the reset
    write_cal_settings();
    check_on = 1'b0;
    fork
      begin
        @(posedge clk_ctrl);
        #3.0;
        sample_reset_pulse(RESET_NS);
      end
      reg_wr(A_CTRL, C_START | C_AUTO_SWAP);
    join
    cal_npoints = 8;
    check(ack_seen_ns > sample_reset_ns, "START was acknowledged before the reset, so this case was not reached");
    reg_rd(A_STATUS, status);
    check(status[0] === 1'b1, $sformatf("START held over the sample reset was not carried out: STATUS 0x%08h (specification 9)", status));
    reg_wr(A_CTRL, C_ABORT | C_AUTO_SWAP);
    wait_idle(status, 4);
    expect_status(status, 1'b0, 1'b1, ERR_ABORT, "ABORT after the held START");
    steps(16);
    check_on = 1'b1;
    steps(200);
    check(out_errors == 0, $sformatf("%0d output samples wrong around sample resets", out_errors));
  endtask

  // ==========================================================================
  // reset_ctrl
  // ==========================================================================
  task automatic test_reset_ctrl();
    logic [31:0] data;
    logic [31:0] ctrl;
    logic [31:0] old_tap;
    logic [31:0] new_tap;
    logic [31:0] marker;
    int          taps [NTAP];
    int          held [NTAP];
    real         offset;
    bit          acked;

    reg_gap_max = 0;
    stim_mode   = 1;

    for (int target = 0; target < 2; target++) begin
      int written;
      int dropped;
      written = 0;
      dropped = 0;
      for (int k = 0; k < 14; k++) begin
        marker = rnd() & 32'hFF_FFFF;
        reg_wr(A_FSTEP, marker);
        if (target == 0) begin
          old_tap = 32'($signed(12'(rnd())));
          new_tap = 32'($signed(~old_tap[11:0]));
          reg_wr(A_SHADOW + 8'(k % TAPS), old_tap);
        end else begin
          random_taps(taps, 2047, 1'b1);
          write_shadow(taps);
          reg_wr(A_CTRL, C_AUTO_SWAP);
          held = tap_active;
          tap_new = tap_shadow;
          swap_pending = 1'b1;
        end
        offset = 2.0 + CTRL_NS * real'(k) / 2.0 + 0.61 * real'(k % 7);
        fork
          begin
            @(posedge clk_ctrl);
            #(1.0 + offset);
            ctrl_reset_pulse(RESET_NS);
          end
          begin
            if (target == 0)
              reg_xfer(1'b1, A_SHADOW + 8'(k % TAPS), new_tap, data);
            else
              reg_xfer(1'b1, A_CTRL, C_SWAP, data);
          end
        join
        acked = !xfer_aborted;

        // the first access after the reset ends
        reg_expect(A_FSTEP, marker, $sformatf("first access after the control reset, offset %0.1f ns", offset));

        if (target == 0) begin
          reg_rd(A_SHADOW + 8'(k % TAPS), data);
          if (data === new_tap)
            written++;
          else
            dropped++;
          check(data === new_tap || (!acked && data === old_tap),
                $sformatf("shadow tap after a control reset at offset %0.1f ns: 0x%08h, expected old 0x%08h or new 0x%08h%s (specification 9)",
                          offset, data, old_tap, new_tap, acked ? ", and the write was acknowledged" : ""));
        end else begin
          reg_rd(A_CTRL, ctrl);
          steps(20);
          if (ctrl === 32'h0)
            written++;
          else
            dropped++;
          if (ctrl === 32'h0) begin
            check(!swap_pending, $sformatf("CTRL write done at offset %0.1f ns but its SWAP did not reach the output", offset));
            expect_taps(A_ACTIVE, tap_shadow, "CTRL write done, SWAP done");
          end else begin
            check(ctrl === C_AUTO_SWAP && !acked,
                  $sformatf("CTRL after a control reset at offset %0.1f ns: 0x%08h%s (specification 9)", offset, ctrl,
                            acked ? ", though the write was acknowledged" : ""));
            check(swap_pending, $sformatf("CTRL write not done at offset %0.1f ns but the active set changed", offset));
            swap_pending = 1'b0;
            expect_taps(A_ACTIVE, held, "CTRL write not done, no SWAP");
          end
          reg_wr(A_CTRL, C_AUTO_SWAP);
        end
      end
      check(written > 0 && dropped > 0,
            $sformatf("%s sweep: %0d writes completed and %0d not performed, expected both outcomes",
                      target ? "CTRL" : "shadow tap", written, dropped));
    end
    check(out_errors == 0, $sformatf("%0d output samples wrong around control resets", out_errors));

    // a running calibration goes on through a control reset
    if (load_case("cal_basic")) begin
      logic [31:0] status;
      write_cal_settings();
      check_on = 1'b0;
      reg_wr(A_CTRL, C_START | C_AUTO_SWAP);
      steps(5000);
      ctrl_reset_pulse(RESET_NS);
      reg_rd(A_STATUS, status);
      check(status[0] === 1'b1, $sformatf("calibration stopped by the control reset: STATUS 0x%08h (specification 9)", status));
      wait_idle(status, 40);
      expect_status(status, 1'b1, 1'b0, 0, "calibration across a control reset");
      expect_taps(A_SHADOW, case_taps, "calibration across a control reset, shadow");
      expect_taps(A_ACTIVE, case_taps, "calibration across a control reset, active");
    end

    // request held through a control reset, timed from the release
    // The front end leaves reset at the second clk_ctrl edge after
    // rst_ctrl_n rises and takes the request at the third. The request
    // crosses on two clk_sample edges and is acknowledged at the third, and
    // the acknowledge crosses on two clk_ctrl edges and sets reg_ack at the
    // third. Several releases meet the sample clock at other phases.
    for (int trial = 0; trial < 6; trial++) begin
      real ack_ns;
      real expected_ns;
      @(posedge clk_ctrl);
      #(2.0 + 3.3 * real'(trial));
      rst_ctrl_n    = 1'b0;
      ctrl_in_reset = 1'b1;
      ctrl_reset_epoch++;
      reg_write = 1'b0;
      reg_addr  = A_ID;
      reg_req   = 1'b1;
      #(RESET_NS);
      rst_ctrl_n = 1'b1;
      ack_ns      = -1.0;
      expected_ns = 0.0;
      fork
        begin
          @(posedge reg_ack);
          ack_ns = $realtime;
        end
        begin
          repeat (3) @(posedge clk_ctrl);
          repeat (3) @(posedge clk_sample);
          repeat (3) @(posedge clk_ctrl);
          expected_ns = $realtime;
        end
        begin
          @(negedge clk_ctrl);
          ctrl_in_reset = 1'b0;
        end
      join
      check(ack_ns == expected_ns,
            $sformatf("request held through a control reset acknowledged at %0.3f ns, expected %0.3f ns (specification 9)",
                      ack_ns, expected_ns));
      @(posedge clk_ctrl);
      #1.0;
      check(reg_rdata === reset_value(A_ID), $sformatf("read held through a control reset returned 0x%08h", reg_rdata));
      reg_req = 1'b0;
      repeat (4) @(posedge clk_ctrl);
      #1.0;
      check(reg_ack === 1'b0, "reg_ack still high after the held request was dropped (interface 2.1)");
    end
  endtask

  // ==========================================================================
  // reset_both
  // ==========================================================================
  task automatic test_reset_both();
    logic [31:0] data;
    int          taps [NTAP];
    int          kind;
    logic [7:0]  addr;

    reg_gap_max = 2;
    stim_mode   = 1;

    // random start state
    for (int count = 0; count < 30; count++) begin
      kind = int'(rnd() % 6);
      if (kind == 0) begin
        random_taps(taps, 2047, rnd() % 2 == 0);
        write_shadow(taps);
      end else if (kind == 1) begin
        swap_now(1'b1);
      end else begin
        addr = 8'(rnd_range(A_NPOINTS, A_PIVOT_MIN));
        if (addr == A_NPOINTS)
          reg_wr(addr, 32'(rnd_range(TAPS, 12)));
        else if (addr == A_CAP_DELAY)
          reg_wr(addr, 32'(rnd_range(20, 300)));
        else
          reg_wr(addr, rnd());
      end
    end
    if (rnd() % 2 == 0) begin
      check_on = 1'b0;
      reg_wr(A_CTRL, C_START | C_AUTO_SWAP);
    end
    steps(rnd_range(0, 3000));

    fork
      begin
        @(posedge clk_ctrl);
        #(1.37 + real'(rnd() % 200));
        both_reset_pulse(RESET_NS);
      end
      begin
        if (rnd() % 2 == 0)
          reg_xfer(1'b1, 8'(rnd_range(A_FSTART, A_PIVOT_MIN)), rnd(), data);
        else
          reg_xfer(1'b0, A_STATUS, 32'h0, data);
      end
    join
    check_on = 1'b1;
    steps(16);

    check_reset_values("after both resets");
    stream_match = 0;
    stream_total = 0;
    steps(500);
    check(stream_total > 450 && stream_match == stream_total,
          $sformatf("identity stream after both resets: %0d of %0d samples matched", stream_match, stream_total));
    random_taps(taps, 800, 1'b0);
    write_shadow(taps);
    swap_now(1'b1);
    expect_taps(A_ACTIVE, taps, "active after SWAP following both resets");
    steps(300);
    check(out_errors == 0, $sformatf("%0d output samples wrong around both resets", out_errors));
  endtask

  // ==========================================================================
  // bist
  // ==========================================================================
  task automatic test_bist();
    logic [31:0] words [6][4];
    int          addrs [6][4];
    logic [31:0] status;
    int          identity [NTAP];
    int          preset [NTAP];
    int          depth;
    int          window_addr [4];
    logic [31:0] window_old [4];
    logic [31:0] window_new [4];
    string       window_name [4];

    identity_set(identity);
    bist_enable(1'b1);

    // four words in each SRAM, at both ends of its range
    for (int sel = 0; sel < 6; sel++) begin
      depth = (sel < 2) ? 256 : 512;
      addrs[sel][0] = 0;
      addrs[sel][1] = depth - 1;
      addrs[sel][2] = rnd_range(1, depth / 2 - 1);
      addrs[sel][3] = rnd_range(depth / 2, depth - 2);
      for (int w = 0; w < 4; w++) begin
        words[sel][w] = rnd();
        bist_write(sel, addrs[sel][w], words[sel][w], 32'hFFFF_FFFF);
      end
    end
    for (int sel = 0; sel < 6; sel++)
      for (int w = 0; w < 4; w++)
        bist_read_check(sel, addrs[sel][w], words[sel][w], "read back");

    // one word at each single address bit, so that no two address bits alias
    for (int sel = 0; sel < 6; sel++) begin
      logic [31:0] walk [10];
      depth = (sel < 2) ? 256 : 512;
      for (int bit_index = 0; (1 << bit_index) < depth; bit_index++) begin
        walk[bit_index] = rnd();
        bist_write(sel, 1 << bit_index, walk[bit_index], 32'hFFFF_FFFF);
      end
      for (int bit_index = 0; (1 << bit_index) < depth; bit_index++)
        bist_read_check(sel, 1 << bit_index, walk[bit_index], $sformatf("address walk, bit %0d", bit_index));
      bist_read_check(sel, addrs[sel][0], words[sel][0], "address walk, word 0");
    end

    // back-to-back reads pin the latency to exactly four clocks
    for (int sel = 0; sel < 6; sel++) begin
      bist_drive_read(sel, addrs[sel][0]);
      steps(1);
      bist_drive_read(sel, addrs[sel][1]);
      steps(1);
      bist_idle();
      steps(3);
      check(bist_rdata === words[sel][0], $sformatf("SRAM %0d: first of two reads gave 0x%08h at edge e + 4, expected 0x%08h (interface 3)",
                                                    sel, bist_rdata, words[sel][0]));
      steps(1);
      check(bist_rdata === words[sel][1], $sformatf("SRAM %0d: second of two reads gave 0x%08h at edge e + 4, expected 0x%08h (interface 3)",
                                                    sel, bist_rdata, words[sel][1]));
    end

    // bit mask
    for (int sel = 0; sel < 6; sel++) begin
      bist_write(sel, addrs[sel][2], 32'h0000_0000, 32'h0000_FFFF);
      words[sel][2] = words[sel][2] & 32'hFFFF_0000;
      bist_read_check(sel, addrs[sel][2], words[sel][2], "masked write");
    end

    // solver SRAMs decode bist_addr[7:0] only
    for (int sel = 0; sel < 2; sel++) begin
      words[sel][3] = rnd();
      bist_write(sel, addrs[sel][3] + 256, words[sel][3], 32'hFFFF_FFFF);
      bist_read_check(sel, addrs[sel][3], words[sel][3], "address bit 8 on a solver SRAM");
    end

    // selects 6 and 7 reach no SRAM
    for (int sel = 6; sel < 8; sel++)
      for (int w = 0; w < 4; w++)
        bist_write(sel, addrs[0][w], rnd(), 32'hFFFF_FFFF);
    for (int sel = 0; sel < 6; sel++)
      for (int w = 0; w < 4; w++)
        bist_read_check(sel, addrs[sel][w], words[sel][w], "after writes with select 6 and 7");

    // accesses next to a change of bist_en
    // Inputs driven here are sampled at the next edge. On the falling edge
    // the clock before is performed and the change and the two clocks after
    // it are dropped. On the rising edge the same three are dropped and the
    // first clock after them is performed.
    window_name = '{"before", "in", "one clock after", "two clocks after"};
    for (int slot = 0; slot < 4; slot++) begin
      window_addr[slot] = 100 + 7 * slot;
      window_old[slot]  = rnd();
      window_new[slot]  = ~window_old[slot];
      bist_write(2, window_addr[slot], window_old[slot], 32'hFFFF_FFFF);
      bist_write(3, window_addr[slot], window_old[slot], 32'hFFFF_FFFF);
    end
    bist_write(3, window_addr[3] + 1, window_old[3], 32'hFFFF_FFFF);
    steps(3);
    bist_drive_write(2, window_addr[0], window_new[0], 32'hFFFF_FFFF);
    steps(1);
    bist_en = 1'b0;
    for (int slot = 1; slot < 4; slot++) begin
      bist_drive_write(2, window_addr[slot], window_new[slot], 32'hFFFF_FFFF);
      steps(1);
    end
    bist_idle();
    steps(6);
    bist_drive_write(3, window_addr[0], window_new[0], 32'hFFFF_FFFF);
    steps(1);
    bist_en = 1'b1;
    for (int slot = 1; slot < 4; slot++) begin
      bist_drive_write(3, window_addr[slot], window_new[slot], 32'hFFFF_FFFF);
      steps(1);
    end
    bist_drive_write(3, window_addr[3] + 1, window_new[3], 32'hFFFF_FFFF);
    steps(1);
    bist_idle();
    steps(4);
    bist_read_check(2, window_addr[0], window_new[0], "write in the clock before bist_en falls must be performed");
    for (int slot = 1; slot < 4; slot++)
      bist_read_check(2, window_addr[slot], window_old[slot],
                      $sformatf("write %s the clock of bist_en falling must be dropped", window_name[slot]));
    bist_read_check(3, window_addr[0], window_old[0], "write with bist_en low before it rises must not reach the SRAM");
    for (int slot = 1; slot < 4; slot++)
      bist_read_check(3, window_addr[slot], window_old[slot],
                      $sformatf("write %s the clock of bist_en rising must be dropped", window_name[slot]));
    bist_read_check(3, window_addr[3] + 1, window_new[3], "write 3 clocks after the clock of bist_en rising must be performed");
    bist_enable(1'b0);

    // bist_en raised during a calibration
    default_case();
    write_cal_settings();
    random_taps(preset, 500, 1'b0);
    write_shadow(preset);
    check_on = 1'b0;
    reg_wr(A_CTRL, C_START | C_AUTO_SWAP);
    steps(3000);
    reg_rd(A_STATUS, status);
    check(status[0] === 1'b1, $sformatf("calibration not running before bist_en: STATUS 0x%08h", status));
    bist_enable(1'b1);
    wait_idle(status, 4);
    expect_status(status, 1'b0, 1'b1, ERR_BIST, "bist_en during a calibration");
    expect_taps(A_SHADOW, preset, "after the BIST abort, shadow");
    expect_taps(A_ACTIVE, identity, "after the BIST abort, active (no swap)");

    // START while bist_en is high, after another error code
    bist_enable(1'b0);
    reg_wr(A_NPOINTS, 32'd33);
    reg_wr(A_CTRL, C_START | C_AUTO_SWAP);
    wait_idle(status, 4);
    expect_status(status, 1'b0, 1'b1, ERR_POINTS, "NPOINTS 33 after the BIST abort");
    reg_wr(A_NPOINTS, 32'(cal_npoints));
    bist_enable(1'b1);
    reg_wr(A_CTRL, C_START | C_AUTO_SWAP);
    steps(20);
    wait_idle(status, 4);
    expect_status(status, 1'b0, 1'b1, ERR_BIST, "START while bist_en is high");
    expect_taps(A_ACTIVE, identity, "after START under BIST, active");

    // the SRAMs still answer the BIST port, but not while scan_mode is 1
    bist_write(5, 17, 32'hA5C3_0F96, 32'hFFFF_FFFF);
    bist_read_check(5, 17, 32'hA5C3_0F96, "after the BIST abort");
    scan_mode = 1'b1;
    steps(3);
    bist_write(5, 17, 32'h5A3C_F069, 32'hFFFF_FFFF);
    steps(3);
    scan_mode = 1'b0;
    steps(3);
    bist_read_check(5, 17, 32'hA5C3_0F96, "write with scan_mode 1 must not be performed (specification 10)");
    bist_enable(1'b0);
    steps(16);
    stream_match = 0;
    stream_total = 0;
    check_on = 1'b1;
    steps(200);
    check(stream_total > 150 && stream_match == stream_total,
          $sformatf("stream after the BIST abort: %0d of %0d samples matched", stream_match, stream_total));
  endtask

  // ==========================================================================
  // sat
  // ==========================================================================
  // Q result Q + I / 2 of the sample at tap 2, rounded half up
  function automatic void sum_taps(output int taps [NTAP]);
    for (int k = 0; k < NTAP; k++)
      taps[k] = 0;
    taps[2]        = 1024;
    taps[TAPS + 2] = 512;
  endfunction

  task automatic expect_sat(input bit value, input logic [31:0] others, input string what);
    logic [31:0] status;
    reg_rd(A_STATUS, status);
    check(status === (others | (value ? S_SAT : 32'h0)),
          $sformatf("%s: STATUS 0x%08h, expected SAT %0d (interface 2.2)", what, status, value));
    if (sat_read_known())
      check(sat_read_value() == value, $sformatf("%s: the SAT model gives %0d", what, sat_read_value()));
  endtask

  // The swap is seen on outputs that differ between the sets, which a
  // held zero input does not give.
  task automatic swap_in(input int taps [NTAP], input bit auto_swap);
    stim_mode = 2;
    write_shadow(taps);
    swap_now(auto_swap);
    stim_mode = 0;
    steps(12);
  endtask

  task automatic clear_sat(input string what);
    reg_wr(A_CTRL, C_SAT_CLEAR | C_AUTO_SWAP);
    expect_sat(1'b0, 32'h0, what);
  endtask

  // One clipping sample, then the held input
  task automatic clip_once(input int value_i, input int value_q);
    steps(1);
    clip_i     = value_i;
    clip_q     = value_q;
    clip_drive = cyc + 1;
    steps(12);
  endtask

  // Access whose request the front end takes at a clk_ctrl edge chosen
  // ahead, with one clipping sample that leaves the output register at
  // offset edges from the edge of the access.
  task automatic timed_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input int offset,
                              input int value_i, input int value_q, output logic [31:0] rdata);
    real         raise_ns;
    real         take_ns;
    real         first_ns;
    real         ack_ns;
    int          ahead;
    int          guard;
    int unsigned access_edge;

    // A clk_ctrl edge 0.5 ns or more from every clk_sample edge, so that the
    // synchronizer's first edge is certain.
    steps(1);
    raise_ns = last_ctrl_ns + CTRL_NS * $ceil((last_sample_ns + 16.0 * period_ns - last_ctrl_ns) / CTRL_NS);
    forever begin
      take_ns  = raise_ns + CTRL_NS;
      ahead    = int'($floor((take_ns - last_sample_ns) / period_ns)) + 1;
      first_ns = last_sample_ns + real'(ahead) * period_ns;
      if (first_ns - take_ns > 0.5 && take_ns - (first_ns - period_ns) > 0.5)
        break;
      raise_ns += CTRL_NS;
    end
    access_edge = sample_edges + 32'(ahead) + 2;
    timed_count++;
    if (timed_count == 1 || first_ns - take_ns < timed_lead_min)
      timed_lead_min = first_ns - take_ns;
    if (timed_count == 1 || first_ns - take_ns > timed_lead_max)
      timed_lead_max = first_ns - take_ns;
    clip_i      = value_i;
    clip_q      = value_q;
    clip_drive  = 32'(int'(access_edge) + offset - 8);

    // request
    while ($realtime < raise_ns - 0.01)
      @(posedge clk_ctrl);
    #1.0;
    check(reg_ack === 1'b0, "reg_ack high before a timed access");
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    @(posedge clk_ctrl);
    #1.0;
    check(xfer_edge == access_edge && !xfer_loose,
          $sformatf("timed access: edge %0d from the request, %0d planned", xfer_edge, access_edge));

    // acknowledge, three clk_ctrl edges after the front end took the request
    guard = 0;
    while (reg_ack !== 1'b1 && guard < 400) begin
      @(posedge clk_ctrl);
      #1.0;
      guard++;
    end
    ack_ns = last_ctrl_ns;
    check(ack_ns > take_ns + 3.0 * CTRL_NS - 0.01 && ack_ns < take_ns + 3.0 * CTRL_NS + 0.01,
          $sformatf("timed access: reg_ack rose at %0.3f ns, expected %0.3f ns, so its sample edge is not known",
                    ack_ns, take_ns + 3.0 * CTRL_NS));
    rdata   = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && guard < 800) begin
      @(posedge clk_ctrl);
      #1.0;
      guard++;
    end
    check(guard < 800, "timed access: handshake did not complete");
  endtask

  task automatic test_sat();
    int          taps [NTAP];
    int          identity [NTAP];
    int          clips [6][2];
    logic [31:0] data;
    logic [31:0] status;
    string       what;

    // Q + I / 2 rounds to 2048, 2049 and 3071, and to -2049 (twice, once
    // from a tie) and -3072
    clips = '{'{1, 2047}, '{3, 2047}, '{2047, 2047}, '{-2, -2048}, '{-3, -2048}, '{-2048, -2048}};
    reg_gap_max = 2;
    stim_mode   = 0;
    hold_i      = 0;
    hold_q      = 0;
    timed_count = 0;
    identity_set(identity);
    sum_taps(taps);
    swap_in(taps, 1'b1);
    expect_sat(1'b0, 32'h0, "from reset");

    // results at and within one LSB of each limit
    stim_mode    = 2;
    stream_match = 0;
    stream_total = 0;
    steps(600);
    stim_mode = 0;
    steps(10);
    check(stream_total > 550 && stream_match == stream_total,
          $sformatf("near-limit stream: %0d of %0d samples matched", stream_match, stream_total));
    expect_sat(1'b0, 32'h0, "results at a limit or within one LSB of it");

    // single clips at each limit, then held
    for (int k = 0; k < 6; k++) begin
      what = $sformatf("clip of I %0d Q %0d", clips[k][0], clips[k][1]);
      clip_once(clips[k][0], clips[k][1]);
      expect_sat(1'b1, 32'h0, what);
      steps(300);
      expect_sat(1'b1, 32'h0, {what, ", 300 clocks later"});
      reg_wr(A_CTRL, 32'hFFFF_FFEE);
      expect_sat(1'b1, 32'h0, {what, ", after a CTRL write with bit 4 at 0"});
      reg_expect(A_CTRL, C_AUTO_SWAP, "CTRL after a write with bit 4 at 0");
      reg_wr(A_CTRL, C_SAT_CLEAR);
      expect_sat(1'b0, 32'h0, {what, ", after SAT_CLEAR"});
      reg_expect(A_CTRL, 32'h0, "CTRL after SAT_CLEAR with AUTO_SWAP 0");
      reg_wr(A_CTRL, C_AUTO_SWAP);
    end

    // clipping streams, one limit at a time
    for (int k = 0; k < 6; k++) begin
      what   = $sformatf("stream of I %0d Q %0d", clips[k][0], clips[k][1]);
      hold_i = clips[k][0];
      hold_q = clips[k][1];
      steps(40);
      expect_sat(1'b1, 32'h0, what);
      reg_wr(A_CTRL, C_SAT_CLEAR | C_AUTO_SWAP);
      expect_sat(1'b1, 32'h0, {what, ", cleared while every result clips"});
      hold_i = 0;
      hold_q = 0;
      steps(12);
      clear_sat({what, ", cleared after it ends"});
    end
    reg_expect(A_CTRL, C_AUTO_SWAP, "CTRL after SAT_CLEAR, which reads 0");

    // reads sampled before and at the edge that sets SAT
    for (int round = 0; round < 3; round++) begin
      for (int offset = -3; offset <= 2; offset++) begin
        int pick;
        pick = (offset + 3 + round) % 6;
        timed_access(1'b0, A_STATUS, 32'h0, offset, clips[pick][0], clips[pick][1], data);
        check(data === (offset < 0 ? S_SAT : 32'h0),
              $sformatf("read at edge e of a clip leaving the output register at e %0s %0d: STATUS 0x%08h, expected SAT %0d (interface 2.2, specification 3.3)",
                        offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, data, offset < 0));
        steps(12);
        expect_sat(1'b1, 32'h0, "after the timed read");
        clear_sat("before the next timed read");
      end
    end

    // SAT_CLEAR near and in the clock of a clip
    for (int round = 0; round < 4; round++) begin
      for (int offset = -2; offset <= 1; offset++) begin
        int pick;
        pick = (offset + 2 + round) % 6;
        if (round % 2 == 1) begin
          clip_once(clips[5 - pick][0], clips[5 - pick][1]);
          expect_sat(1'b1, 32'h0, "set ahead of a timed clear");
        end
        timed_access(1'b1, A_CTRL, C_SAT_CLEAR | C_AUTO_SWAP, offset, clips[pick][0], clips[pick][1], data);
        steps(12);
        expect_sat(offset >= 0,
                   32'h0, $sformatf("clear at edge e of a clip leaving the output register at e %0s %0d%s (interface 2.3)",
                                    offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                                    round % 2 == 1 ? ", SAT set before" : ""));
        clear_sat("before the next timed clear");
      end
    end

    // a control reset alone leaves SAT, and a clip during it sets SAT
    clip_once(clips[0][0], clips[0][1]);
    ctrl_reset_pulse(RESET_NS);
    expect_sat(1'b1, 32'h0, "first access after the control reset");
    clear_sat("after the control reset");
    fork
      ctrl_reset_pulse(RESET_NS);
      clip_once(clips[3][0], clips[3][1]);
    join
    expect_sat(1'b1, 32'h0, "clip during the control reset");

    // a sample reset alone clears SAT, which then works again
    sample_reset_pulse(RESET_NS);
    expect_sat(1'b0, 32'h0, "first access after the sample reset");
    expect_taps(A_ACTIVE, identity, "active after the sample reset");
    swap_in(taps, 1'b1);
    clip_once(clips[4][0], clips[4][1]);
    expect_sat(1'b1, 32'h0, "clip after the sample reset");

    // results that clip while the sample reset is asserted
    clear_sat("before a clip within the sample reset");
    steps(1);
    clip_i     = clips[2][0];
    clip_q     = clips[2][1];
    clip_drive = cyc + 1;
    steps(5);
    sample_reset_pulse(RESET_NS);
    expect_sat(1'b0, 32'h0, "clip written while the sample reset is asserted");
    swap_in(taps, 1'b1);

    // SAT_CLEAR while BUSY, through identity taps, which cannot clip
    clip_once(clips[1][0], clips[1][1]);
    expect_sat(1'b1, 32'h0, "clip before the calibration");
    swap_in(identity, 1'b0);
    if (!load_case("cal_basic"))
      return;
    write_cal_settings();
    check_on = 1'b0;
    reg_wr(A_CTRL, C_START);
    steps(400);
    reg_rd(A_STATUS, status);
    check(status[3:0] === 4'b1001, $sformatf("STATUS 0x%08h before SAT_CLEAR, expected BUSY and SAT", status));
    reg_wr(A_CTRL, C_SAT_CLEAR);
    reg_rd(A_STATUS, status);
    check(status[3:0] === 4'b0001, $sformatf("SAT_CLEAR while BUSY: STATUS 0x%08h, expected BUSY without SAT (interface 2.3)", status));
    wait_idle(status, 40);
    expect_status(status, 1'b1, 1'b0, 0, "calibration after SAT_CLEAR while BUSY");
    check(status[3] === 1'b0, $sformatf("STATUS 0x%08h after a calibration through identity taps, expected SAT 0", status));
    expect_taps(A_SHADOW, case_taps, "shadow after a calibration with SAT_CLEAR while BUSY");
    expect_taps(A_ACTIVE, identity, "active after a calibration without AUTO_SWAP");
    steps(16);
    check_on = 1'b1;
    steps(16);
    reg_wr(A_CTRL, C_SAT_CLEAR | C_AUTO_SWAP);
    expect_sat(1'b0, status & ~S_SAT, "after the calibration");
    check(out_errors == 0, $sformatf("sat: %0d output samples wrong", out_errors));
    $display("timed accesses %0d, first clk_sample edge %0.3f to %0.3f ns after the clk_ctrl edge that takes them",
             timed_count, timed_lead_min, timed_lead_max);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    real started;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("trace=%d", trace_left));
    start_up();
    started = $realtime;
    if (test_name == "workload")
      test_workload();
    else if (test_name == "stream")
      test_stream();
    else if (test_name == "calibrate") begin
      // +case= takes case names separated by colons, run in turn
      string names;
      string name;
      int    from;
      if (!$value$plusargs("case=%s", names))
        names = "cal_basic";
      from = 0;
      for (int k = 0; k <= names.len(); k++) begin
        if (k == names.len() || names[k] == 8'h3A) begin
          name = names.substr(from, k - 1);
          from = k + 1;
          test_calibrate(name, k == names.len());
        end
      end
    end
    else if (test_name == "cal_errors")
      test_cal_errors();
    else if (test_name == "regport")
      test_regport();
    else if (test_name == "reset_sample")
      test_reset_sample();
    else if (test_name == "reset_ctrl")
      test_reset_ctrl();
    else if (test_name == "reset_both")
      test_reset_both();
    else if (test_name == "bist")
      test_bist();
    else if (test_name == "sat")
      test_sat();
    else
      fail($sformatf("unknown test %s", test_name));
    $display("run %s seed %0d: %0d sample clocks, %0.0f ns", test_name, seed, cyc, $realtime - started);
    finish_run();
  end

endmodule
