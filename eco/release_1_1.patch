diff --git a/doc/interface.rst b/doc/interface.rst
index f6b4769..eb57852 100644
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
@@ -89,6 +91,17 @@ are cleared by every START written while the solver is idle. A START that
 is then refused for its point count or for ``bist_en`` sets ERROR with its
 code.
 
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
+
 2.3 Requests that meet
 ----------------------
 
@@ -116,6 +129,9 @@ START and SWAP in one write                         START acts, SWAP is ignored
 ``reg_req`` held high across a control reset        taken as a new request once the sample
                                                     domain has dropped its acknowledge
 solver tap write and port tap write in one clock    the solver's write stands
+SAT_CLEAR in the clock in which a clipped result    SAT stays set, since the clip wins over the
+sets SAT (release 1.1)                              clear
+SAT_CLEAR while BUSY (release 1.1)                  SAT is cleared; the calibration goes on
 =================================================== ===============================================
 
 3. SRAM BIST
diff --git a/doc/spec.rst b/doc/spec.rst
index 6efcf81..1dca665 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -109,6 +109,13 @@ Edge  Register  Content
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
@@ -403,17 +410,17 @@ released through a two-flop reset synchronizer on its own clock. The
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
diff --git a/tests/test_model.py b/tests/test_model.py
index 3dd8dbb..75847e1 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -154,6 +154,128 @@ def test_generator_selected_uses_identity():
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
+    (-3, -2048, -2050),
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
+    assert flags[-1] is left
+    assert flags[7] is (clear_at != 8)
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
+    for _ in range(10):
+        comp.clock(0, 0, gen_sel=True, gen_i=2047, gen_q=2047)
+    assert not comp.sat
+    comp.clock(0, 0)
+    for _ in range(10):
+        comp.clock(0, 0)
+    assert comp.sat
+
+
 # ----------------------------------------------------------------------------
 # Generator, capture and correlator
 # ----------------------------------------------------------------------------
