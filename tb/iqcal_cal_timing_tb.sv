// ============================================================================
// iqcal_cal_timing_tb.sv : calibration length and ABORT window
// ============================================================================
`timescale 1ns/1ps

module iqcal_cal_timing_tb;
  import iqc_pkg::TAPS;

  localparam int  NTAP       = 2 * TAPS;
  localparam int  HIST       = 64;
  localparam real CTRL_NS    = 25.0;
  localparam real RESET_NS   = 100.0;
  localparam real WATCH_NS   = 20.0e6;
  localparam int  ACK_WAIT   = 400;
  localparam int  PORT_EDGES = 3;
  localparam int  WINDOW     = 2 * TAPS + 2;

  localparam logic [7:0] A_CTRL      = 8'h01;
  localparam logic [7:0] A_STATUS    = 8'h02;
  localparam logic [7:0] A_NPOINTS   = 8'h03;
  localparam logic [7:0] A_ACTIVE    = 8'h10;
  localparam logic [7:0] A_SHADOW    = 8'h20;

  localparam logic [31:0] C_START     = 32'h1;
  localparam logic [31:0] C_ABORT     = 32'h2;
  localparam logic [31:0] C_SWAP      = 32'h4;
  localparam logic [31:0] C_AUTO_SWAP = 32'h8;
  localparam logic [3:0]  ERR_ABORT   = 4'd2;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic        clk_sample = 1'b0;
  logic        clk_ctrl = 1'b0;
  logic        rst_sample_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;
  logic [11:0] tx_in_i = '0;
  logic [11:0] tx_in_q = '0;
  logic [11:0] tx_out_i;
  logic [11:0] tx_out_q;
  logic [11:0] det_data = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        bist_en = 1'b0;
  logic [2:0]  bist_sel = '0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_wdata = '0;
  logic [31:0] bist_bm = '0;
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
  string test_name;
  string phase = "start";
  int    fail_count;
  int    check_count;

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

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================
  // The control clock is asynchronous to the sample clock. A steered write
  // stretches one low phase of it, so that the edge which takes the request
  // falls in a chosen sample clock.
  real period_ns = 0.0;
  real ctrl_rise_at = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("+period_ns is not given, so the bench has no sample period");
      finish_run();
    end
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    #1.37;
    forever begin
      clk_ctrl = 1'b1;
      #(CTRL_NS / 2.0);
      clk_ctrl = 1'b0;
      #(CTRL_NS / 2.0);
      if (ctrl_rise_at > $realtime)
        #(ctrl_rise_at - $realtime);
    end
  end

  initial begin
    #(WATCH_NS);
    fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, WATCH_NS));
    finish_run();
  end

  // ==========================================================================
  // Detector loop
  // ==========================================================================
  int loop_delay  = 5;
  int loop_g0     = 1075;
  int loop_g1     = -40;
  int loop_p0     = 35;
  int loop_offset = 100;
  int out_i [HIST];
  int out_q [HIST];
  int det_x [HIST];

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

  // ==========================================================================
  // Edge counter and solver watch
  // ==========================================================================
  // Edge n is the n-th rising edge of clk_sample. Values are read at the
  // falling edge after edge n, so a command register high there is taken
  // by the solver at edge n + 1.
  int unsigned edge_count;
  real         edge_time;
  real         edge_period;
  bit          busy_q;
  int unsigned busy_rise_edge;
  int unsigned busy_fall_edge;
  int          busy_rises;
  int          busy_falls;
  int unsigned start_edge;
  int          starts_taken;
  int unsigned abort_edge;
  int          aborts_taken;
  int unsigned request_edge;
  real         request_time;
  int          requests;

  initial begin
    edge_count  = 0;
    edge_time   = 0.0;
    edge_period = 0.0;
    for (int k = 0; k < HIST; k++) begin
      out_i[k] = 0;
      out_q[k] = 0;
      det_x[k] = 0;
    end
  end

  always @(posedge clk_sample) begin
    int slot;
    edge_count++;
    if (edge_count > 1)
      edge_period = $realtime - edge_time;
    edge_time = $realtime;
    #0.5;
    slot        = int'(edge_count % HIST);
    out_i[slot] = int'($signed(tx_out_i));
    out_q[slot] = int'($signed(tx_out_q));
    det_x[slot] = detector_sample(edge_count);
    det_data    = 12'(det_x[int'((edge_count + 1 - loop_delay) % HIST)]);
  end

  always @(negedge clk_sample) begin
    if (dut.cal_start === 1'b1) begin
      start_edge = edge_count + 1;
      starts_taken++;
    end
    if (dut.cal_abort === 1'b1) begin
      abort_edge = edge_count + 1;
      aborts_taken++;
    end
    if (busy_q !== 1'b1 && dut.solver_busy === 1'b1) begin
      busy_rise_edge = edge_count;
      busy_rises++;
    end
    if (busy_q === 1'b1 && dut.solver_busy !== 1'b1) begin
      busy_fall_edge = edge_count;
      busy_falls++;
    end
    busy_q = dut.solver_busy;
  end

  // The front end hands a request to the sample domain at this edge of
  // clk_ctrl; the next sample clock edge is the first to capture it.
  always @(posedge dut.port_req) begin
    request_edge = edge_count + 1;
    request_time = $realtime;
    requests++;
  end

  function automatic real time_of_edge(input int unsigned n);
    return edge_time + (real'(n) - real'(edge_count)) * edge_period;
  endfunction

  task automatic steps(input int count);
    repeat (count) @(posedge clk_sample);
    #1.0;
  endtask

  task automatic wait_until(input real at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // ==========================================================================
  // Register port master
  // ==========================================================================
  // The request is raised after a clk_ctrl edge, or, when steer_at is above
  // zero, taken by a clk_ctrl edge placed at that time.
  task automatic reg_xfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, input real steer_at);
    int guard;
    rdata = 32'hDEAD_BEEF;
    @(posedge clk_ctrl);
    #1.0;
    guard = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_ctrl);
      #1.0;
      guard++;
      if (guard > ACK_WAIT) begin
        fail($sformatf("reg_ack stuck high before a request to 0x%02h", addr));
        return;
      end
    end
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    if (steer_at > 0.0)
      ctrl_rise_at = steer_at;
    guard = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_ctrl);
      #1.0;
      guard++;
      if (guard > ACK_WAIT) begin
        fail($sformatf("no reg_ack for a %s of 0x%02h", write ? "write" : "read", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata   = reg_rdata;
    reg_req = 1'b0;
    guard   = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_ctrl);
      #1.0;
      guard++;
      if (guard > ACK_WAIT) begin
        fail($sformatf("reg_ack did not fall after a request to 0x%02h", addr));
        return;
      end
    end
    repeat (3) @(posedge clk_ctrl);
  endtask

  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_xfer(1'b1, addr, data, unused, 0.0);
  endtask

  task automatic reg_rd(input logic [7:0] addr, output logic [31:0] data);
    reg_xfer(1'b0, addr, 32'h0, data, 0.0);
  endtask

  // A CTRL write whose command the solver takes at edge target. The front
  // end's request must reach the sample side in the clock before edge
  // target - PORT_EDGES, so the steered clk_ctrl edge is placed 0.4 of a
  // period after edge target - PORT_EDGES - 1.
  task automatic steered_write(input logic [31:0] data, input int unsigned target);
    logic [31:0] unused;
    int          count;
    real         steer_at;
    steer_at = time_of_edge(target - PORT_EDGES - 1) + 0.4 * edge_period;
    wait_until(steer_at - 2.0 * CTRL_NS);
    count = requests;
    reg_xfer(1'b1, A_CTRL, data, unused, steer_at);
    check(requests == count + 1 && request_edge == target - PORT_EDGES,
          $sformatf("steered request first captured at edge %0d, planned %0d", request_edge, target - PORT_EDGES));
  endtask

  function automatic logic [7:0] tap_addr(input logic [7:0] base, input int k);
    return (k < TAPS) ? base + 8'(k) : base + 8'h08 + 8'(k - TAPS);
  endfunction

  task automatic write_taps(input logic [7:0] base, input int taps [NTAP]);
    for (int k = 0; k < NTAP; k++)
      reg_wr(tap_addr(base, k), 32'(taps[k]));
  endtask

  task automatic read_taps(input logic [7:0] base, output int taps [NTAP]);
    logic [31:0] word;
    for (int k = 0; k < NTAP; k++) begin
      reg_rd(tap_addr(base, k), word);
      taps[k] = int'($signed(word));
    end
  endtask

  function automatic string taps_text(input int taps [NTAP]);
    string text;
    text = "";
    for (int k = 0; k < NTAP; k++)
      text = {text, (k == 0) ? "" : " ", $sformatf("%0d", taps[k])};
    return text;
  endfunction

  // ==========================================================================
  // Configurations
  // ==========================================================================
  // Words 0 to 7 go to NPOINTS to PIVOT_MIN. Cases give the detector loop
  // and their taps; a derived configuration changes the point count, the
  // frequency step and the capture delay of a case.
  typedef struct {
    string       name;
    logic [31:0] words [8];
    int          loop [5];
    bit          has_taps;
    int          taps [NTAP];
  } setting_t;

  function automatic bit load_case(input string name, output setting_t setting);
    logic [31:0] case_words [64];
    int          fd;
    string       path;
    path        = {"tests/cases/", name, ".hex"};
    setting.name = name;
    for (int k = 0; k < 64; k++)
      case_words[k] = 32'h0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing, so its calibration cannot be timed", path));
      return 1'b0;
    end
    $fclose(fd);
    $readmemh(path, case_words);
    if (int'(case_words[14]) != TAPS || case_words[13] != 32'h0) begin
      fail($sformatf("case file %s: TAPS %0d and error %0d, expected TAPS %0d and a successful calibration",
                     path, case_words[14], case_words[13], TAPS));
      return 1'b0;
    end
    for (int k = 0; k < 8; k++)
      setting.words[k] = case_words[k];
    for (int k = 0; k < 5; k++)
      setting.loop[k] = int'(case_words[8 + k]);
    setting.has_taps = 1'b1;
    for (int k = 0; k < NTAP; k++)
      setting.taps[k] = int'(case_words[16 + k]);
    return 1'b1;
  endfunction

  function automatic setting_t derived(input setting_t base, input int points, input logic [23:0] step,
                                      input int delay);
    setting_t setting;
    setting          = base;
    setting.name     = $sformatf("%s with %0d points", base.name, points);
    setting.words[0] = 32'(points);
    setting.words[2] = 32'(step);
    setting.words[6] = 32'(delay);
    setting.has_taps = 1'b0;
    return setting;
  endfunction

  function automatic int points_of(input setting_t setting);
    return int'(setting.words[0]);
  endfunction

  function automatic int delay_of(input setting_t setting);
    return int'(setting.words[6][15:0]);
  endfunction

  // Calibration length in sample clocks
  function automatic longint expected_length(input int points, input int delay);
    longint capture;
    longint measurement;
    capture     = longint'(delay) + 2054;
    measurement = (capture > 2063) ? capture : 2063;
    return capture + (2 * points - 1) * measurement + 2062
           + points * (6 * TAPS * TAPS + 25 * TAPS + 104)
           + (8 * TAPS * TAPS * TAPS + 372 * TAPS * TAPS + 250 * TAPS - 6) / 3;
  endfunction

  // ==========================================================================
  // Calibration
  // ==========================================================================
  typedef struct {
    int unsigned start;
    int unsigned finish;
    longint      length;
    int unsigned abort_at;
    logic [31:0] status;
    int          shadow [NTAP];
    int          active [NTAP];
  } result_t;

  task automatic load_setting(input setting_t setting);
    for (int k = 0; k < 8; k++)
      reg_wr(A_NPOINTS + 8'(k), setting.words[k]);
    loop_delay  = setting.loop[0];
    loop_g0     = setting.loop[1];
    loop_g1     = setting.loop[2];
    loop_p0     = setting.loop[3];
    loop_offset = setting.loop[4];
  endtask

  // One calibration. START and ABORT are steered writes, so that neither
  // request can meet a sample clock edge. The ABORT is planned for the edge
  // abort_before clocks ahead of edge START + planned_length, and skipped
  // when abort_before is negative.
  task automatic calibrate(input setting_t setting, input int abort_before, input longint planned_length,
                           output result_t result, output bit ok);
    int          rises;
    int          falls;
    int          starts;
    int          aborts;
    int unsigned target;
    int          guard;
    longint      limit;

    ok     = 1'b0;
    rises  = busy_rises;
    falls  = busy_falls;
    starts = starts_taken;
    aborts = aborts_taken;
    limit  = 2 * expected_length(points_of(setting), delay_of(setting)) + 10000;

    target = edge_count + PORT_EDGES + 2 + int'(3.0 * CTRL_NS / edge_period);
    steered_write(C_START | C_AUTO_SWAP, target);
    if (busy_rises != rises + 1 || starts_taken != starts + 1) begin
      fail($sformatf("START gave %0d rises of BUSY and was taken %0d times", busy_rises - rises,
                     starts_taken - starts));
      return;
    end
    result.start = busy_rise_edge;
    check(start_edge == target && result.start == target,
          $sformatf("START taken at edge %0d and BUSY rose at edge %0d, planned %0d", start_edge, result.start,
                    target));

    if (abort_before >= 0) begin
      target = result.start + int'(planned_length) - abort_before;
      steered_write(C_ABORT | C_AUTO_SWAP, target);
    end

    guard = 0;
    while (busy_falls == falls && guard < limit) begin
      steps(1);
      guard++;
    end
    if (busy_falls != falls + 1) begin
      fail($sformatf("BUSY did not fall within %0d clocks of edge %0d (points %0d, delay %0d)", limit,
                     result.start, points_of(setting), delay_of(setting)));
      return;
    end
    result.finish = busy_fall_edge;
    result.length = longint'(result.finish) - longint'(result.start);
    if (abort_before >= 0) begin
      result.abort_at = abort_edge;
      check(aborts_taken == aborts + 1 && result.abort_at == target,
            $sformatf("ABORT taken %0d times, last at edge %0d, planned once at edge %0d", aborts_taken - aborts,
                      result.abort_at, target));
    end

    reg_rd(A_STATUS, result.status);
    read_taps(A_SHADOW, result.shadow);
    read_taps(A_ACTIVE, result.active);
    ok = 1'b1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Each configuration once, its length against the formula
  task automatic test_length();
    setting_t     basic;
    setting_t     second;
    setting_t     settings [$];
    result_t     result;
    bit          ok;
    longint      expected;

    if (!load_case("cal_basic", basic) || !load_case("cal_second", second))
      return;
    settings.push_back(basic);
    settings.push_back(second);
    settings.push_back(derived(basic, 8, 24'h1D4000, 64));
    settings.push_back(derived(basic, 5, 24'h334000, 0));
    settings.push_back(derived(basic, 32, 24'h06A000, 2061));

    foreach (settings[c]) begin
      phase = $sformatf("length of %s", settings[c].name);
      load_setting(settings[c]);
      calibrate(settings[c], -1, 0, result, ok);
      if (!ok)
        continue;
      expected = expected_length(points_of(settings[c]), delay_of(settings[c]));
      check(result.status[2:0] === 3'b010 && result.status[7:4] === 4'd0,
            $sformatf("STATUS 0x%08h at the end, expected DONE without ERROR", result.status));
      check(result.length == expected,
            $sformatf("calibration length %0d clocks, expected %0d (points %0d, delay %0d)", result.length,
                      expected, points_of(settings[c]), delay_of(settings[c])));
      if (settings[c].has_taps)
        check(result.shadow == settings[c].taps,
              $sformatf("shadow taps %s, expected %s", taps_text(result.shadow), taps_text(settings[c].taps)));
      $display("length: points %2d, delay %4d: START at edge %0d, BUSY falls at edge %0d, %0d clocks, formula %0d (%s)",
               points_of(settings[c]), delay_of(settings[c]), result.start, result.finish, result.length, expected,
               settings[c].name);
    end
  endtask

  // ABORT taken in each of the last 2 TAPS + 2 clocks, in the clock before
  // them and in a few earlier ones
  task automatic test_abort_window();
    setting_t basic;
    result_t reference;
    result_t result;
    bit      ok;
    longint  expected;
    int      offsets [$];
    int      marker_shadow [NTAP];
    int      marker_active [NTAP];
    bit      taken;
    string   where;

    if (!load_case("cal_basic", basic))
      return;
    load_setting(basic);
    expected = expected_length(points_of(basic), delay_of(basic));

    phase = "reference calibration";
    calibrate(basic, -1, 0, reference, ok);
    if (!ok)
      return;
    check(reference.status[2:0] === 3'b010 && reference.status[7:4] === 4'd0,
          $sformatf("STATUS 0x%08h at the end, expected DONE without ERROR", reference.status));
    check(reference.length == expected,
          $sformatf("calibration length %0d clocks, expected %0d (points %0d, delay %0d)", reference.length,
                    expected, points_of(basic), delay_of(basic)));
    check(reference.shadow == basic.taps,
          $sformatf("shadow taps %s, expected %s", taps_text(reference.shadow), taps_text(basic.taps)));
    $display("reference: START at edge %0d, BUSY falls at edge %0d, %0d clocks, formula %0d",
             reference.start, reference.finish, reference.length, expected);

    for (int k = 0; k < WINDOW; k++)
      offsets.push_back(k);
    offsets.push_back(WINDOW);
    offsets.push_back(WINDOW + 1);
    offsets.push_back(WINDOW + 2);
    offsets.push_back(WINDOW + 5);
    offsets.push_back(WINDOW + 40);
    offsets.push_back(int'(expected / 2));

    foreach (offsets[b]) begin
      phase = $sformatf("ABORT %0d clocks before the end", offsets[b]);

      // distinct sets, so that a write of either shows
      for (int k = 0; k < NTAP; k++) begin
        marker_active[k] = 300 + 16 * b + k;
        marker_shadow[k] = -300 - 16 * b - k;
      end
      write_taps(A_SHADOW, marker_active);
      reg_wr(A_CTRL, C_SWAP | C_AUTO_SWAP);
      write_taps(A_SHADOW, marker_shadow);

      calibrate(basic, offsets[b], reference.length, result, ok);
      if (!ok)
        continue;
      taken = result.status[2];

      if (offsets[b] < WINDOW) begin
        where = $sformatf("window clock %0d of %0d", WINDOW - offsets[b], WINDOW);
        check(result.status[2:0] === 3'b010 && result.status[7:4] === 4'd0,
              $sformatf("ABORT taken at edge %0d, in %s, was not ignored: STATUS 0x%08h, expected DONE without ERROR",
                        result.abort_at, where, result.status));
        check(result.length == reference.length,
              $sformatf("calibration with an ignored ABORT lasted %0d clocks, expected %0d", result.length,
                        reference.length));
        check(result.shadow == basic.taps && result.active == basic.taps,
              $sformatf("taps after an ignored ABORT: shadow %s, active %s, expected %s", taps_text(result.shadow),
                        taps_text(result.active), taps_text(basic.taps)));
      end else begin
        if (offsets[b] == WINDOW)
          where = "the clock just before the window";
        else
          where = $sformatf("clock %0d before the window", offsets[b] - WINDOW + 1);
        check(result.status[2:0] === 3'b100 && result.status[7:4] === ERR_ABORT,
              $sformatf("ABORT taken at edge %0d, in %s, was ignored: STATUS 0x%08h, expected ERROR with code ABORT",
                        result.abort_at, where, result.status));
        check(result.finish == result.abort_at,
              $sformatf("BUSY fell at edge %0d after an ABORT taken at edge %0d", result.finish, result.abort_at));
        check(result.shadow == marker_shadow && result.active == marker_active,
              $sformatf("taps after an ABORT: shadow %s, active %s, expected %s and %s", taps_text(result.shadow),
                        taps_text(result.active), taps_text(marker_shadow), taps_text(marker_active)));
      end
      $display("abort: START at edge %0d, ABORT taken at edge %0d (START + %0d, in %s): %s, BUSY falls at edge %0d, STATUS 0x%08h",
               result.start, result.abort_at, result.abort_at - result.start, where,
               taken ? "aborted" : "ignored", result.finish, result.status);
    end
  endtask

  initial begin
    real started;
    fail_count   = 0;
    check_count  = 0;
    busy_q       = 1'b0;
    busy_rises   = 0;
    busy_falls   = 0;
    starts_taken = 0;
    aborts_taken = 0;
    requests     = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "length";

    phase = "reset";
    #(2.0 * RESET_NS);
    rst_sample_n = 1'b1;
    rst_ctrl_n   = 1'b1;
    steps(20);

    started = $realtime;
    if (test_name == "length")
      test_length();
    else if (test_name == "abort_window")
      test_abort_window();
    else
      fail($sformatf("unknown test %s", test_name));
    phase = "end";
    $display("run %s: period %0.3f ns, %0d sample clocks, %0.0f ns", test_name, period_ns, edge_count,
             $realtime - started);
    finish_run();
  end

endmodule
