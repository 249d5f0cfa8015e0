diff -ruN a/constraints/iqcal_func.sdc b/constraints/iqcal_func.sdc
--- a/constraints/iqcal_func.sdc
+++ b/constraints/iqcal_func.sdc
@@ -94,10 +94,11 @@
 # ----------------------------------------------------------------- resets
 set reset_ports [get_ports {rst_sample_n rst_ctrl_n}]
 
-# Both resets are asserted asynchronously and released through their
-# synchronizers, the sample reset also through one on clk_ctrl. One sample
-# period bounds the reset wires, so that every synchronizer of a reset sees
-# its release within one clock.
+# The control reset is asserted at once and released through its
+# synchronizer. The sample reset is asserted and released through its
+# synchronizers on both clocks. One sample period bounds the reset wires,
+# so that every synchronizer of a reset sees each edge within one clock.
 set_max_delay 8.138 -ignore_clock_latency -from $reset_ports
-# The release is synchronized, so removal against the clocks does not apply.
+# Each edge that reaches a register is synchronized, so no hold or removal
+# relation to the clocks applies.
 set_false_path -hold -from $reset_ports
diff -ruN a/rtl/iqc_reset_sync.sv b/rtl/iqc_reset_sync.sv
--- a/rtl/iqc_reset_sync.sv
+++ b/rtl/iqc_reset_sync.sv
@@ -1,22 +1,30 @@
 // ============================================================================
-// iqc_reset_sync.sv : reset synchronizer, asynchronous assert
+// iqc_reset_sync.sv : reset synchronizer
 // ============================================================================
-module iqc_reset_sync (
+// SYNC_ASSERT = 0: asserted at once, released through the two flops.
+// SYNC_ASSERT = 1: asserted and released through the two flops, so that
+// the registers behind it change only just after an edge of this clock.
+module iqc_reset_sync #(
+  parameter bit SYNC_ASSERT = 1'b0
+) (
   input  logic clk,
   input  logic rst_in_n,
   input  logic scan_mode,
   output logic rst_out_n
 );
 
+  logic clear_n;
   logic meta;
   logic sync;
 
-  always_ff @(posedge clk or negedge rst_in_n) begin
-    if (!rst_in_n) begin
+  assign clear_n = SYNC_ASSERT ? 1'b1 : rst_in_n;
+
+  always_ff @(posedge clk or negedge clear_n) begin
+    if (!clear_n) begin
       meta <= 1'b0;
       sync <= 1'b0;
     end else begin
-      meta <= 1'b1;
+      meta <= SYNC_ASSERT ? rst_in_n : 1'b1;
       sync <= meta;
     end
   end
diff -ruN a/rtl/iqcal.sv b/rtl/iqcal.sv
--- a/rtl/iqcal.sv
+++ b/rtl/iqcal.sv
@@ -48,7 +48,10 @@
   logic ctrl_rst_n;
   logic sample_rst_ctrl_n;
 
-  iqc_reset_sync u_sample_rst_sync (
+  // The sample reset is asserted on its clock edges too, since its
+  // registers feed the register port's read data and the compensator's
+  // data path, which have no reset
+  iqc_reset_sync #(.SYNC_ASSERT(1'b1)) u_sample_rst_sync (
     .clk       (clk_sample),
     .rst_in_n  (rst_sample_n),
     .scan_mode (scan_mode),
@@ -62,8 +65,10 @@
     .rst_out_n (ctrl_rst_n)
   );
 
-  // Sample-domain reset state as seen on the control clock
-  iqc_reset_sync u_sample_rst_ctrl_sync (
+  // Sample-domain reset state as seen on the control clock, asserted at a
+  // clk_ctrl edge, so that the front end completes or withdraws a request
+  // at its edges alone
+  iqc_reset_sync #(.SYNC_ASSERT(1'b1)) u_sample_rst_ctrl_sync (
     .clk       (clk_ctrl),
     .rst_in_n  (rst_sample_n),
     .scan_mode (scan_mode),
