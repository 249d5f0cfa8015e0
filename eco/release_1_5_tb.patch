diff -ruN a/tb/iqcal_bist_cal_tb.sv b/tb/iqcal_bist_cal_tb.sv
--- a/tb/iqcal_bist_cal_tb.sv
+++ b/tb/iqcal_bist_cal_tb.sv
@@ -31,7 +31,7 @@
   localparam logic [31:0] C_START     = 32'h1;
   localparam logic [31:0] C_SWAP      = 32'h4;
   localparam logic [31:0] C_AUTO_SWAP = 32'h8;
-  localparam logic [31:0] ID_VALUE    = {16'h1AC0, 8'h01, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE    = {16'h1AC0, 8'h02, 8'(TAPS)};
 
   // SRAMs by bist_sel, and where the solver leaves its errors per point
   localparam int SRAMS        = 6;
diff -ruN a/tb/iqcal_tb.sv b/tb/iqcal_tb.sv
--- a/tb/iqcal_tb.sv
+++ b/tb/iqcal_tb.sv
@@ -33,7 +33,9 @@
   localparam logic [31:0] C_SWAP      = 32'h4;
   localparam logic [31:0] C_AUTO_SWAP = 32'h8;
   localparam logic [31:0] C_SAT_CLEAR = 32'h10;
+  localparam logic [31:0] C_CLEAR     = 32'h20;
   localparam logic [31:0] S_SAT       = 32'h8;
+  localparam logic [31:0] S_OUTCOME   = 32'hF6;
 
   localparam int ERR_POINTS   = 1;
   localparam int ERR_ABORT    = 2;
@@ -42,6 +44,12 @@
   localparam int ERR_DIV_OVF  = 5;
   localparam int ERR_PIVOT    = 6;
 
+  // Edge of an ABORT in a division wait, counted from the end of the last
+  // correlation's SRAM writes (interface 2.4). The first division of the
+  // first point's errors steps from edge 27 to edge 57 of that part at
+  // TAPS 4, as a simulation that probed the divider showed.
+  localparam int DIVISION_ABORT = 42;
+
   // ==========================================================================
   // Ports and design
   // ==========================================================================
@@ -186,9 +194,19 @@
     forever #(period_ns / 2.0) clk_sample = ~clk_sample;
   end
 
+  // A steered write may stretch one low phase of the control clock by
+  // ctrl_shift_ns, which moves every later edge by that much.
+  real ctrl_shift_ns = 0.0;
+
   initial begin
     #(ctrl_phase_ns);
-    forever #(CTRL_NS / 2.0) clk_ctrl = ~clk_ctrl;
+    forever begin
+      #(CTRL_NS / 2.0) clk_ctrl = ~clk_ctrl;
+      if (clk_ctrl == 1'b0 && ctrl_shift_ns > 0.0) begin
+        #(ctrl_shift_ns);
+        ctrl_shift_ns = 0.0;
+      end
+    end
   end
 
   int unsigned sample_edges = 0;
@@ -876,7 +894,7 @@
     if (addr >= A_SHADOW && addr < A_SHADOW + TAPS)
       return (addr - A_SHADOW == 2) ? 32'h400 : 32'h0;
     case (addr)
-      A_ID:        return {16'h1AC0, 8'h01, 8'(TAPS)};
+      A_ID:        return {16'h1AC0, 8'h02, 8'(TAPS)};
       A_CTRL:      return 32'h8;
       A_STATUS:    return 32'h0;
       A_NPOINTS:   return 32'd8;
@@ -1132,6 +1150,169 @@
   endtask
 
   // ==========================================================================
+  // Outcome clear
+  // ==========================================================================
+  // START refused for its point count, which sets ERROR with code POINTS.
+  // NPOINTS and AUTO_SWAP keep their values.
+  task automatic refuse_start(output logic [31:0] status, input string what);
+    logic [31:0] npoints;
+    logic [31:0] ctrl;
+    bit          checking;
+    checking = check_on;
+    reg_rd(A_NPOINTS, npoints);
+    reg_rd(A_CTRL, ctrl);
+    check_on = 1'b0;
+    reg_wr(A_NPOINTS, 32'd33);
+    reg_wr(A_CTRL, C_START | (ctrl & C_AUTO_SWAP));
+    wait_idle(status, 4);
+    expect_status(status, 1'b0, 1'b1, ERR_POINTS, what);
+    reg_wr(A_NPOINTS, npoints);
+    steps(16);
+    check_on = checking;
+  endtask
+
+  // CLEAR while idle. DONE, ERROR and the code must read 0 at the next
+  // access, CTRL must hold AUTO_SWAP from bit 3, and every other bit of
+  // STATUS and every other register must stay. The input is held at zero
+  // meanwhile, so that no clip can change SAT between the reads.
+  task automatic clear_outcome(input logic [31:0] bits, input string what);
+    logic [31:0] saved [256];
+    logic [31:0] data;
+    logic [31:0] expected;
+    int          saved_mode;
+    int          saved_i;
+    int          saved_q;
+    saved_mode = stim_mode;
+    saved_i    = hold_i;
+    saved_q    = hold_q;
+    stim_mode  = 0;
+    hold_i     = 0;
+    hold_q     = 0;
+    steps(12);
+    for (int a = 0; a < 256; a++)
+      if (is_mapped(8'(a)))
+        reg_rd(8'(a), saved[a]);
+    check(saved[A_STATUS][0] === 1'b0, $sformatf("%s: STATUS 0x%08h before CLEAR, expected BUSY 0", what, saved[A_STATUS]));
+
+    reg_wr(A_CTRL, C_CLEAR | bits);
+    expected = saved[A_STATUS] & ~S_OUTCOME;
+    reg_rd(A_STATUS, data);
+    check(data === expected, $sformatf("%s: STATUS 0x%08h after CLEAR, expected 0x%08h from 0x%08h (interface 2.2)",
+                                       what, data, expected, saved[A_STATUS]));
+    for (int a = 0; a < 256; a++) begin
+      if (is_mapped(8'(a)) && a != A_STATUS) begin
+        expected = (a == A_CTRL) ? (bits & C_AUTO_SWAP) : saved[a];
+        reg_rd(8'(a), data);
+        check(data === expected, $sformatf("%s: register 0x%02h read 0x%08h after CLEAR, expected 0x%08h (interface 2.2)",
+                                           what, a, data, expected));
+      end
+    end
+    stim_mode = saved_mode;
+    hold_i    = saved_i;
+    hold_q    = saved_q;
+  endtask
+
+  // Edges from edge 0 to the end of the last correlation's SRAM writes,
+  // and the whole calibration (interface 2.4)
+  function automatic int measurement_length(input int points, input int delay);
+    int capture;
+    int measurement;
+    capture     = delay + 2054;
+    measurement = (capture > 2063) ? capture : 2063;
+    return capture + (2 * points - 1) * measurement + 2062;
+  endfunction
+
+  function automatic int calibration_length(input int points, input int delay);
+    return measurement_length(points, delay) + points * (6 * TAPS * TAPS + 25 * TAPS + 104)
+           + (8 * TAPS * TAPS * TAPS + 372 * TAPS * TAPS + 250 * TAPS - 6) / 3;
+  endfunction
+
+  // Sample edge at which a write acts when the front end takes it at the
+  // clk_ctrl edge at take_ns. It is certain when that edge lies 0.5 ns or
+  // more from every clk_sample edge.
+  function automatic int unsigned write_edge_of(input real take_ns, output bit certain);
+    int  ahead;
+    real first_ns;
+    ahead    = int'($floor((take_ns - last_sample_ns) / period_ns)) + 1;
+    first_ns = last_sample_ns + real'(ahead) * period_ns;
+    certain  = first_ns - take_ns > 0.5 && take_ns - (first_ns - period_ns) > 0.5;
+    return sample_edges + 32'(ahead) + 2;
+  endfunction
+
+  // START at the first clk_ctrl edge, four or more ahead, whose sample edge
+  // is certain. Edge 0 follows the write's edge.
+  task automatic steered_start(input logic [31:0] wdata, output int unsigned edge_zero);
+    real         take_ns;
+    int unsigned planned;
+    bit          certain;
+    steps(1);
+    take_ns = last_ctrl_ns + 4.0 * CTRL_NS;
+    planned = write_edge_of(take_ns, certain);
+    while (!certain) begin
+      take_ns += CTRL_NS;
+      planned  = write_edge_of(take_ns, certain);
+    end
+    steered_write(wdata, take_ns, planned);
+    edge_zero = planned + 1;
+  endtask
+
+  // CTRL write that acts at sample edge planned. The control clock is
+  // stretched once so that an edge of it falls half a sample period ahead
+  // of the edge that first captures the request, two before planned.
+  task automatic write_at_edge(input logic [31:0] wdata, input int unsigned planned);
+    real take_ns;
+    real ahead_ns;
+    @(posedge clk_ctrl);
+    #1.0;
+    take_ns  = last_sample_ns + (real'(int'(planned - sample_edges)) - 2.5) * period_ns;
+    ahead_ns = take_ns - last_ctrl_ns;
+    if (ahead_ns < 4.0 * CTRL_NS) begin
+      fail($sformatf("write of 0x%08h planned for edge %0d, which is too close", wdata, planned));
+      return;
+    end
+    ctrl_shift_ns = ahead_ns - CTRL_NS * $floor(ahead_ns / CTRL_NS);
+    @(posedge clk_ctrl);
+    steered_write(wdata, $realtime + CTRL_NS * $floor((take_ns - $realtime) / CTRL_NS + 0.5), planned);
+  endtask
+
+  // CTRL write that the front end takes at the clk_ctrl edge at take_ns,
+  // so that it acts at sample edge planned
+  task automatic steered_write(input logic [31:0] wdata, input real take_ns, input int unsigned planned);
+    int guard;
+    if ($realtime > take_ns - CTRL_NS - 1.0) begin
+      fail($sformatf("steered write of 0x%08h: its clk_ctrl edge at %0.3f ns is too close", wdata, take_ns));
+      return;
+    end
+    while ($realtime < take_ns - CTRL_NS - 0.01)
+      @(posedge clk_ctrl);
+    #1.0;
+    check(reg_ack === 1'b0, "reg_ack high before a steered write");
+    reg_write = 1'b1;
+    reg_addr  = A_CTRL;
+    reg_wdata = wdata;
+    reg_req   = 1'b1;
+    @(posedge clk_ctrl);
+    #1.0;
+    check(xfer_edge == planned && !xfer_loose,
+          $sformatf("steered write of 0x%08h: edge %0d%s, %0d planned", wdata, xfer_edge,
+                    xfer_loose ? " (loose)" : "", planned));
+    guard = 0;
+    while (reg_ack !== 1'b1 && guard < 400) begin
+      @(posedge clk_ctrl);
+      #1.0;
+      guard++;
+    end
+    reg_req   = 1'b0;
+    reg_wdata = rnd();
+    while (reg_ack !== 1'b0 && guard < 800) begin
+      @(posedge clk_ctrl);
+      #1.0;
+      guard++;
+    end
+    check(guard < 800, "steered write: handshake did not complete");
+  endtask
+
+  // ==========================================================================
   // BIST port
   // ==========================================================================
   task automatic bist_idle();
@@ -1354,6 +1535,8 @@
   // ==========================================================================
   task automatic test_calibrate(input string name, input bit last);
     logic [31:0] status;
+    logic [31:0] data;
+    int unsigned edge_zero;
 
     if (!load_case(name))
       return;
@@ -1409,6 +1592,50 @@
     expect_status(status, 1'b1, 1'b0, 0, "calibration straight after an aborted correlation");
     expect_taps(A_SHADOW, case_taps, "calibration after an aborted correlation, shadow");
     expect_taps(A_ACTIVE, case_taps, "calibration after an aborted correlation, active");
+
+    // CLEAR with START while DONE is set, CLEAR while BUSY with bit 3 at 0,
+    // and CLEAR in the clock in which the calibration ends
+    identity_set(tap_shadow);
+    write_shadow(tap_shadow);
+    swap_now(1'b1);
+    steered_start(C_CLEAR | C_START | C_AUTO_SWAP, edge_zero);
+    reg_rd(A_STATUS, status);
+    check(status[0] === 1'b1 && status[2:1] === 2'b00 && status[7:4] === 4'h0,
+          $sformatf("CLEAR with START while DONE is set: STATUS 0x%08h, expected BUSY only (interface 2.3)", status));
+    reg_wr(A_CTRL, C_CLEAR);
+    reg_rd(A_STATUS, status);
+    check(status[0] === 1'b1 && status[2:1] === 2'b00 && status[7:4] === 4'h0,
+          $sformatf("CLEAR while BUSY: STATUS 0x%08h, expected BUSY only (interface 2.3)", status));
+    reg_expect(A_CTRL, C_AUTO_SWAP, "CLEAR while BUSY with bit 3 at 0 must leave AUTO_SWAP (interface 2.3)");
+    write_at_edge(C_CLEAR | C_AUTO_SWAP, edge_zero + 32'(calibration_length(cal_npoints, cal_cap_delay)));
+    reg_rd(A_STATUS, status);
+    expect_status(status, 1'b1, 1'b0, 0, "CLEAR in the clock in which the calibration ends must be ignored (interface 2.3)");
+    expect_taps(A_SHADOW, case_taps, "calibration started by CLEAR with START, shadow");
+    expect_taps(A_ACTIVE, case_taps, "calibration started by CLEAR with START, active");
+    clear_outcome(C_AUTO_SWAP, "CLEAR after DONE");
+
+    // ABORT in a division wait, then CLEARs. Each CLEAR clocks the solver
+    // once, so the divider left in its wait steps to its finish, and the
+    // next calibration must give the same taps.
+    identity_set(tap_shadow);
+    write_shadow(tap_shadow);
+    swap_now(1'b1);
+    steered_start(C_START | C_AUTO_SWAP, edge_zero);
+    write_at_edge(C_ABORT | C_AUTO_SWAP, edge_zero + 32'(measurement_length(cal_npoints, cal_cap_delay) + DIVISION_ABORT - 1));
+    wait_idle(status, 4);
+    expect_status(status, 1'b0, 1'b1, ERR_ABORT, "ABORT in a division wait");
+    expect_taps(A_SHADOW, tap_shadow, "after an ABORT in a division wait, shadow");
+    expect_taps(A_ACTIVE, tap_shadow, "after an ABORT in a division wait, active");
+    clear_outcome(C_AUTO_SWAP, "CLEAR after an ABORT in a division wait");
+    reg_rd(A_STATUS, status);
+    for (int k = 1; k < 40; k++)
+      reg_wr(A_CTRL, C_CLEAR | C_AUTO_SWAP);
+    reg_rd(A_STATUS, data);
+    check(data === status, $sformatf("STATUS 0x%08h after 40 CLEARs, expected 0x%08h as after the first", data, status));
+    run_calibration(1'b0, status);
+    expect_status(status, 1'b1, 1'b0, 0, "calibration after an ABORT in a division wait and 40 CLEARs");
+    expect_taps(A_SHADOW, case_taps, "calibration after an ABORT in a division wait and 40 CLEARs, shadow");
+    expect_taps(A_ACTIVE, case_taps, "calibration after an ABORT in a division wait and 40 CLEARs, active");
   endtask
 
   // ==========================================================================
@@ -1417,6 +1644,7 @@
   task automatic test_cal_errors();
     logic [31:0] status;
     logic [31:0] data;
+    logic [31:0] refused;
     int          identity [NTAP];
     int          preset [NTAP];
     int          point;
@@ -1433,6 +1661,7 @@
       expect_taps(A_SHADOW, case_taps, "cal_few_points shadow");
       expect_taps(A_ACTIVE, identity, "cal_few_points active");
       check_on = 1'b1;
+      clear_outcome(C_AUTO_SWAP, "CLEAR after a START refused for its point count");
 
       // again with a preset shadow set, which must stay and not be swapped
       random_taps(preset, 500, 1'b0);
@@ -1465,6 +1694,7 @@
       expect_taps(A_SHADOW, preset, "cal_repeated preset shadow");
       expect_taps(A_ACTIVE, identity, "cal_repeated active, no swap");
       check_on = 1'b1;
+      clear_outcome(C_AUTO_SWAP, "CLEAR after error PIVOT");
     end
 
     // near-zero pivots passed on by a negative PIVOT_MIN
@@ -1479,6 +1709,7 @@
       expect_taps(A_SHADOW, preset, "cal_div_ovf preset shadow");
       expect_taps(A_ACTIVE, identity, "cal_div_ovf active, no swap");
       check_on = 1'b1;
+      clear_outcome(C_AUTO_SWAP, "CLEAR after error DIV_OVF");
     end
 
     // equal drive levels leave no level difference, so the reference beat is zero
@@ -1499,6 +1730,16 @@
     expect_status(status, 1'b0, 1'b1, ERR_POINTS, "START refused after REF_ZERO (interface 2.2)");
     check_on = 1'b1;
 
+    // CLEAR and a refused START in one write: the START's ERROR stands
+    refused  = status;
+    check_on = 1'b0;
+    reg_wr(A_CTRL, C_CLEAR | C_START | C_AUTO_SWAP);
+    wait_idle(status, 4);
+    check(status === refused, $sformatf("CLEAR with a refused START: STATUS 0x%08h, expected 0x%08h (interface 2.3)",
+                                        status, refused));
+    steps(16);
+    check_on = 1'b1;
+
     // collisions during a calibration
     default_case();
     write_cal_settings();
@@ -1527,6 +1768,11 @@
     expect_taps(A_ACTIVE, identity, "SWAP while BUSY ignored");
     reg_wr(A_SHADOW, 32'(preset[0] ^ 32'h555));
     reg_expect(A_SHADOW, 32'(preset[0]), "shadow tap write while BUSY ignored");
+    reg_wr(A_CTRL, C_CLEAR);
+    reg_rd(A_STATUS, data);
+    check(data[2:0] === 3'b001 && data[7:4] === 4'h0 && int'(data[12:8]) >= point,
+          $sformatf("CLEAR while BUSY: STATUS 0x%08h, expected BUSY at point %0d or later (interface 2.3)", data, point));
+    reg_expect(A_CTRL, C_AUTO_SWAP, "CLEAR while BUSY with bit 3 at 0 must leave AUTO_SWAP (interface 2.3)");
     reg_wr(A_CTRL, C_ABORT | C_AUTO_SWAP);
     wait_idle(status, 4);
     expect_status(status, 1'b0, 1'b1, ERR_ABORT, "ABORT during a calibration");
@@ -1544,6 +1790,29 @@
     reg_wr(A_CTRL, C_ABORT | C_AUTO_SWAP);
     reg_rd(A_STATUS, data);
     check(data === status, $sformatf("ABORT while idle changed STATUS from 0x%08h to 0x%08h (interface 2.3)", status, data));
+    clear_outcome(C_AUTO_SWAP, "CLEAR after an ABORT");
+
+    // START refused for bist_en, CLEAR with bist_en still high, then CLEAR
+    // and START in one write, whose refusal stands
+    check_on = 1'b0;
+    bist_enable(1'b1);
+    reg_wr(A_CTRL, C_START | C_AUTO_SWAP);
+    steps(20);
+    wait_idle(status, 4);
+    expect_status(status, 1'b0, 1'b1, ERR_BIST, "START while bist_en is high");
+    refused = status;
+    clear_outcome(C_AUTO_SWAP, "CLEAR after a START refused for bist_en");
+    reg_wr(A_CTRL, C_CLEAR | C_START | C_AUTO_SWAP);
+    steps(20);
+    wait_idle(status, 4);
+    check(status === refused, $sformatf("CLEAR with START while bist_en is high: STATUS 0x%08h, expected 0x%08h (interface 2.3)",
+                                        status, refused));
+    bist_enable(1'b0);
+    clear_outcome(C_AUTO_SWAP, "CLEAR after bist_en falls");
+    steps(16);
+    check_on = 1'b1;
+    steps(100);
+    check(out_errors == 0, $sformatf("cal_errors: %0d output samples wrong", out_errors));
   endtask
 
   // ==========================================================================
@@ -1675,6 +1944,12 @@
     for (int a = 0; a < 256; a++)
       reg_expect(8'(a), model[a], "final sweep");
 
+    // CLEAR with bit 3 at 0 and at 1, each after a refused START
+    for (int auto_swap = 0; auto_swap < 2; auto_swap++) begin
+      refuse_start(data, "START refused before a CLEAR");
+      clear_outcome(auto_swap ? C_AUTO_SWAP : 32'h0, $sformatf("CLEAR with bit 3 at %0d", auto_swap));
+    end
+
     // scan mode bypasses the reset synchronizers, and registers still answer
     check_on  = 1'b0;
     scan_mode = 1'b1;
@@ -1756,6 +2031,17 @@
     reg_expect(A_NPOINTS, 32'd8, "first access after the sample reset");
     steps(30);
 
+    // ERROR set, then CLEAR with bit 3 at 0 as the first access after a
+    // sample reset, and the revision
+    refuse_start(status, "START refused before the sample reset");
+    sample_reset_pulse(RESET_NS);
+    reg_wr(A_CTRL, C_CLEAR);
+    reg_expect(A_CTRL, 32'h0, "CLEAR as the first access after the sample reset");
+    reg_expect(A_STATUS, 32'h0, "STATUS after a sample reset and CLEAR");
+    reg_expect(A_ID, reset_value(A_ID), "revision after the sample reset");
+    reg_wr(A_CTRL, C_AUTO_SWAP);
+    steps(30);
+
     // START acknowledged, request held over the reset: no calibration
     default_case();
     write_cal_settings();
@@ -1914,6 +2200,35 @@
       expect_taps(A_ACTIVE, case_taps, "calibration across a control reset, active");
     end
 
+    // A control reset alone leaves ERROR and its code. CLEAR is then the
+    // second access after the reset, and then the first.
+    stim_mode = 0;
+    hold_i    = 0;
+    hold_q    = 0;
+    steps(12);
+    for (int first = 0; first < 2; first++) begin
+      logic [31:0] refused;
+      logic [31:0] status;
+      logic [31:0] bits;
+      bits = first ? 32'h0 : C_AUTO_SWAP;
+      refuse_start(refused, "START refused before a control reset");
+      ctrl_reset_pulse(RESET_NS);
+      if (first == 0) begin
+        reg_rd(A_STATUS, status);
+        check(status === refused, $sformatf("first access after a control reset: STATUS 0x%08h, expected 0x%08h (specification 9)",
+                                            status, refused));
+      end
+      reg_wr(A_CTRL, C_CLEAR | bits);
+      reg_rd(A_STATUS, status);
+      check(status === (refused & ~S_OUTCOME),
+            $sformatf("CLEAR as access %0d after a control reset: STATUS 0x%08h, expected 0x%08h (interface 2.2)",
+                      2 - first, status, refused & ~S_OUTCOME));
+      reg_expect(A_CTRL, bits, $sformatf("CTRL after CLEAR as access %0d after a control reset", 2 - first));
+      reg_expect(A_ID, reset_value(A_ID), "revision after the control reset");
+    end
+    reg_wr(A_CTRL, C_AUTO_SWAP);
+    stim_mode = 1;
+
     // request held through a control reset, timed from the release
     // The front end leaves reset at the second clk_ctrl edge after
     // rst_ctrl_n rises and takes the request at the third. The request
@@ -1969,6 +2284,7 @@
   // ==========================================================================
   task automatic test_reset_both();
     logic [31:0] data;
+    logic [31:0] value;
     int          taps [NTAP];
     int          kind;
     logic [7:0]  addr;
@@ -2027,6 +2343,17 @@
     swap_now(1'b1);
     expect_taps(A_ACTIVE, taps, "active after SWAP following both resets");
     steps(300);
+
+    // ERROR set, then CLEAR as the first access after both resets, with
+    // bit 3 from the seed, and the revision
+    refuse_start(data, "START refused before both resets");
+    value = (seed % 2 == 0) ? C_AUTO_SWAP : 32'h0;
+    both_reset_pulse(RESET_NS);
+    reg_wr(A_CTRL, C_CLEAR | value);
+    reg_expect(A_CTRL, value, "CLEAR as the first access after both resets");
+    reg_expect(A_STATUS, 32'h0, "STATUS after both resets and CLEAR");
+    reg_expect(A_ID, reset_value(A_ID), "revision after both resets");
+    steps(100);
     check(out_errors == 0, $sformatf("%0d output samples wrong around both resets", out_errors));
   endtask
 
@@ -2330,6 +2657,7 @@
     int          clips [6][2];
     logic [31:0] data;
     logic [31:0] status;
+    logic [31:0] outcome;
     string       what;
 
     // Q + I / 2 rounds to 2048, 2049 and 3071, and to -2049 (twice, once
@@ -2452,6 +2780,21 @@
     expect_sat(1'b0, 32'h0, "clip written while the sample reset is asserted");
     swap_in(taps, 1'b1);
 
+    // CLEAR and SAT_CLEAR alone and in one write, with SAT and ERROR set
+    clip_once(clips[0][0], clips[0][1]);
+    refuse_start(status, "START refused with SAT set");
+    outcome = status & ~S_SAT;
+    expect_sat(1'b1, outcome, "SAT and ERROR set");
+    reg_wr(A_CTRL, C_CLEAR | C_AUTO_SWAP);
+    expect_sat(1'b1, outcome & ~S_OUTCOME, "CLEAR alone must leave SAT (interface 2.2)");
+    refuse_start(status, "START refused after CLEAR");
+    reg_wr(A_CTRL, C_SAT_CLEAR | C_AUTO_SWAP);
+    expect_sat(1'b0, outcome, "SAT_CLEAR alone must leave ERROR and its code");
+    clip_once(clips[3][0], clips[3][1]);
+    expect_sat(1'b1, outcome, "clip with ERROR set");
+    reg_wr(A_CTRL, C_CLEAR | C_SAT_CLEAR | C_AUTO_SWAP);
+    expect_sat(1'b0, outcome & ~S_OUTCOME, "CLEAR with SAT_CLEAR, both must act (interface 2.3)");
+
     // SAT_CLEAR while BUSY, through identity taps, which cannot clip
     clip_once(clips[1][0], clips[1][1]);
     expect_sat(1'b1, 32'h0, "clip before the calibration");
