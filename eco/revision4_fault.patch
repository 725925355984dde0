--- a/rtl/psl_requant.sv
+++ b/rtl/psl_requant.sv
@@ -236,7 +236,9 @@
 
   // lanes
   for (genvar k = 0; k < LANES; k++) begin : g_lane
-    psl_requant_lane u_lane (
+    psl_requant_lane #(
+      .LATE_ENABLE (k == 0)
+    ) u_lane (
       .clk                   (clk),
       .test_enable           (test_enable),
       .beat_valid            (in_valid),
--- a/rtl/psl_requant_lane.sv
+++ b/rtl/psl_requant_lane.sv
@@ -2,7 +2,9 @@
 // The predicted exponent is decoded straight from the macro's read data, because the
 // error of row 0 feeds row 1 in the very next cycle. Everything else from the macro
 // passes through a register first.
-module psl_requant_lane (
+module psl_requant_lane #(
+  parameter bit LATE_ENABLE = 1'b0
+) (
   input  logic        clk,
   input  logic        test_enable,
 
@@ -84,7 +86,9 @@
   logic [63:0] ram_rdata;
   logic [63:0] buffer_data;
 
-  psl_sram_256x64 u_history (
+  psl_sram_256x64 #(
+    .LATE_ENABLE (LATE_ENABLE)
+  ) u_history (
     .clk         (clk),
     .test_enable (test_enable),
     .ce    (ram_ce),
--- a/rtl/psl_sram_256x64.sv
+++ b/rtl/psl_sram_256x64.sv
@@ -1,5 +1,7 @@
 // Exponent history, 256 words of 64 bits
-module psl_sram_256x64 (
+module psl_sram_256x64 #(
+  parameter bit LATE_ENABLE = 1'b0
+) (
   input  logic         clk,
   input  logic         test_enable,
   input  logic         ce,
@@ -10,10 +12,24 @@
 );
 
   logic gated_clk;
+  logic gate_enable;
+
+  // Fault case for the testbench: the gate opens one cycle after the access.
+  if (LATE_ENABLE) begin : g_late
+    logic ce_late;
+
+    always_ff @(posedge clk) begin
+      ce_late <= ce;
+    end
+
+    assign gate_enable = ce_late;
+  end else begin : g_on_time
+    assign gate_enable = ce;
+  end
 
   psl_macro_clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (ce),
+    .enable      (gate_enable),
     .test_enable (test_enable),
     .gclk        (gated_clk)
   );
