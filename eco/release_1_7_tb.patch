diff -ruN a/tb/iqcal_rules_tb.sv b/tb/iqcal_rules_tb.sv
--- a/tb/iqcal_rules_tb.sv
+++ b/tb/iqcal_rules_tb.sv
@@ -18,8 +18,11 @@
 
   localparam logic [31:0] CTRL_START     = 32'h1;
   localparam logic [31:0] CTRL_ABORT     = 32'h2;
+  localparam logic [31:0] CTRL_SWAP      = 32'h4;
   localparam logic [31:0] CTRL_AUTO_SWAP = 32'h8;
 
+  localparam logic [NCOEF*TAP_W-1:0] IDENTITY = (NCOEF*TAP_W)'(1024) << (REF_TAP * TAP_W);
+
   // ==========================================================================
   // Ports and design
   // ==========================================================================
@@ -306,6 +309,73 @@
   end
 
   // ==========================================================================
+  // Rule: registers on their clock edges
+  // ==========================================================================
+  // In the functional mode each of these changes only in the time step of
+  // a rising edge of its clock. complete is let go while the control reset
+  // holds reg_ack clear.
+  localparam int EDGE_SIGNALS = 6;
+
+  real sample_edge_ns = -1.0;
+  real ctrl_edge_ns   = -1.0;
+  bit  edge_watch;
+  int  edge_checks;
+  int  edge_changes [EDGE_SIGNALS];
+  int  edge_faults [EDGE_SIGNALS];
+
+  always @(posedge clk_sample)
+    sample_edge_ns = $realtime;
+
+  always @(posedge clk_ctrl)
+    ctrl_edge_ns = $realtime;
+
+  function automatic string edge_signal(input int k);
+    case (k)
+      0:       return "dut.sample_rst_n";
+      1:       return "dut.sample_rst_ctrl_n";
+      2:       return "dut.u_regport.complete";
+      3:       return "dut.u_regs.access";
+      4:       return "dut.u_comp.in_sel_q";
+      default: return "dut.u_comp.active_taps";
+    endcase
+  endfunction
+
+  // The first three faults of each signal are printed whatever the other
+  // rules printed, so that every signal at fault is named.
+  function automatic void edge_rule(input int k, input bit on_ctrl);
+    if (!edge_watch || scan_mode !== 1'b0)
+      return;
+    edge_checks++;
+    edge_changes[k]++;
+    if ($realtime != (on_ctrl ? ctrl_edge_ns : sample_edge_ns)) begin
+      errors++;
+      edge_faults[k]++;
+      if (edge_faults[k] <= 3)
+        $display("RULES edge: %s changed off a rising edge of %s at %0.3f ns", edge_signal(k),
+                 on_ctrl ? "clk_ctrl" : "clk_sample", $realtime);
+    end
+  endfunction
+
+  always @(dut.sample_rst_n)
+    edge_rule(0, 1'b0);
+
+  always @(dut.sample_rst_ctrl_n)
+    edge_rule(1, 1'b1);
+
+  always @(dut.u_regport.complete)
+    if (rst_ctrl_n === 1'b1 && dut.ctrl_rst_n === 1'b1)
+      edge_rule(2, 1'b1);
+
+  always @(dut.u_regs.access)
+    edge_rule(3, 1'b0);
+
+  always @(dut.u_comp.in_sel_q)
+    edge_rule(4, 1'b0);
+
+  always @(dut.u_comp.active_taps)
+    edge_rule(5, 1'b0);
+
+  // ==========================================================================
   // Register port and BIST port
   // ==========================================================================
   task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
@@ -557,24 +627,130 @@
     reset_pulse(both);
   endtask
 
+  // Sample resets in the clock in which the front end completes a transfer,
+  // in the clock in which the register file takes one, over a non-identity
+  // active set and with the generator selected
+  int complete_resets;
+  int access_resets;
+  int tap_resets;
+  int select_resets;
+
+  function automatic bit meets_edge(input real at_ns, input real last_ns, input real period);
+    real phase;
+    phase = at_ns - last_ns - period * $floor((at_ns - last_ns) / period);
+    return phase < 0.02 || phase > period - 0.02;
+  endfunction
+
+  // rst_sample_n falls at at_ns, moved by step where it would meet an edge
+  // of either clock, and only in the case named by kind is it counted
+  task automatic sample_reset_at(input real at_ns, input real step, input int kind);
+    bit hit;
+    while (meets_edge(at_ns, sample_edge_ns, SAMPLE_NS) || meets_edge(at_ns, ctrl_edge_ns, CTRL_NS))
+      at_ns += step;
+    #(at_ns - $realtime);
+    case (kind)
+      0:       hit = dut.u_regport.complete === 1'b1;
+      1:       hit = dut.u_regs.access === 1'b1;
+      2:       hit = dut.u_comp.active_taps !== IDENTITY && dut.u_comp.in_sel_q === 1'b0;
+      default: hit = dut.u_comp.in_sel_q === 1'b1;
+    endcase
+    complete_resets += int'(hit && kind == 0);
+    access_resets   += int'(hit && kind == 1);
+    tap_resets      += int'(hit && kind == 2);
+    select_resets   += int'(hit && kind == 3);
+    rst_sample_n = 1'b0;
+    #(RESET_NS);
+    rst_sample_n = 1'b1;
+  endtask
+
+  task automatic reset_in_complete(input bit write, input real offset);
+    logic [31:0] data;
+    int          waited;
+    fork
+      reg_access(write, ADDR_FSTART, rnd() & 32'hFF_FFFF, data);
+      begin
+        waited = 0;
+        do begin
+          @(posedge clk_ctrl);
+          #0.01;
+          waited++;
+        end while (dut.u_regport.complete !== 1'b1 && waited < ACK_WAIT);
+        sample_reset_at(ctrl_edge_ns + offset, (offset < CTRL_NS / 2.0) ? 0.2 : -0.2, 0);
+      end
+    join
+    clocks(20);
+  endtask
+
+  task automatic reset_in_access(input bit write, input real offset);
+    logic [31:0] data;
+    int          waited;
+    fork
+      reg_access(write, ADDR_FSTART, rnd() & 32'hFF_FFFF, data);
+      begin
+        waited = 0;
+        do begin
+          @(posedge clk_sample);
+          #0.01;
+          waited++;
+        end while (dut.u_regs.access !== 1'b1 && waited < 4 * ACK_WAIT);
+        sample_reset_at(sample_edge_ns + offset, (offset < SAMPLE_NS / 2.0) ? 0.2 : -0.2, 1);
+      end
+    join
+    clocks(20);
+  endtask
+
+  task automatic reset_over_taps(input real offset);
+    for (int k = 0; k < NCOEF; k++)
+      reg_wr(ADDR_SHADOW + 8'((k < TAPS) ? k : 8 + k - TAPS), rnd());
+    reg_wr(ADDR_CTRL, CTRL_SWAP | CTRL_AUTO_SWAP);
+    clocks(10 + int'(rnd() % 20));
+    sample_reset_at(sample_edge_ns + offset, (offset < SAMPLE_NS / 2.0) ? 0.2 : -0.2, 2);
+    clocks(20);
+  endtask
+
+  task automatic reset_over_generator(input real offset);
+    int waited;
+    short_settings();
+    reg_wr(ADDR_CTRL, CTRL_START | CTRL_AUTO_SWAP);
+    waited = 0;
+    while (dut.u_comp.in_sel_q !== 1'b1 && waited < CAL_CLOCKS) begin
+      clocks(1);
+      waited++;
+    end
+    clocks(int'(rnd() % 200));
+    sample_reset_at(sample_edge_ns + offset, (offset < SAMPLE_NS / 2.0) ? 0.2 : -0.2, 3);
+    clocks(20);
+  endtask
+
   // ==========================================================================
   // Sequence
   // ==========================================================================
   task automatic verdict();
+    bit every_edge;
+    every_edge = 1'b1;
+    for (int k = 0; k < EDGE_SIGNALS; k++)
+      every_edge &= edge_changes[k] > 0;
     if (errors == 0 && u_divider_check.errors == 0 && sram_checks > 0 && sram_enables > 0 && reset_checks > 0
         && u_divider_check.checks > 0 && held_cuts > 0 && held_clocks > 0 && corr_start_resets > 0
-        && random_resets > 0 && overflow_seen && bist_reads > 0) begin
-      $display("RULES PASS: %0d SRAM enable, %0d reset and %0d divider checks; %0d correlations cut short, %0d with the read request held; %0d resets with corr_start high, %0d at random clocks",
-               sram_checks, reset_checks, u_divider_check.checks, cuts, held_cuts, corr_start_resets,
-               random_resets);
+        && random_resets > 0 && overflow_seen && bist_reads > 0 && every_edge && complete_resets > 0
+        && access_resets > 0 && tap_resets > 0 && select_resets > 0) begin
+      $display("RULES PASS: %0d SRAM enable, %0d reset, %0d edge and %0d divider checks; %0d correlations cut short, %0d with the read request held; %0d resets with corr_start high, %0d at random clocks; sample resets %0d in a completing clock, %0d in an access clock, %0d over a tap set, %0d with the generator selected",
+               sram_checks, reset_checks, edge_checks, u_divider_check.checks, cuts, held_cuts, corr_start_resets,
+               random_resets, complete_resets, access_resets, tap_resets, select_resets);
       $finish;
     end
-    $display("RULES FAIL: %0d errors, %0d divider errors; %0d SRAM enable, %0d reset, %0d divider checks; %0d cuts with the request held, %0d resets with corr_start high, overflow %0d",
-             errors, u_divider_check.errors, sram_checks, reset_checks, u_divider_check.checks, held_cuts,
-             corr_start_resets, overflow_seen);
+    $display("RULES FAIL: %0d errors, %0d divider errors; %0d SRAM enable, %0d reset, %0d edge, %0d divider checks; %0d cuts with the request held, %0d resets with corr_start high, overflow %0d; every edge signal changed %0d; sample resets %0d in a completing clock, %0d in an access clock, %0d over a tap set, %0d with the generator selected",
+             errors, u_divider_check.errors, sram_checks, reset_checks, edge_checks, u_divider_check.checks, held_cuts,
+             corr_start_resets, overflow_seen, every_edge, complete_resets, access_resets, tap_resets, select_resets);
     $fatal(1, "rules");
   endtask
 
+  // Offsets of the sample resets from the clk_ctrl edge that starts the
+  // completing clock, 24.95 ns being 0.05 ns ahead of the edge that sets
+  // reg_ack, and from the clk_sample edge that starts the access clock
+  real complete_offsets [5] = '{0.3, 6.1, 13.7, 19.4, 24.95};
+  real access_offsets [5]   = '{0.4, 1.9, 3.3, 4.6, 6.0};
+
   initial begin
     rst_sample_n = 1'b1;
     rst_ctrl_n   = 1'b1;
@@ -601,6 +777,22 @@
     rst_ctrl_n   = 1'b1;
     clocks(20);
     sram_watch = 1'b1;
+    edge_watch = 1'b1;
+
+    // sample resets at the register port and the compensator
+    foreach (complete_offsets[k]) begin
+      reset_in_complete(1'b0, complete_offsets[k]);
+      reset_in_complete(1'b1, complete_offsets[k]);
+    end
+    foreach (access_offsets[k]) begin
+      reset_in_access(1'b0, access_offsets[k]);
+      reset_in_access(1'b1, access_offsets[k]);
+    end
+    reset_over_taps(1.3);
+    reset_over_taps(3.9);
+    reset_over_taps(5.7);
+    reset_over_generator(2.2);
+    reset_over_generator(4.4);
 
     // correlations cut short
     repeat (ABORT_CUTS)
diff -ruN a/tb/iqcal_tb.sv b/tb/iqcal_tb.sv
--- a/tb/iqcal_tb.sv
+++ b/tb/iqcal_tb.sv
@@ -210,6 +210,83 @@
   end
 
   // ==========================================================================
+  // Sample reset as each domain takes it
+  // ==========================================================================
+  // Each domain enters the sample reset just after the second edge of its
+  // clock that samples rst_sample_n low and leaves it just after the second
+  // that samples it high. A change of rst_sample_n in the time step of an
+  // edge may be sampled either way, so each domain is followed by two
+  // models: model 0 takes the new value at that edge, model 1 the old one.
+  real  rst_sample_change_ns = -1.0;
+  logic rst_sample_now       = 1'b0;
+  logic rst_sample_prior     = 1'b0;
+
+  always @(rst_sample_n) begin
+    rst_sample_prior     = rst_sample_now;
+    rst_sample_now       = rst_sample_n;
+    rst_sample_change_ns = $realtime;
+  end
+
+  // rst_sample_n as the edge at edge_ns sampled it, read after that edge
+  function automatic void reset_sampled(input real edge_ns, output logic soon, output logic late);
+    soon = (rst_sample_change_ns > edge_ns) ? rst_sample_prior : rst_sample_now;
+    late = (rst_sample_change_ns >= edge_ns) ? rst_sample_prior : rst_sample_now;
+  endfunction
+
+  // Front end, by clk_ctrl edge: the last sample reset's first edge that
+  // sampled it low, the edge that took it and the edge that let it go
+  int unsigned ctrl_edges = 0;
+  logic [1:0]  front_sync [2];
+  bit          front_held [2];
+  bit          front_held_before [2];
+  int unsigned front_low [2];
+  int unsigned front_take [2];
+  int unsigned front_leave [2];
+
+  initial begin
+    for (int m = 0; m < 2; m++) begin
+      front_sync[m]        = 2'b00;
+      front_held[m]        = 1'b1;
+      front_held_before[m] = 1'b1;
+      front_low[m]         = 0;
+      front_take[m]        = 0;
+      front_leave[m]       = 0;
+    end
+  end
+
+  always @(posedge clk_ctrl) begin
+    real  edge_ns;
+    logic sampled [2];
+    edge_ns = $realtime;
+    #0.05;
+    ctrl_edges++;
+    reset_sampled(edge_ns, sampled[0], sampled[1]);
+    for (int m = 0; m < 2; m++) begin
+      if (sampled[m] === 1'b0 && front_sync[m][0] === 1'b1)
+        front_low[m] = ctrl_edges;
+      front_sync[m]        = {front_sync[m][0], sampled[m]};
+      front_held_before[m] = front_held[m];
+      front_held[m]        = scan_mode ? rst_sample_n !== 1'b1 : front_sync[m][1] !== 1'b1;
+      if (front_held[m] && !front_held_before[m])
+        front_take[m] = ctrl_edges;
+      if (!front_held[m] && front_held_before[m])
+        front_leave[m] = ctrl_edges;
+    end
+  end
+
+  // Sample domain: in reset after this edge and after each of the two
+  // before it, updated by the sample-clock side below
+  logic [1:0] sample_sync [2];
+  logic [2:0] sample_held [2];
+
+  initial begin
+    for (int m = 0; m < 2; m++) begin
+      sample_sync[m] = 2'b00;
+      sample_held[m] = 3'b111;
+    end
+  end
+
+  // ==========================================================================
   // Sine table and generator model
   // ==========================================================================
   int sine_table [256];
@@ -304,7 +381,11 @@
   int sat_high;
   int sat_low;
   int out_errors;
-  bit sample_in_reset = 1'b1;
+
+  // first output edge through the identity set after a sample reset, for
+  // each model
+  int unsigned identity_from [2];
+  bit          identity_due [2];
 
   // SAT model, as held after each edge
   bit          sat_model;
@@ -557,6 +638,8 @@
       int next_i;
       int next_q;
       int slot;
+      logic sampled [2];
+      bit undefined;
       @(posedge clk_sample);
       #0.5;
       cyc++;
@@ -570,14 +653,40 @@
       det_x[slot] = detector_sample(cyc);
       det_data    = 12'(det_x[int'((cyc + 1 - loop_delay) % HIST)]);
 
-      // resets
-      if (rst_sample_n !== 1'b1) begin
+      // sample reset
+      // Outputs that are not checked count as followed and unclipped for
+      // 14 clocks after it, since the identity set cannot clip.
+      reset_sampled(last_sample_ns, sampled[0], sampled[1]);
+      for (int m = 0; m < 2; m++) begin
+        sample_sync[m] = {sample_sync[m][0], sampled[m]};
+        sample_held[m] = {sample_held[m][1:0], scan_mode ? rst_sample_n !== 1'b1 : sample_sync[m][1] !== 1'b1};
+      end
+      if (sample_held[0] != 3'b000 || sample_held[1] != 3'b000)
         quiet = 14;
-        identity_set(tap_active);
-        identity_set(tap_shadow);
-        swap_pending = 1'b0;
-      end else if (quiet > 0) begin
+      else if (quiet > 0)
         quiet--;
+
+      // Both sets are the identity set from the edge at which the domain
+      // enters reset. The products formed at the next edge may mix the two
+      // sets and those from the second use the identity set alone, so the
+      // output 5 edges after the entry is undefined and the outputs from 6
+      // edges after it pass their samples unchanged.
+      for (int m = 0; m < 2; m++) begin
+        if (sample_held[m][0] && !sample_held[m][1]) begin
+          identity_from[m] = cyc + 6;
+          identity_due[m]  = 1'b1;
+        end
+      end
+      if (sample_held[0][0] || sample_held[1][0])
+        identity_set(tap_shadow);
+      undefined = 1'b0;
+      if (identity_due[1] && cyc >= identity_from[1]) begin
+        identity_set(tap_active);
+        swap_pending    = 1'b0;
+        identity_due[0] = 1'b0;
+        identity_due[1] = 1'b0;
+      end else if (identity_due[0] && cyc + 1 >= identity_from[0]) begin
+        undefined = 1'b1;
       end
 
       // impulse response
@@ -591,7 +700,7 @@
       // output checks
       edge_followed = quiet > 0;
       edge_clipped  = 1'b0;
-      if (check_on && quiet == 0) begin
+      if (check_on && !undefined) begin
         if ($isunknown({tx_out_i, tx_out_q})) begin
           check_count++;
           out_errors++;
@@ -604,20 +713,24 @@
       // SAT model
       // An output that the model does not follow leaves SAT unknown unless
       // it is known to be set already. A clip at the edge of a clear wins.
-      if (rst_sample_n !== 1'b1) begin
+      // The reset holds SAT and the clip flag at 0, so SAT is 0 from the
+      // edge at which the domain enters reset to the edge after it leaves.
+      if (cyc == sat_clear_edge) begin
         sat_model = 1'b0;
+        sat_known = !sat_clear_loose;
+      end
+      if (edge_clipped) begin
+        sat_model = 1'b1;
         sat_known = 1'b1;
-      end else begin
-        if (cyc == sat_clear_edge) begin
-          sat_model = 1'b0;
-          sat_known = !sat_clear_loose;
-        end
-        if (edge_clipped) begin
-          sat_model = 1'b1;
-          sat_known = 1'b1;
-        end else if (!edge_followed && !sat_model) begin
-          sat_known = 1'b0;
-        end
+      end else if (!edge_followed && !sat_model) begin
+        sat_known = 1'b0;
+      end
+      if (sample_held[0] != 3'b000 && sample_held[1] != 3'b000) begin
+        sat_model = 1'b0;
+        sat_known = 1'b1;
+      end else if (sample_held[0] != 3'b000 || sample_held[1] != 3'b000) begin
+        sat_known = sat_known && !sat_model;
+        sat_model = 1'b0;
       end
       sat_value[cyc % SAT_HIST] = sat_model;
       sat_sure[cyc % SAT_HIST]  = sat_known;
@@ -667,7 +780,6 @@
   int  reg_gap_max;
   int  ctrl_reset_epoch;
   bit  xfer_aborted;
-  real ack_seen_ns;
   bit  ctrl_in_reset = 1'b1;
 
   // Sample edge of the last access
@@ -738,7 +850,6 @@
       end
     end
     rdata       = reg_rdata;
-    ack_seen_ns = $realtime;
     reg_req     = 1'b0;
     reg_write   = 1'(rnd());
     reg_addr    = 8'(rnd());
@@ -791,9 +902,10 @@
     check(data === expected, $sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, addr, data, expected));
   endtask
 
-  logic mon_ack_prev;
-  logic mon_req_prev;
-  bit   mon_req_dropped;
+  logic        mon_ack_prev;
+  logic        mon_req_prev;
+  logic [31:0] mon_rdata_prev;
+  bit          mon_req_dropped;
 
   initial begin
     mon_ack_prev    = 1'b0;
@@ -810,33 +922,43 @@
           check(mon_req_dropped, "reg_ack fell while reg_req was still held (interface 2.1, specification 9)");
         if (reg_ack === 1'b1 && reg_req === 1'b0)
           mon_req_dropped = 1'b1;
+        if (reg_ack === 1'b1 && mon_ack_prev === 1'b1)
+          check(reg_rdata === mon_rdata_prev, "reg_rdata changed while reg_ack was high (interface 2.1)");
       end else begin
         check(reg_ack === 1'b0, "reg_ack high during the control-domain reset (specification 9)");
         mon_req_dropped = 1'b1;
       end
       if (reg_ack === 1'bx && rst_ctrl_n === 1'b1)
         fail("reg_ack unknown");
-      mon_ack_prev = reg_ack;
-      mon_req_prev = reg_req;
+      mon_ack_prev   = reg_ack;
+      mon_req_prev   = reg_req;
+      mon_rdata_prev = reg_rdata;
     end
   end
 
-  always @(posedge reg_ack)
-    if (rst_ctrl_n === 1'b1)
-      check(!sample_in_reset, "reg_ack rose while the sample domain is in reset (specification 9)");
+  // reg_ack rises only at a clk_ctrl edge, and not while the front end
+  // holds the sample reset
+  int unsigned ack_rise_edge;
+
+  always @(posedge reg_ack) begin
+    real rise_ns;
+    rise_ns = $realtime;
+    #0.1;
+    ack_rise_edge = ctrl_edges;
+    if (rst_ctrl_n === 1'b1) begin
+      check(rise_ns == last_ctrl_ns, "reg_ack rose between clk_ctrl edges (specification 9)");
+      check(!front_held_before[0] || !front_held_before[1],
+            "reg_ack rose after the front end took the sample reset, while it holds it (specification 9)");
+    end
+  end
 
   // ==========================================================================
   // Resets
   // ==========================================================================
-  real sample_reset_ns;
-
   task automatic sample_reset_pulse(input real length);
-    rst_sample_n    = 1'b0;
-    sample_in_reset = 1'b1;
-    sample_reset_ns = $realtime;
+    rst_sample_n = 1'b0;
     #(length);
-    rst_sample_n    = 1'b1;
-    sample_in_reset = 1'b0;
+    rst_sample_n = 1'b1;
   endtask
 
   task automatic ctrl_reset_pulse(input real length);
@@ -852,20 +974,56 @@
   endtask
 
   task automatic both_reset_pulse(input real length);
-    rst_sample_n    = 1'b0;
-    rst_ctrl_n      = 1'b0;
-    sample_in_reset = 1'b1;
-    ctrl_in_reset   = 1'b1;
+    rst_sample_n  = 1'b0;
+    rst_ctrl_n    = 1'b0;
+    ctrl_in_reset = 1'b1;
     ctrl_reset_epoch++;
     reg_req = 1'b0;
     #(length);
-    rst_sample_n    = 1'b1;
-    rst_ctrl_n      = 1'b1;
-    sample_in_reset = 1'b0;
+    rst_sample_n = 1'b1;
+    rst_ctrl_n   = 1'b1;
     @(negedge clk_ctrl);
     ctrl_in_reset = 1'b0;
   endtask
 
+  // Where the last reg_ack rose against the last sample reset, by clk_ctrl
+  // edge: 0 before the first edge that sampled rst_sample_n low, 1 at that
+  // edge, 2 at the second, which took the reset, 3 after the front end let
+  // it go and 4 while it held it; -1 where the two models differ
+  function automatic int ack_class();
+    int kind [2];
+    for (int m = 0; m < 2; m++) begin
+      if (ack_rise_edge < front_low[m])
+        kind[m] = 0;
+      else if (ack_rise_edge == front_low[m])
+        kind[m] = 1;
+      else if (ack_rise_edge == front_take[m])
+        kind[m] = 2;
+      else if (front_leave[m] > front_take[m] && ack_rise_edge > front_leave[m])
+        kind[m] = 3;
+      else
+        kind[m] = 4;
+    end
+    return (kind[0] == kind[1]) ? kind[0] : -1;
+  endfunction
+
+  function automatic string class_name(input int kind);
+    case (kind)
+      0:       return "before the reset";
+      1:       return "at the first clk_ctrl edge that sampled the reset";
+      2:       return "at the clk_ctrl edge that took the reset";
+      3:       return "after the reset";
+      4:       return "while the front end held the reset";
+      default: return "at an edge that the models do not agree on";
+    endcase
+  endfunction
+
+  // A withdrawn request is taken again at the first clk_ctrl edge after the
+  // front end lets the reset go, and acknowledged three edges later.
+  function automatic bit ack_after_release();
+    return ack_rise_edge == front_leave[0] + 4 || ack_rise_edge == front_leave[1] + 4;
+  endfunction
+
   // ==========================================================================
   // Register model
   // ==========================================================================
@@ -1192,7 +1350,6 @@
   task automatic start_up();
     rst_sample_n    = 1'b0;
     rst_ctrl_n      = 1'b0;
-    sample_in_reset = 1'b1;
     ctrl_in_reset   = 1'b1;
     reg_req         = 1'b0;
     reg_write       = 1'b0;
@@ -1212,9 +1369,8 @@
     stim_mode = 1;
     default_case();
     #(2.0 * RESET_NS);
-    rst_sample_n    = 1'b1;
-    rst_ctrl_n      = 1'b1;
-    sample_in_reset = 1'b0;
+    rst_sample_n = 1'b1;
+    rst_ctrl_n   = 1'b1;
     @(negedge clk_ctrl);
     ctrl_in_reset = 1'b0;
     check_on = 1'b1;
@@ -1696,22 +1852,36 @@
     logic [31:0] data;
     logic [31:0] status;
     logic [31:0] value;
+    int          taps [NTAP];
+    int          identity [NTAP];
+    int          kind;
     real         offset;
+    real         near [8];
+    string       where;
 
     reg_gap_max = 0;
     stim_mode   = 1;
+    identity_set(identity);
 
     // in each cycle of a read and of a write, mid-stream
+    // The request is raised 1 ns after a clk_ctrl edge, and the reset's
+    // offset counts from it. Without a reset reg_ack rises at the fourth
+    // edge after that one. The near offsets drop the reset 0.05 ns either
+    // side of the second, third and fourth edge, and twice more in the
+    // clock before the fourth.
+    near = '{48.95, 49.05, 73.95, 74.05, 80.3, 86.9, 98.95, 99.05};
     for (int write = 0; write < 2; write++) begin
-      int done_before;
-      int held_over;
-      done_before = 0;
-      held_over   = 0;
-      for (int k = 0; k < 20; k++) begin
+      int reached [4];
+      for (int c = 0; c < 4; c++)
+        reached[c] = 0;
+      for (int k = 0; k < 28; k++) begin
         value = (rnd() & 32'hFF_FFFF) | 32'h1;
         reg_wr(A_FSTART, value);
         reg_expect(A_FSTART, value, "before the sample reset");
-        offset = 2.0 + CTRL_NS * real'(k) / 2.0 + 0.77 * real'(k % 5);
+        if (k < 20)
+          offset = 2.0 + CTRL_NS * real'(k) / 2.0 + 0.77 * real'(k % 5);
+        else
+          offset = near[k - 20];
         fork
           begin
             @(posedge clk_ctrl);
@@ -1725,28 +1895,37 @@
               reg_xfer(1'b0, A_FSTART, 32'h0, data);
           end
         join
-        if (ack_seen_ns < sample_reset_ns)
-          done_before++;
-        else
-          held_over++;
+
+        // sorted by the clk_ctrl edge at which reg_ack rose
+        kind  = ack_class();
+        where = $sformatf("%s with the sample reset at offset %0.2f ns, acknowledged %s",
+                          write ? "write" : "read", offset, class_name(kind));
+        check(kind >= 0 && kind <= 3, $sformatf("%s (specification 9)", where));
+        if (kind >= 0 && kind <= 3)
+          reached[kind]++;
+        if (kind == 3)
+          check(ack_after_release(), $sformatf("%s: reg_ack rose at clk_ctrl edge %0d, the front end let the reset go at edge %0d (specification 9)",
+                                               where, ack_rise_edge, front_leave[1]));
         if (write == 0) begin
-          if (ack_seen_ns < sample_reset_ns)
-            check(data === value, $sformatf("read acknowledged before the reset (offset %0.1f ns) returned 0x%08h, expected 0x%08h",
-                                            offset, data, value));
+          if (kind == 3)
+            check(data === 32'h020000, $sformatf("%s: read 0x%08h, expected the reset value 0x00020000 (specification 9)",
+                                                 where, data));
           else
-            check(data === 32'h020000, $sformatf("read held over the reset (offset %0.1f ns) returned 0x%08h, expected the reset value 0x00020000 (specification 9)",
-                                                 offset, data));
-          reg_expect(A_FSTART, 32'h020000, $sformatf("FSTART after a reset during a read, offset %0.1f ns", offset));
+            check(data === value, $sformatf("%s: read 0x%08h, expected 0x%08h from before the reset (specification 9)",
+                                            where, data, value));
+          reg_expect(A_FSTART, 32'h020000, $sformatf("FSTART after a reset during a read, offset %0.2f ns", offset));
+        end else if (kind == 3) begin
+          reg_expect(A_FSTART, 32'h00AB_CDEF, $sformatf("%s: the write must be carried out after the reset (specification 9)", where));
         end else begin
-          if (ack_seen_ns < sample_reset_ns)
-            reg_expect(A_FSTART, 32'h020000, $sformatf("write acknowledged before the reset (offset %0.1f ns) must not be repeated (specification 9)", offset));
-          else
-            reg_expect(A_FSTART, 32'h00AB_CDEF, $sformatf("write held over the reset (offset %0.1f ns) must be carried out (specification 9)", offset));
+          reg_expect(A_FSTART, 32'h020000, $sformatf("%s: the write was carried out before the reset, which clears it, and must not be repeated (specification 9)",
+                                                     where));
         end
       end
-      check(done_before > 0 && held_over > 0,
-            $sformatf("%s sweep reached %0d transfers done before the reset and %0d held over it, expected both",
-                      write ? "write" : "read", done_before, held_over));
+      $display("%s sweep: %0d acknowledged before the sample reset, %0d and %0d at the clk_ctrl edges that sampled it, %0d after it",
+               write ? "write" : "read", reached[0], reached[1], reached[2], reached[3]);
+      check(reached[0] > 0 && reached[1] > 0 && reached[2] > 0 && reached[3] > 0,
+            $sformatf("%s sweep acknowledged %0d transfers before the reset, %0d and %0d at the first and second clk_ctrl edges that sampled it and %0d after it, expected each",
+                      write ? "write" : "read", reached[0], reached[1], reached[2], reached[3]));
     end
 
     // a reset alone, then an access in the first cycle after it
@@ -1756,29 +1935,60 @@
     reg_expect(A_NPOINTS, 32'd8, "first access after the sample reset");
     steps(30);
 
-    // START acknowledged, request held over the reset: no calibration
-    default_case();
-    write_cal_settings();
-    check_on = 1'b0;
-    @(posedge clk_ctrl);
-    #1.0;
-    reg_write = 1'b1;
-    reg_addr  = A_CTRL;
-    reg_wdata = C_START | C_AUTO_SWAP;
-    reg_req   = 1'b1;
-    wait (reg_ack === 1'b1);
-    repeat (2) @(posedge clk_ctrl);
-    #1.0;
-    sample_reset_pulse(RESET_NS);
-    repeat (12) @(posedge clk_ctrl);
-    #1.0;
-    check(reg_ack === 1'b1, "acknowledged request: reg_ack fell while reg_req was held over the sample reset (specification 9)");
-    reg_req = 1'b0;
-    wait (reg_ack === 1'b0);
-    steps(20);
-    reg_rd(A_STATUS, status);
-    check(status === 32'h0, $sformatf("acknowledged START repeated after the sample reset: STATUS 0x%08h (specification 9)", status));
-    steps(16);
+    // START and a read acknowledged, request held over the reset
+    // The reset falls two clk_ctrl edges after the acknowledge, and 0.05 ns
+    // before the edge that acknowledges it or the edge ahead of that one.
+    // reg_ack and reg_rdata hold until reg_req falls, and no calibration
+    // runs after the START.
+    for (int item = 0; item < 6; item++) begin
+      int place;
+      bit read;
+      place = item % 3;
+      read  = item >= 3;
+      if (read) begin
+        value = (rnd() & 32'hFF_FFFF) | 32'h1;
+        reg_wr(A_FSTART, value);
+      end else begin
+        default_case();
+        write_cal_settings();
+        check_on = 1'b0;
+      end
+      @(posedge clk_ctrl);
+      #1.0;
+      reg_write = !read;
+      reg_addr  = read ? A_FSTART : A_CTRL;
+      reg_wdata = C_START | C_AUTO_SWAP;
+      reg_req   = 1'b1;
+      fork
+        begin
+          if (place == 0) begin
+            wait (reg_ack === 1'b1);
+            repeat (2) @(posedge clk_ctrl);
+            #1.0;
+          end else begin
+            #(place == 1 ? 98.95 : 73.95);
+          end
+          sample_reset_pulse(RESET_NS);
+        end
+        wait (reg_ack === 1'b1);
+      join
+      repeat (12) @(posedge clk_ctrl);
+      #1.0;
+      where = $sformatf("%s held over the sample reset, acknowledged %s", read ? "read" : "START", class_name(place));
+      kind  = ack_class();
+      check(kind == place, $sformatf("%s was acknowledged %s, so this case was not reached", where, class_name(kind)));
+      check(reg_ack === 1'b1, $sformatf("%s: reg_ack fell while reg_req was held (specification 9)", where));
+      if (read)
+        check(reg_rdata === value, $sformatf("%s: reg_rdata 0x%08h, expected 0x%08h (specification 9)", where, reg_rdata, value));
+      reg_req = 1'b0;
+      wait (reg_ack === 1'b0);
+      steps(20);
+      if (!read) begin
+        reg_rd(A_STATUS, status);
+        check(status === 32'h0, $sformatf("%s: STATUS 0x%08h, so the START was repeated (specification 9)", where, status));
+        steps(16);
+      end
+    end
     check_on = 1'b1;
     steps(100);
 
@@ -1794,7 +2004,10 @@
       reg_wr(A_CTRL, C_START | C_AUTO_SWAP);
     join
     cal_npoints = 8;
-    check(ack_seen_ns > sample_reset_ns, "START was acknowledged before the reset, so this case was not reached");
+    kind = ack_class();
+    check(kind == 3, $sformatf("START was acknowledged %s, so this case was not reached", class_name(kind)));
+    check(ack_after_release(), $sformatf("START withdrawn by the sample reset: reg_ack rose at clk_ctrl edge %0d, the front end let the reset go at edge %0d (specification 9)",
+                                         ack_rise_edge, front_leave[1]));
     reg_rd(A_STATUS, status);
     check(status[0] === 1'b1, $sformatf("START held over the sample reset was not carried out: STATUS 0x%08h (specification 9)", status));
     reg_wr(A_CTRL, C_ABORT | C_AUTO_SWAP);
@@ -1803,6 +2016,22 @@
     steps(16);
     check_on = 1'b1;
     steps(200);
+
+    // a reset while a non-identity set streams, at several phases of the
+    // sample clock
+    for (int k = 0; k < 6; k++) begin
+      random_taps(taps, 800, 1'b0);
+      check(!same_taps(taps, identity), "random set is the identity set");
+      write_shadow(taps);
+      swap_now(1'b1);
+      expect_taps(A_ACTIVE, taps, "active before the sample reset");
+      steps(20 + k);
+      #(0.9 * real'(k));
+      sample_reset_pulse(RESET_NS);
+      steps(30);
+      expect_taps(A_ACTIVE, identity, $sformatf("active after a sample reset %0.1f ns after a clk_sample edge", 1.0 + 0.9 * real'(k)));
+      expect_taps(A_SHADOW, identity, $sformatf("shadow after a sample reset %0.1f ns after a clk_sample edge", 1.0 + 0.9 * real'(k)));
+    end
     check(out_errors == 0, $sformatf("%0d output samples wrong around sample resets", out_errors));
   endtask
 
