diff --git a/design.json b/design.json
index 19c6e8a..e2b9f2c 100644
--- a/design.json
+++ b/design.json
@@ -47,7 +47,8 @@
       "+test=reset_ctrl",
       "+test=reset_both +seed=1",
       "+test=reset_both +seed=2",
-      "+test=bist"
+      "+test=bist",
+      "+test=sat"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index a162aeb..eb57852 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -67,9 +67,11 @@ Address Name         Type Reset        Content
 ======= ============ ==== ============ ==============================================
 0x00    ID           RO   0x1AC001xx   [7:0] TAPS
 0x01    CTRL         RW   0x00000008   [0] START, [1] ABORT, [2] SWAP (write 1, read 0);
-                                       [3] AUTO_SWAP
-0x02    STATUS       RO   0x00000000   [0] BUSY, [1] DONE, [2] ERROR, [7:4] error code,
-                                       [12:8] point being measured
+                                       [3] AUTO_SWAP; [4] SAT_CLEAR (write 1, read 0,
+                                       release 1.1)
+0x02    STATUS       RO   0x00000000   [0] BUSY, [1] DONE, [2] ERROR, [3] SAT (release
+                                       1.1), [7:4] error code, [12:8] point being
+                                       measured
 0x03    NPOINTS      RW   8            [5:0] frequency points, TAPS to 32
 0x04    FSTART       RW   0x020000     [23:0] tone-1 increment of point 0
 0x05    FSTEP        RW   0x020000     [23:0] tone-1 increment step
@@ -89,10 +91,16 @@ are cleared by every START written while the solver is idle. A START that
 is then refused for its point count or for ``bist_en`` sets ERROR with its
 code.
 
-This register map is that of release 1.0, in which STATUS[3] reads 0 and
-a write to CTRL[4] has no effect. Release 1.1 defines them as the sticky
-saturation flag SAT and its clear SAT_CLEAR, in the release 1.1 text of
-this document that the patch in ``eco/`` makes.
+SAT (release 1.1) is a sticky saturation flag. It is set in the clock after
+the compensator writes a Q result that its saturation limited, at either
+limit (section 3.1 of the specification: the rounded sum above 2047 or below
+-2048), and it then holds. A result that reaches a limit exactly, or comes
+within one LSB of it, is not limited and does not set SAT. Writing 1 to
+CTRL[4] (SAT_CLEAR) clears SAT; CTRL[4] reads 0 and its write is taken
+whether or not the solver is busy, and a write to CTRL clears nothing while
+its bit 4 is 0. Results written while the sample reset is asserted do not set
+SAT. The sample reset clears SAT; a control reset alone does not. In release
+1.0, STATUS[3] reads 0 and CTRL[4] has no effect.
 
 2.3 Requests that meet
 ----------------------
@@ -121,6 +129,9 @@ START and SWAP in one write                         START acts, SWAP is ignored
 ``reg_req`` held high across a control reset        taken as a new request once the sample
                                                     domain has dropped its acknowledge
 solver tap write and port tap write in one clock    the solver's write stands
+SAT_CLEAR in the clock in which a clipped result    SAT stays set, since the clip wins over the
+sets SAT (release 1.1)                              clear
+SAT_CLEAR while BUSY (release 1.1)                  SAT is cleared; the calibration goes on
 =================================================== ===============================================
 
 3. SRAM BIST
diff --git a/doc/spec.rst b/doc/spec.rst
index 1f45bef..bcc1709 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -21,11 +21,10 @@ The number of taps per filter is the package constant ``TAPS`` (4). Every
 format in this document is bit-exact against the reference model
 (``model/iqc_model.py``).
 
-This text specifies release 1.0. Release 1.1 adds one function, the
-sticky saturation flag SAT in STATUS[3] with its clear SAT_CLEAR in
-CTRL[4], and changes nothing else. The release 1.1 text of this document
-and of the interface document is made by the patch in ``eco/``, and marks
-each behaviour that it adds as of release 1.1.
+This text specifies release 1.1. It adds one function to release 1.0,
+the sticky saturation flag SAT in STATUS[3] with its clear SAT_CLEAR in
+CTRL[4], and changes nothing else. Each behaviour that release 1.1 adds is
+marked as of release 1.1.
 
 The block is divided into the units below.
 
@@ -115,6 +114,13 @@ Edge  Register  Content
 7     output    ``tx_out_i``, ``tx_out_q``
 ===== ========= ===============================================
 
+A clip flag is registered beside the result (release 1.1). It is 1 after
+edge 6 when that edge wrote a Q result that ``sat12`` limited, that is a
+rounded sum above 2047 or below -2048, and it sets the sticky STATUS[3] SAT
+at edge 7, the edge at which the limited sample leaves the output register.
+The flag is held at 0 while the sample reset is asserted. It changes neither
+the outputs nor the latency.
+
 An input sample that the upconverter launches at edge -1 is taken at edge 0
 and leaves the output register at edge 7. The pin-to-pin latency is
 therefore 8 sample clocks, counted from the launching edge of the input to
@@ -409,17 +415,17 @@ released through a two-flop reset synchronizer on its own clock. The
 sample-domain reset is also synchronized onto ``clk_ctrl`` for the front
 end. ``scan_mode`` bypasses the synchronizers.
 
-A reset of the sample domain alone returns the register file, both tap sets
-(identity), the generator, capture, correlator and solver to their reset
-state. The front end withdraws a request that is not yet acknowledged, holds
+A reset of the sample domain alone returns the register file (SAT
+included, release 1.1), both tap sets (identity), the generator, capture,
+correlator and solver to their reset state. The front end withdraws a request that is not yet acknowledged, holds
 ``reg_ack`` low for a request that was not acknowledged, and carries out a
 request still held once the sample domain is out of reset. A request that
 was already acknowledged keeps ``reg_ack`` high until ``reg_req`` falls and
 is not repeated.
 
 A reset of the control domain alone clears only the front end's request and
-handshake state. Configuration, taps and a running calibration are not
-changed. A write whose request had reached the sample domain is completed
+handshake state. Configuration, taps, SAT (release 1.1) and a running
+calibration are not changed. A write whose request had reached the sample domain is completed
 whole, and one whose request had not is not performed. The holding registers
 for address, data and read data have no reset, so neither outcome writes a
 mixed value. After the reset the front end accepts no request until the
diff --git a/model/iqc_model.py b/model/iqc_model.py
index ded78d7..03ea54e 100644
--- a/model/iqc_model.py
+++ b/model/iqc_model.py
@@ -113,10 +113,19 @@ def identity_taps(taps=TAPS):
     return qq, [0] * taps
 
 
+def rounded_sum(window_i, window_q, hqq, hqi):
+    """Q result before saturation, for a window whose entry m is the input at delay m."""
+    total = sum(h * q for h, q in zip(hqq, window_q)) + sum(h * i for h, i in zip(hqi, window_i))
+    return rhu(total, 10)
+
+
+def is_limited(value):
+    return value != sat(value, 12)
+
+
 def compensate(window_i, window_q, hqq, hqi):
     """One output sample from a window whose entry m is the input at delay m."""
-    total = sum(h * q for h, q in zip(hqq, window_q)) + sum(h * i for h, i in zip(hqi, window_i))
-    return window_i[REF_TAP], sat(rhu(total, 10), 12)
+    return window_i[REF_TAP], sat(rounded_sum(window_i, window_q, hqq, hqi), 12)
 
 
 def compensate_stream(samples_i, samples_q, hqq, hqi):
@@ -137,7 +146,8 @@ def compensate_stream(samples_i, samples_q, hqq, hqi):
 
 class Compensator:
     """Clocked compensator. Each call of clock() is one rising edge and
-    returns tx_out_i and tx_out_q as held after it."""
+    returns tx_out_i and tx_out_q as held after it. reset() is the sample
+    reset. sat is STATUS[3] as held after the edge."""
 
     def __init__(self, taps=TAPS):
         self.taps = taps
@@ -150,18 +160,31 @@ class Compensator:
         self.line_q = [0] * self.taps
         self.line_gen = False
         self.stages = [(0, 0)] * 5
+        self.limited = [False] * 5
+        self.sat = False
+
+    @property
+    def clip(self):
+        """Clip flag registered beside the result."""
+        return self.limited[3]
 
     def write_shadow(self, hqq, hqi):
         self.shadow = (list(hqq), list(hqi))
 
-    def clock(self, tx_i, tx_q, gen_sel=False, gen_i=0, gen_q=0, swap=False):
+    def clock(self, tx_i, tx_q, gen_sel=False, gen_i=0, gen_q=0, swap=False, sat_clear=False):
         # Product stage reads the state left by the previous edge. The
         # identity override follows the sample at the head of the line.
         taps = identity_taps(self.taps) if self.line_gen else self.active
-        product = compensate(self.line_i, self.line_q, *taps)
+        total = rounded_sum(self.line_i, self.line_q, *taps)
+        product = (self.line_i[REF_TAP], sat(total, 12))
+
+        # SAT, set from the clip flag of the result register. A clip in the
+        # clock of a clear wins over the clear.
+        self.sat = self.limited[3] or (self.sat and not sat_clear)
 
         # Sum A, sum B, result and output registers follow
         self.stages = [product] + self.stages[:4]
+        self.limited = [is_limited(total)] + self.limited[:4]
 
         # Swap lands on the same edge
         if swap:
diff --git a/rtl/iqc_comp.sv b/rtl/iqc_comp.sv
index 8d5191f..90861e4 100644
--- a/rtl/iqc_comp.sv
+++ b/rtl/iqc_comp.sv
@@ -15,7 +15,8 @@ module iqc_comp
   input  logic                   swap,
   output logic [NCOEF*TAP_W-1:0] active_taps,
   output logic [11:0]            tx_out_i,
-  output logic [11:0]            tx_out_q
+  output logic [11:0]            tx_out_q,
+  output logic                   clip
 );
 
   localparam int PROD_W   = SAMPLE_W + TAP_W;
@@ -169,6 +170,22 @@ module iqc_comp
     end
   end
 
+  // ----------------------------------------------------------------- clip
+  // High for the clock after each Q result that saturation limited, at
+  // either limit. Held low in reset, so that results written while the
+  // sample reset is asserted do not count (release 1.1).
+  logic clip_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_q <= 1'b0;
+    end else begin
+      clip_q <= (rounded > OUT_MAX) || (rounded < OUT_MIN);
+    end
+  end
+
+  assign clip = clip_q;
+
   // --------------------------------------------------------------- output
   logic [SAMPLE_W-1:0] out_i_q;
   logic [SAMPLE_W-1:0] out_q_q;
diff --git a/rtl/iqc_regs.sv b/rtl/iqc_regs.sv
index cf5bdda..8130397 100644
--- a/rtl/iqc_regs.sv
+++ b/rtl/iqc_regs.sv
@@ -37,7 +37,8 @@ module iqc_regs
   input  logic                   solver_tap_we,
   input  logic [3:0]             solver_tap_index,
   input  logic [TAP_W-1:0]       solver_tap_data,
-  input  logic                   solver_swap
+  input  logic                   solver_swap,
+  input  logic                   comp_clip
 );
 
   localparam logic [NCOEF*TAP_W-1:0] IDENTITY =
@@ -122,6 +123,24 @@ module iqc_regs
     end
   end
 
+  // ---------------------------------------------------- saturation flag
+  // STATUS[3] SAT (release 1.1): set in the clock after the compensator
+  // writes a clipped Q result and held until a write of 1 to CTRL[4]
+  // (SAT_CLEAR). A clip in the clock of the clear leaves it set. Only the
+  // sample reset clears it.
+  logic sat_clear;
+  logic sat_q;
+
+  assign sat_clear = ctrl_write && port_wdata[4];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_q <= 1'b0;
+    end else begin
+      sat_q <= comp_clip || (sat_q && !sat_clear);
+    end
+  end
+
   // ---------------------------------------------------- shadow taps
   // Port writes are dropped during a calibration, so the solver's taps
   // stand. The solver's own writes go in at any time.
@@ -171,7 +190,7 @@ module iqc_regs
     case (port_addr)
       ADDR_ID:        read_value = ID_VALUE;
       ADDR_CTRL:      read_value = {28'd0, cfg_auto_swap, 3'd0};
-      ADDR_STATUS:    read_value = {19'd0, solver_point, solver_errcode, 1'b0,
+      ADDR_STATUS:    read_value = {19'd0, solver_point, solver_errcode, sat_q,
                                     solver_error, solver_done, solver_busy};
       ADDR_NPOINTS:   read_value = {26'd0, cfg_npoints};
       ADDR_FSTART:    read_value = {8'd0, cfg_fstart};
diff --git a/rtl/iqcal.sv b/rtl/iqcal.sv
index 09a4b9f..62be9f1 100644
--- a/rtl/iqcal.sv
+++ b/rtl/iqcal.sv
@@ -150,6 +150,7 @@ module iqcal
   logic [3:0]             solver_tap_index;
   logic [TAP_W-1:0]       solver_tap_data;
   logic                   solver_swap;
+  logic                   comp_clip;
 
   iqc_regs u_regs (
     .clk              (clk_sample),
@@ -182,7 +183,8 @@ module iqcal
     .solver_tap_we    (solver_tap_we),
     .solver_tap_index (solver_tap_index),
     .solver_tap_data  (solver_tap_data),
-    .solver_swap      (solver_swap)
+    .solver_swap      (solver_swap),
+    .comp_clip        (comp_clip)
   );
 
   assign solver_clk_en = solver_busy | cal_start;
@@ -204,7 +206,8 @@ module iqcal
     .swap        (swap),
     .active_taps (active_taps),
     .tx_out_i    (tx_out_i),
-    .tx_out_q    (tx_out_q)
+    .tx_out_q    (tx_out_q),
+    .clip        (comp_clip)
   );
 
   // --------------------------------------------------- tone-pair generator
diff --git a/tb/iqcal_tb.sv b/tb/iqcal_tb.sv
index 039fdb4..751e699 100644
--- a/tb/iqcal_tb.sv
+++ b/tb/iqcal_tb.sv
@@ -8,6 +8,7 @@ module iqcal_tb;
 
   localparam int  NTAP     = 2 * TAPS;
   localparam int  HIST     = 64;
+  localparam int  SAT_HIST = 256;
   localparam real CTRL_NS  = 25.0;
   localparam real RESET_NS = 100.0;
   localparam real WATCH_NS = 4.0e6;
@@ -31,6 +32,8 @@ module iqcal_tb;
   localparam logic [31:0] C_ABORT     = 32'h2;
   localparam logic [31:0] C_SWAP      = 32'h4;
   localparam logic [31:0] C_AUTO_SWAP = 32'h8;
+  localparam logic [31:0] C_SAT_CLEAR = 32'h10;
+  localparam logic [31:0] S_SAT       = 32'h8;
 
   localparam int ERR_POINTS   = 1;
   localparam int ERR_ABORT    = 2;
@@ -188,6 +191,18 @@ module iqcal_tb;
     forever #(CTRL_NS / 2.0) clk_ctrl = ~clk_ctrl;
   end
 
+  int unsigned sample_edges = 0;
+  real         last_sample_ns = 0.0;
+  real         last_ctrl_ns = 0.0;
+
+  always @(posedge clk_sample) begin
+    sample_edges++;
+    last_sample_ns = $realtime;
+  end
+
+  always @(posedge clk_ctrl)
+    last_ctrl_ns = $realtime;
+
   initial begin
     #(WATCH_NS);
     fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, WATCH_NS));
@@ -258,7 +273,8 @@ module iqcal_tb;
   int          out_q [HIST];
   int          det_x [HIST];
 
-  // stimulus: 0 holds hold_i/hold_q, 1 random with extremes
+  // stimulus: 0 holds hold_i/hold_q, 1 random with extremes, 2 samples
+  // whose Q + I / 2 lies at a limit or within one LSB inside it
   int stim_mode;
   int hold_i;
   int hold_q;
@@ -290,6 +306,24 @@ module iqcal_tb;
   int out_errors;
   bit sample_in_reset = 1'b1;
 
+  // SAT model, as held after each edge
+  bit          sat_model;
+  bit          sat_known;
+  bit          edge_followed;
+  bit          edge_clipped;
+  int unsigned sat_clear_edge;
+  bit          sat_clear_loose;
+  bit          sat_value [SAT_HIST];
+  bit          sat_sure [SAT_HIST];
+
+  // single clipping sample, driven after edge clip_drive
+  int unsigned clip_drive;
+  int          clip_i;
+  int          clip_q;
+  int          timed_count;
+  real         timed_lead_min;
+  real         timed_lead_max;
+
   // generator tracking during a calibration
   bit    track_on;
   bit    track_done;
@@ -329,6 +363,18 @@ module iqcal_tb;
     exp_i = in_i[int'((edge_index - 8) % HIST)];
   endfunction
 
+  // Through taps 1024 and 512 at tap 2 these round to 2047, 2046, -2048
+  // and -2047, ties included, so none is limited.
+  function automatic void near_limit_sample(output int sample_i, output int sample_q);
+    int pairs [12][2];
+    int pick;
+    pairs = '{'{0, 2047}, '{-1, 2047}, '{1, 2046}, '{0, 2046}, '{2, 2045}, '{-2, 2047},
+              '{0, -2048}, '{-1, -2048}, '{1, -2048}, '{0, -2047}, '{-1, -2047}, '{-2, -2046}};
+    pick     = int'(rnd() % 12);
+    sample_i = pairs[pick][0];
+    sample_q = pairs[pick][1];
+  endfunction
+
   function automatic int random_sample();
     int r;
     r = int'(rnd() % 8);
@@ -362,6 +408,12 @@ module iqcal_tb;
     end
     stream_total++;
     check_count++;
+    edge_followed = match_old || match_new;
+    edge_clipped  = edge_followed && raw != 0;
+    if (match_old && match_new) begin
+      edge_followed = (raw != 0) == (raw_new != 0);
+      edge_clipped  = raw != 0 && raw_new != 0;
+    end
     if (match_old || match_new) begin
       stream_match++;
       if (raw > 0)
@@ -477,6 +529,11 @@ module iqcal_tb;
     loop_p0     = 35;
     loop_offset = 100;
     impulse_request = 1'b0;
+    clip_drive = 0;
+    sat_model  = 1'b0;
+    sat_known  = 1'b1;
+    sat_clear_edge  = 0;
+    sat_clear_loose = 1'b0;
     latency_i  = -1;
     latency_q  = -1;
     identity_set(tap_active);
@@ -532,6 +589,8 @@ module iqcal_tb;
       end
 
       // output checks
+      edge_followed = quiet > 0;
+      edge_clipped  = 1'b0;
       if (check_on && quiet == 0) begin
         if ($isunknown({tx_out_i, tx_out_q})) begin
           check_count++;
@@ -541,6 +600,27 @@ module iqcal_tb;
           check_output(cyc, got_i, got_q);
         end
       end
+
+      // SAT model
+      // An output that the model does not follow leaves SAT unknown unless
+      // it is known to be set already. A clip at the edge of a clear wins.
+      if (rst_sample_n !== 1'b1) begin
+        sat_model = 1'b0;
+        sat_known = 1'b1;
+      end else begin
+        if (cyc == sat_clear_edge) begin
+          sat_model = 1'b0;
+          sat_known = !sat_clear_loose;
+        end
+        if (edge_clipped) begin
+          sat_model = 1'b1;
+          sat_known = 1'b1;
+        end else if (!edge_followed && !sat_model) begin
+          sat_known = 1'b0;
+        end
+      end
+      sat_value[cyc % SAT_HIST] = sat_model;
+      sat_sure[cyc % SAT_HIST]  = sat_known;
       if (track_on && !track_done) begin
         int exp_i;
         int exp_q;
@@ -552,7 +632,10 @@ module iqcal_tb;
       end
 
       // next input
-      if (impulse_request) begin
+      if (cyc == clip_drive) begin
+        next_i = clip_i;
+        next_q = clip_q;
+      end else if (impulse_request) begin
         next_i = impulse_i;
         next_q = impulse_q;
         impulse_request = 1'b0;
@@ -560,6 +643,8 @@ module iqcal_tb;
       end else if (stim_mode == 1) begin
         next_i = random_sample();
         next_q = random_sample();
+      end else if (stim_mode == 2) begin
+        near_limit_sample(next_i, next_q);
       end else begin
         next_i = hold_i;
         next_q = hold_q;
@@ -585,6 +670,32 @@ module iqcal_tb;
   real ack_seen_ns;
   bit  ctrl_in_reset = 1'b1;
 
+  // Sample edge of the last access
+  // The front end takes a request at the first clk_ctrl edge after it is
+  // raised, and the sample domain acknowledges it at the third clk_sample
+  // edge after that, behind its two-flop synchronizer. A read returns the
+  // registers as held before that edge and a write acts at it. The edge is
+  // loose by one when a clk_sample edge falls on the clk_ctrl edge.
+  int unsigned xfer_edge;
+  bit          xfer_loose;
+
+  always @(posedge reg_req) begin
+    bit          write;
+    logic [7:0]  addr;
+    logic [31:0] wdata;
+    write = reg_write;
+    addr  = reg_addr;
+    wdata = reg_wdata;
+    @(posedge clk_ctrl);
+    #0.5;
+    xfer_loose = last_sample_ns == last_ctrl_ns;
+    xfer_edge  = (last_sample_ns > last_ctrl_ns) ? sample_edges + 2 : sample_edges + 3;
+    if (write && addr == A_CTRL && (wdata & C_SAT_CLEAR) != 0) begin
+      sat_clear_edge  = xfer_edge;
+      sat_clear_loose = xfer_loose;
+    end
+  end
+
   task automatic reg_xfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata);
     int guard;
@@ -655,9 +766,28 @@ module iqcal_tb;
     reg_xfer(1'b0, addr, 32'h0, data);
   endtask
 
+  // SAT as a read of STATUS at the last access edge returns it
+  function automatic bit sat_read_known();
+    int unsigned prior_edge;
+    prior_edge = xfer_edge - 1;
+    if (!sat_sure[prior_edge % SAT_HIST])
+      return 1'b0;
+    if (xfer_loose)
+      return sat_sure[(prior_edge - 1) % SAT_HIST] && sat_value[(prior_edge - 1) % SAT_HIST] == sat_value[prior_edge % SAT_HIST];
+    return 1'b1;
+  endfunction
+
+  function automatic bit sat_read_value();
+    return sat_value[(xfer_edge - 1) % SAT_HIST];
+  endfunction
+
   task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
     logic [31:0] data;
     reg_rd(addr, data);
+    if (addr == A_STATUS) begin
+      check(sat_read_known(), $sformatf("%s: the SAT model cannot tell SAT for this read of STATUS", what));
+      expected[3] = sat_read_value();
+    end
     check(data === expected, $sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, addr, data, expected));
   endtask
 
@@ -1098,7 +1228,6 @@ module iqcal_tb;
     int          taps [NTAP];
     int          window;
     int          latency;
-    logic [31:0] data;
 
     // impulse through the identity set
     stim_mode = 0;
@@ -1128,8 +1257,7 @@ module iqcal_tb;
     for (int block = 0; block < 16; block++) begin
       steps(500);
       window += 500;
-      reg_rd(A_STATUS, data);
-      check(data === 32'h0, $sformatf("STATUS 0x%08h while idle", data));
+      reg_expect(A_STATUS, 32'h0, "STATUS while idle");
     end
     reg_wr(A_FSTART, 32'h0123_4567);
     reg_expect(A_FSTART, 32'h0023_4567, "FSTART during streaming");
@@ -2082,6 +2210,278 @@ module iqcal_tb;
           $sformatf("stream after the BIST abort: %0d of %0d samples matched", stream_match, stream_total));
   endtask
 
+  // ==========================================================================
+  // sat
+  // ==========================================================================
+  // Q result Q + I / 2 of the sample at tap 2, rounded half up
+  function automatic void sum_taps(output int taps [NTAP]);
+    for (int k = 0; k < NTAP; k++)
+      taps[k] = 0;
+    taps[2]        = 1024;
+    taps[TAPS + 2] = 512;
+  endfunction
+
+  task automatic expect_sat(input bit value, input logic [31:0] others, input string what);
+    logic [31:0] status;
+    reg_rd(A_STATUS, status);
+    check(status === (others | (value ? S_SAT : 32'h0)),
+          $sformatf("%s: STATUS 0x%08h, expected SAT %0d (interface 2.2)", what, status, value));
+    if (sat_read_known())
+      check(sat_read_value() == value, $sformatf("%s: the SAT model gives %0d", what, sat_read_value()));
+  endtask
+
+  // The swap is seen on outputs that differ between the sets, which a
+  // held zero input does not give.
+  task automatic swap_in(input int taps [NTAP], input bit auto_swap);
+    stim_mode = 2;
+    write_shadow(taps);
+    swap_now(auto_swap);
+    stim_mode = 0;
+    steps(12);
+  endtask
+
+  task automatic clear_sat(input string what);
+    reg_wr(A_CTRL, C_SAT_CLEAR | C_AUTO_SWAP);
+    expect_sat(1'b0, 32'h0, what);
+  endtask
+
+  // One clipping sample, then the held input
+  task automatic clip_once(input int value_i, input int value_q);
+    steps(1);
+    clip_i     = value_i;
+    clip_q     = value_q;
+    clip_drive = cyc + 1;
+    steps(12);
+  endtask
+
+  // Access whose request the front end takes at a clk_ctrl edge chosen
+  // ahead, with one clipping sample that leaves the output register at
+  // offset edges from the edge of the access.
+  task automatic timed_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input int offset,
+                              input int value_i, input int value_q, output logic [31:0] rdata);
+    real         raise_ns;
+    real         take_ns;
+    real         first_ns;
+    real         ack_ns;
+    int          ahead;
+    int          guard;
+    int unsigned access_edge;
+
+    // A clk_ctrl edge 0.5 ns or more from every clk_sample edge, so that the
+    // synchronizer's first edge is certain.
+    steps(1);
+    raise_ns = last_ctrl_ns + CTRL_NS * $ceil((last_sample_ns + 16.0 * period_ns - last_ctrl_ns) / CTRL_NS);
+    forever begin
+      take_ns  = raise_ns + CTRL_NS;
+      ahead    = int'($floor((take_ns - last_sample_ns) / period_ns)) + 1;
+      first_ns = last_sample_ns + real'(ahead) * period_ns;
+      if (first_ns - take_ns > 0.5 && take_ns - (first_ns - period_ns) > 0.5)
+        break;
+      raise_ns += CTRL_NS;
+    end
+    access_edge = sample_edges + 32'(ahead) + 2;
+    timed_count++;
+    if (timed_count == 1 || first_ns - take_ns < timed_lead_min)
+      timed_lead_min = first_ns - take_ns;
+    if (timed_count == 1 || first_ns - take_ns > timed_lead_max)
+      timed_lead_max = first_ns - take_ns;
+    clip_i      = value_i;
+    clip_q      = value_q;
+    clip_drive  = 32'(int'(access_edge) + offset - 8);
+
+    // request
+    while ($realtime < raise_ns - 0.01)
+      @(posedge clk_ctrl);
+    #1.0;
+    check(reg_ack === 1'b0, "reg_ack high before a timed access");
+    reg_write = write;
+    reg_addr  = addr;
+    reg_wdata = wdata;
+    reg_req   = 1'b1;
+    @(posedge clk_ctrl);
+    #1.0;
+    check(xfer_edge == access_edge && !xfer_loose,
+          $sformatf("timed access: edge %0d from the request, %0d planned", xfer_edge, access_edge));
+
+    // acknowledge, three clk_ctrl edges after the front end took the request
+    guard = 0;
+    while (reg_ack !== 1'b1 && guard < 400) begin
+      @(posedge clk_ctrl);
+      #1.0;
+      guard++;
+    end
+    ack_ns = last_ctrl_ns;
+    check(ack_ns > take_ns + 3.0 * CTRL_NS - 0.01 && ack_ns < take_ns + 3.0 * CTRL_NS + 0.01,
+          $sformatf("timed access: reg_ack rose at %0.3f ns, expected %0.3f ns, so its sample edge is not known",
+                    ack_ns, take_ns + 3.0 * CTRL_NS));
+    rdata   = reg_rdata;
+    reg_req = 1'b0;
+    while (reg_ack !== 1'b0 && guard < 800) begin
+      @(posedge clk_ctrl);
+      #1.0;
+      guard++;
+    end
+    check(guard < 800, "timed access: handshake did not complete");
+  endtask
+
+  task automatic test_sat();
+    int          taps [NTAP];
+    int          identity [NTAP];
+    int          clips [6][2];
+    logic [31:0] data;
+    logic [31:0] status;
+    string       what;
+
+    // Q + I / 2 rounds to 2048, 2049 and 3071, and to -2049 (twice, once
+    // from a tie) and -3072
+    clips = '{'{1, 2047}, '{3, 2047}, '{2047, 2047}, '{-2, -2048}, '{-3, -2048}, '{-2048, -2048}};
+    reg_gap_max = 2;
+    stim_mode   = 0;
+    hold_i      = 0;
+    hold_q      = 0;
+    timed_count = 0;
+    identity_set(identity);
+    sum_taps(taps);
+    swap_in(taps, 1'b1);
+    expect_sat(1'b0, 32'h0, "from reset");
+
+    // results at and within one LSB of each limit
+    stim_mode    = 2;
+    stream_match = 0;
+    stream_total = 0;
+    steps(600);
+    stim_mode = 0;
+    steps(10);
+    check(stream_total > 550 && stream_match == stream_total,
+          $sformatf("near-limit stream: %0d of %0d samples matched", stream_match, stream_total));
+    expect_sat(1'b0, 32'h0, "results at a limit or within one LSB of it");
+
+    // single clips at each limit, then held
+    for (int k = 0; k < 6; k++) begin
+      what = $sformatf("clip of I %0d Q %0d", clips[k][0], clips[k][1]);
+      clip_once(clips[k][0], clips[k][1]);
+      expect_sat(1'b1, 32'h0, what);
+      steps(300);
+      expect_sat(1'b1, 32'h0, {what, ", 300 clocks later"});
+      reg_wr(A_CTRL, 32'hFFFF_FFEE);
+      expect_sat(1'b1, 32'h0, {what, ", after a CTRL write with bit 4 at 0"});
+      reg_expect(A_CTRL, C_AUTO_SWAP, "CTRL after a write with bit 4 at 0");
+      reg_wr(A_CTRL, C_SAT_CLEAR);
+      expect_sat(1'b0, 32'h0, {what, ", after SAT_CLEAR"});
+      reg_expect(A_CTRL, 32'h0, "CTRL after SAT_CLEAR with AUTO_SWAP 0");
+      reg_wr(A_CTRL, C_AUTO_SWAP);
+    end
+
+    // clipping streams, one limit at a time
+    for (int k = 0; k < 6; k++) begin
+      what   = $sformatf("stream of I %0d Q %0d", clips[k][0], clips[k][1]);
+      hold_i = clips[k][0];
+      hold_q = clips[k][1];
+      steps(40);
+      expect_sat(1'b1, 32'h0, what);
+      reg_wr(A_CTRL, C_SAT_CLEAR | C_AUTO_SWAP);
+      expect_sat(1'b1, 32'h0, {what, ", cleared while every result clips"});
+      hold_i = 0;
+      hold_q = 0;
+      steps(12);
+      clear_sat({what, ", cleared after it ends"});
+    end
+    reg_expect(A_CTRL, C_AUTO_SWAP, "CTRL after SAT_CLEAR, which reads 0");
+
+    // reads sampled before and at the edge that sets SAT
+    for (int round = 0; round < 3; round++) begin
+      for (int offset = -3; offset <= 2; offset++) begin
+        int pick;
+        pick = (offset + 3 + round) % 6;
+        timed_access(1'b0, A_STATUS, 32'h0, offset, clips[pick][0], clips[pick][1], data);
+        check(data === (offset < 0 ? S_SAT : 32'h0),
+              $sformatf("read at edge e of a clip leaving the output register at e %0s %0d: STATUS 0x%08h, expected SAT %0d (interface 2.2, specification 3.3)",
+                        offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, data, offset < 0));
+        steps(12);
+        expect_sat(1'b1, 32'h0, "after the timed read");
+        clear_sat("before the next timed read");
+      end
+    end
+
+    // SAT_CLEAR near and in the clock of a clip
+    for (int round = 0; round < 4; round++) begin
+      for (int offset = -2; offset <= 1; offset++) begin
+        int pick;
+        pick = (offset + 2 + round) % 6;
+        if (round % 2 == 1) begin
+          clip_once(clips[5 - pick][0], clips[5 - pick][1]);
+          expect_sat(1'b1, 32'h0, "set ahead of a timed clear");
+        end
+        timed_access(1'b1, A_CTRL, C_SAT_CLEAR | C_AUTO_SWAP, offset, clips[pick][0], clips[pick][1], data);
+        steps(12);
+        expect_sat(offset >= 0,
+                   32'h0, $sformatf("clear at edge e of a clip leaving the output register at e %0s %0d%s (interface 2.3)",
+                                    offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
+                                    round % 2 == 1 ? ", SAT set before" : ""));
+        clear_sat("before the next timed clear");
+      end
+    end
+
+    // a control reset alone leaves SAT, and a clip during it sets SAT
+    clip_once(clips[0][0], clips[0][1]);
+    ctrl_reset_pulse(RESET_NS);
+    expect_sat(1'b1, 32'h0, "first access after the control reset");
+    clear_sat("after the control reset");
+    fork
+      ctrl_reset_pulse(RESET_NS);
+      clip_once(clips[3][0], clips[3][1]);
+    join
+    expect_sat(1'b1, 32'h0, "clip during the control reset");
+
+    // a sample reset alone clears SAT, which then works again
+    sample_reset_pulse(RESET_NS);
+    expect_sat(1'b0, 32'h0, "first access after the sample reset");
+    expect_taps(A_ACTIVE, identity, "active after the sample reset");
+    swap_in(taps, 1'b1);
+    clip_once(clips[4][0], clips[4][1]);
+    expect_sat(1'b1, 32'h0, "clip after the sample reset");
+
+    // results that clip while the sample reset is asserted
+    clear_sat("before a clip within the sample reset");
+    steps(1);
+    clip_i     = clips[2][0];
+    clip_q     = clips[2][1];
+    clip_drive = cyc + 1;
+    steps(5);
+    sample_reset_pulse(RESET_NS);
+    expect_sat(1'b0, 32'h0, "clip written while the sample reset is asserted");
+    swap_in(taps, 1'b1);
+
+    // SAT_CLEAR while BUSY, through identity taps, which cannot clip
+    clip_once(clips[1][0], clips[1][1]);
+    expect_sat(1'b1, 32'h0, "clip before the calibration");
+    swap_in(identity, 1'b0);
+    if (!load_case("cal_basic"))
+      return;
+    write_cal_settings();
+    check_on = 1'b0;
+    reg_wr(A_CTRL, C_START);
+    steps(400);
+    reg_rd(A_STATUS, status);
+    check(status[3:0] === 4'b1001, $sformatf("STATUS 0x%08h before SAT_CLEAR, expected BUSY and SAT", status));
+    reg_wr(A_CTRL, C_SAT_CLEAR);
+    reg_rd(A_STATUS, status);
+    check(status[3:0] === 4'b0001, $sformatf("SAT_CLEAR while BUSY: STATUS 0x%08h, expected BUSY without SAT (interface 2.3)", status));
+    wait_idle(status, 40);
+    expect_status(status, 1'b1, 1'b0, 0, "calibration after SAT_CLEAR while BUSY");
+    check(status[3] === 1'b0, $sformatf("STATUS 0x%08h after a calibration through identity taps, expected SAT 0", status));
+    expect_taps(A_SHADOW, case_taps, "shadow after a calibration with SAT_CLEAR while BUSY");
+    expect_taps(A_ACTIVE, identity, "active after a calibration without AUTO_SWAP");
+    steps(16);
+    check_on = 1'b1;
+    steps(16);
+    reg_wr(A_CTRL, C_SAT_CLEAR | C_AUTO_SWAP);
+    expect_sat(1'b0, status & ~S_SAT, "after the calibration");
+    check(out_errors == 0, $sformatf("sat: %0d output samples wrong", out_errors));
+    $display("timed accesses %0d, first clk_sample edge %0.3f to %0.3f ns after the clk_ctrl edge that takes them",
+             timed_count, timed_lead_min, timed_lead_max);
+  endtask
+
   // ==========================================================================
   // Run selection
   // ==========================================================================
@@ -2124,6 +2524,8 @@ module iqcal_tb;
       test_reset_both();
     else if (test_name == "bist")
       test_bist();
+    else if (test_name == "sat")
+      test_sat();
     else
       fail($sformatf("unknown test %s", test_name));
     $display("run %s seed %0d: %0d sample clocks, %0.0f ns", test_name, seed, cyc, $realtime - started);
diff --git a/tests/test_model.py b/tests/test_model.py
index 3dd8dbb..b45b01d 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -154,6 +154,123 @@ def test_generator_selected_uses_identity():
     assert comp.active == (hqq, hqi)
 
 
+# ----------------------------------------------------------------------------
+# Saturation flag
+# ----------------------------------------------------------------------------
+def sum_taps():
+    """Q result Q + I / 2 of the sample at tap 2, rounded half up."""
+    hqq = [0] * model.TAPS
+    hqi = [0] * model.TAPS
+    hqq[model.REF_TAP] = 1024
+    hqi[model.REF_TAP] = 512
+    return hqq, hqi
+
+
+def swapped_compensator():
+    comp = model.Compensator()
+    comp.write_shadow(*sum_taps())
+    comp.clock(0, 0, swap=True)
+    for _ in range(10):
+        comp.clock(0, 0)
+    return comp
+
+
+def run_one(comp, sample_i, sample_q, edges=12, clear_at=None):
+    """Drive one sample, taken at edge 0, then zeros. Returns the outputs,
+    clip flags and SAT as held after each edge."""
+    outputs, clips, flags = [], [], []
+    for edge in range(edges):
+        drive = (sample_i, sample_q) if edge == 0 else (0, 0)
+        outputs.append(comp.clock(*drive, sat_clear=(edge == clear_at)))
+        clips.append(comp.clip)
+        flags.append(comp.sat)
+    return outputs, clips, flags
+
+
+@pytest.mark.parametrize("sample_i, sample_q, expected", [
+    (1, 2047, 2048),
+    (3, 2047, 2049),
+    (2047, 2047, 3071),
+    (-2, -2048, -2049),
+    (-3, -2048, -2049),
+    (-2048, -2048, -3072),
+])
+def test_rounded_sum_beyond_a_limit(sample_i, sample_q, expected):
+    hqq, hqi = sum_taps()
+    window_i = [0] * model.TAPS
+    window_q = [0] * model.TAPS
+    window_i[model.REF_TAP] = sample_i
+    window_q[model.REF_TAP] = sample_q
+    assert model.rounded_sum(window_i, window_q, hqq, hqi) == expected
+    assert model.is_limited(expected)
+
+
+@pytest.mark.parametrize("sample_i, sample_q, expected", [
+    (0, 2047, 2047),
+    (-1, 2047, 2047),
+    (0, 2046, 2046),
+    (2, 2045, 2046),
+    (-1, -2048, -2048),
+    (0, -2048, -2048),
+    (-2, -2046, -2047),
+    (0, -2047, -2047),
+])
+def test_at_or_within_one_lsb_of_a_limit(sample_i, sample_q, expected):
+    comp = swapped_compensator()
+    outputs, clips, flags = run_one(comp, sample_i, sample_q)
+    assert outputs[7] == (sample_i, expected)
+    assert not any(clips) and not any(flags)
+
+
+@pytest.mark.parametrize("sample_i, sample_q, limit", [(1, 2047, 2047), (-2, -2048, -2048)])
+def test_sat_set_as_the_clipped_sample_leaves(sample_i, sample_q, limit):
+    comp = swapped_compensator()
+    outputs, clips, flags = run_one(comp, sample_i, sample_q)
+    assert outputs[7] == (sample_i, limit)
+    assert clips == [edge == 6 for edge in range(12)]
+    assert flags == [edge >= 7 for edge in range(12)]
+
+
+def test_sat_held_until_cleared():
+    comp = swapped_compensator()
+    run_one(comp, 1, 2047)
+    for _ in range(100):
+        comp.clock(0, 0)
+        assert comp.sat
+    comp.clock(0, 0, sat_clear=True)
+    assert not comp.sat
+    for _ in range(20):
+        comp.clock(0, 2047)
+        assert not comp.sat
+
+
+@pytest.mark.parametrize("clear_at, left", [(5, True), (6, True), (7, True), (8, False), (9, False)])
+def test_clip_in_the_clock_of_a_clear_wins(clear_at, left):
+    comp = swapped_compensator()
+    _, _, flags = run_one(comp, 3, 2047, clear_at=clear_at)
+    assert flags[7] and flags[-1] is left
+
+
+def test_sample_reset_clears_sat():
+    comp = swapped_compensator()
+    run_one(comp, 1, 2047)
+    assert comp.sat
+    comp.reset()
+    assert not comp.sat and not comp.clip
+    for _ in range(20):
+        comp.clock(2047, 2047)
+    assert not comp.sat
+
+
+def test_generator_through_identity_never_sets_sat():
+    comp = model.Compensator()
+    comp.write_shadow(*sum_taps())
+    comp.clock(0, 0, swap=True)
+    for _ in range(20):
+        comp.clock(2047, 2047, gen_sel=True, gen_i=2047, gen_q=2047)
+        assert not comp.sat
+
+
 # ----------------------------------------------------------------------------
 # Generator, capture and correlator
 # ----------------------------------------------------------------------------
