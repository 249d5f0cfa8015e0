diff -ruN a/rtl/iqc_pkg.sv b/rtl/iqc_pkg.sv
--- a/rtl/iqc_pkg.sv
+++ b/rtl/iqc_pkg.sv
@@ -30,7 +30,9 @@
   localparam logic [7:0] ADDR_ACTIVE     = 8'h10;
   localparam logic [7:0] ADDR_SHADOW     = 8'h20;
 
-  localparam logic [31:0] ID_VALUE = {16'h1AC0, 8'h01, 8'(TAPS)};
+  // ID[15:8] is the revision: 0x01 for releases 1.0 to 1.4, 0x02 for
+  // release 1.5, which adds CTRL[5] CLEAR.
+  localparam logic [31:0] ID_VALUE = {16'h1AC0, 8'h02, 8'(TAPS)};
 
   // ----------------------------------------------------------- error codes
   localparam logic [3:0] ERR_NONE      = 4'd0;
diff -ruN a/rtl/iqc_regs.sv b/rtl/iqc_regs.sv
--- a/rtl/iqc_regs.sv
+++ b/rtl/iqc_regs.sv
@@ -31,6 +31,7 @@
   input  logic [NCOEF*TAP_W-1:0] active_taps,
 
   input  logic                   solver_busy,
+  output logic                   status_clear,
   input  logic                   solver_done,
   input  logic                   solver_error,
   input  logic [3:0]             solver_errcode,
@@ -138,6 +139,14 @@
     end
   end
 
+  // ---------------------------------------------------- outcome clear
+  // CTRL[5] CLEAR (release 1.5): a write of 1 while the solver is idle
+  // clears DONE, ERROR and the error code at the write's edge. It is
+  // decoded in the access clock and opens the solver's clock gate for that
+  // edge, since the solver holds them. Ignored while BUSY, like the
+  // configuration writes.
+  assign status_clear = ctrl_write && port_wdata[5] && !solver_busy;
+
   // ---------------------------------------------------- saturation flag
   // STATUS[3] SAT (release 1.1): set in the clock after the compensator
   // writes a clipped Q result and held until a write of 1 to CTRL[4]
diff -ruN a/rtl/iqc_solver.sv b/rtl/iqc_solver.sv
--- a/rtl/iqc_solver.sv
+++ b/rtl/iqc_solver.sv
@@ -10,6 +10,7 @@
   /* verilator lint_off SYMRSVDWORD */
   input  logic                   abort,
   /* verilator lint_on SYMRSVDWORD */
+  input  logic                   clear,
   input  logic                   bist_active,
   input  logic [5:0]             cfg_npoints,
   input  logic [PHASE_W-1:0]     cfg_fstart,
@@ -1201,6 +1202,15 @@
           default: state <= S_IDLE;
         endcase
       end
+
+      // -------------------------------------------------- outcome clear
+      // CLEAR (release 1.5) comes only while the solver is idle, and wins
+      // over every other write of the outcome registers at its edge.
+      if (clear) begin
+        done    <= 1'b0;
+        error   <= 1'b0;
+        errcode <= ERR_NONE;
+      end
     end
   end
 
diff -ruN a/rtl/iqcal.sv b/rtl/iqcal.sv
--- a/rtl/iqcal.sv
+++ b/rtl/iqcal.sv
@@ -137,6 +137,7 @@
   logic                   cfg_auto_swap;
   logic                   cal_start;
   logic                   cal_abort;
+  logic                   status_clear;
   logic                   swap;
   logic [NCOEF*TAP_W-1:0] shadow_taps;
   logic [NCOEF*TAP_W-1:0] active_taps;
@@ -177,6 +178,7 @@
     .shadow_taps      (shadow_taps),
     .active_taps      (active_taps),
     .solver_busy      (solver_busy),
+    .status_clear     (status_clear),
     .solver_done      (solver_done),
     .solver_error     (solver_error),
     .solver_errcode   (solver_errcode),
@@ -188,7 +190,8 @@
     .comp_clip        (comp_clip)
   );
 
-  assign solver_clk_en = solver_busy | cal_start;
+  // A CLEAR write opens the solver's gate for the edge at which it acts
+  assign solver_clk_en = solver_busy | cal_start | status_clear;
 
   // ----------------------------------------------------------- compensator
   logic             gen_sel;
@@ -320,6 +323,7 @@
     .rst_n          (sample_rst_n),
     .start          (cal_start),
     .abort          (cal_abort),
+    .clear          (status_clear),
     .bist_active    (bist_active),
     .cfg_npoints    (cfg_npoints),
     .cfg_fstart     (cfg_fstart),
