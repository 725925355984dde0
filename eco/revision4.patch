--- a/rtl/organza_psl.sv
+++ b/rtl/organza_psl.sv
@@ -229,6 +229,7 @@
   psl_link_rx #(
     .LANES (LANES)
   ) u_link_rx (
+    .test_enable     (scan_en),
     .link_clk        (link_clk_g),
     .link_rst_n      (link_rst_n_sync),
     .link_fifo_rst_n (link_fifo_rst_n),
@@ -268,6 +269,7 @@
   psl_align #(
     .LANES (LANES)
   ) u_align (
+    .test_enable  (scan_en),
     .clk          (core_clk_g),
     .rst_n        (dp_rst_n),
     .cfg_head     (cfg_head),
@@ -396,6 +398,7 @@
   psl_requant #(
     .LANES (LANES)
   ) u_requant (
+    .test_enable (scan_en),
     .clk        (core_clk_g),
     .rst_n      (dp_rst_n),
     .cfg_coef   (cfg_coef),
@@ -425,6 +428,7 @@
   psl_link_tx #(
     .LANES (LANES)
   ) u_link_tx (
+    .test_enable     (scan_en),
     .core_clk        (core_clk_g),
     .core_fifo_rst_n (core_fifo_rst_n),
     .dp_rst_n        (dp_rst_n),
--- a/rtl/psl_ahb_regs.sv
+++ b/rtl/psl_ahb_regs.sv
@@ -59,7 +59,7 @@
   localparam logic [9:0] ADDR_IRQ_STATUS = 10'h009;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00A;
 
-  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h03, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h04, 8'(LANES)};
 
   // {groups, defexp, coef, head}, reset GROUPS 2 and DEFEXP 6
   localparam logic [14:0] CONFIG_RESET = {8'd2, 4'd6, 2'd0, 1'b0};
--- a/rtl/psl_align.sv
+++ b/rtl/psl_align.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  test_enable,
   input  logic                  cfg_head,
   input  logic [7:0]            cfg_groups,
 
@@ -214,6 +215,7 @@
   ) u_bank_a (
     .clk        (clk),
     .rst_n      (rst_n),
+    .test_enable (test_enable),
     .write      (write_a),
     .write_row  (write_row),
     .write_data (write_data),
@@ -227,6 +229,7 @@
   ) u_bank_b (
     .clk        (clk),
     .rst_n      (rst_n),
+    .test_enable (test_enable),
     .write      (write_b),
     .write_row  (write_row),
     .write_data (write_data),
--- a/rtl/psl_align_bank.sv
+++ b/rtl/psl_align_bank.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             test_enable,
   input  logic             write,
   input  logic [7:0]       write_row,
   input  logic [WIDTH-1:0] write_data,
@@ -24,7 +25,8 @@
 
   for (genvar m = 0; m < MACROS; m++) begin : g_macro
     psl_sram_256x128 u_sram (
-      .clk   (clk),
+      .clk         (clk),
+      .test_enable (test_enable),
       .ce    (write | read),
       .we    (write),
       .addr  (address),
--- a/rtl/psl_async_fifo.sv
+++ b/rtl/psl_async_fifo.sv
@@ -1,5 +1,7 @@
 // Two-clock FIFO, 64 words of 256 bits, on four 64x64 register files
 module psl_async_fifo (
+  input  logic         test_enable,
+
   // write side
   input  logic         wclk,
   input  logic         wrst_n,
@@ -95,6 +97,7 @@
   // storage, four macros side by side
   for (genvar m = 0; m < 4; m++) begin : g_bank
     psl_regfile_64x64 u_regfile (
+      .test_enable (test_enable),
       .wclk  (wclk),
       .we    (w_en),
       .waddr (write_bin[5:0]),
--- a/rtl/psl_link_rx.sv
+++ b/rtl/psl_link_rx.sv
@@ -3,6 +3,8 @@
 module psl_link_rx #(
   parameter int LANES = 6
 ) (
+  input  logic                test_enable,
+
   input  logic                link_clk,
   input  logic                link_rst_n,
   input  logic                link_fifo_rst_n,
@@ -82,6 +84,7 @@
   // The write level is for the TX side only.
   /* verilator lint_off PINCONNECTEMPTY */
   psl_async_fifo u_fifo (
+    .test_enable (test_enable),
     .wclk    (link_clk),
     .wrst_n  (link_fifo_rst_n),
     .w_en    (fifo_write),
--- a/rtl/psl_link_tx.sv
+++ b/rtl/psl_link_tx.sv
@@ -3,6 +3,8 @@
 module psl_link_tx #(
   parameter int LANES = 6
 ) (
+  input  logic                test_enable,
+
   input  logic                core_clk,
   input  logic                core_fifo_rst_n,
   input  logic                dp_rst_n,
@@ -67,6 +69,7 @@
   logic [255:0] fifo_read_data;
 
   psl_async_fifo u_fifo (
+    .test_enable (test_enable),
     .wclk    (core_clk),
     .wrst_n  (core_fifo_rst_n),
     .w_en    (fifo_write),
--- a/rtl/psl_macro_clock_gate.sv
+++ b/rtl/psl_macro_clock_gate.sv
@@ -0,0 +1,18 @@
+// Clock gate at a macro clock pin
+// The x5 gate keeps the slew at the macro's 25 fF pin within the clock slew
+// limit, where an x1 gives about 220 ps.
+module psl_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gclk
+);
+
+  ICGx5_ASAP7_75t_R u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gclk)
+  );
+
+endmodule
--- a/rtl/psl_regfile_64x64.sv
+++ b/rtl/psl_regfile_64x64.sv
@@ -1,5 +1,6 @@
 // Two-clock register file, 64 words of 64 bits
 module psl_regfile_64x64 (
+  input  logic        test_enable,
   input  logic        wclk,
   input  logic        we,
   input  logic [5:0]  waddr,
@@ -10,13 +11,30 @@
   output logic [63:0] rdata
 );
 
+  logic write_clk;
+  logic read_clk;
+
+  psl_macro_clock_gate u_write_gate (
+    .clk         (wclk),
+    .enable      (we),
+    .test_enable (test_enable),
+    .gclk        (write_clk)
+  );
+
+  psl_macro_clock_gate u_read_gate (
+    .clk         (rclk),
+    .enable      (re),
+    .test_enable (test_enable),
+    .gclk        (read_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .wclk      (wclk),
+    .wclk      (write_clk),
     .wen_in    (we),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (rclk),
+    .rclk      (read_clk),
     .ren_in    (re),
     .raddr_in  (raddr),
     .rdata_out (rdata)
--- a/rtl/psl_requant.sv
+++ b/rtl/psl_requant.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  test_enable,
   input  logic [1:0]            cfg_coef,
   input  logic [3:0]            cfg_defexp,
 
@@ -237,6 +238,7 @@
   for (genvar k = 0; k < LANES; k++) begin : g_lane
     psl_requant_lane u_lane (
       .clk                   (clk),
+      .test_enable           (test_enable),
       .beat_valid            (in_valid),
       .beat_row              (row_beat),
       .beat_first            (in_first),
--- a/rtl/psl_requant_lane.sv
+++ b/rtl/psl_requant_lane.sv
@@ -4,6 +4,7 @@
 // passes through a register first.
 module psl_requant_lane (
   input  logic        clk,
+  input  logic        test_enable,
 
   // input beat
   input  logic        beat_valid,
@@ -84,7 +85,8 @@
   logic [63:0] buffer_data;
 
   psl_sram_256x64 u_history (
-    .clk   (clk),
+    .clk         (clk),
+    .test_enable (test_enable),
     .ce    (ram_ce),
     .we    (ram_we),
     .addr  (ram_addr),
--- a/rtl/psl_sram_256x128.sv
+++ b/rtl/psl_sram_256x128.sv
@@ -1,6 +1,7 @@
 // Alignment bank slice, 256 words of 128 bits
 module psl_sram_256x128 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +9,17 @@
   output logic [127:0] rdata
 );
 
+  logic gated_clk;
+
+  psl_macro_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gclk        (gated_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/psl_sram_256x64.sv
+++ b/rtl/psl_sram_256x64.sv
@@ -1,6 +1,7 @@
 // Exponent history, 256 words of 64 bits
 module psl_sram_256x64 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +9,17 @@
   output logic [63:0]  rdata
 );
 
+  logic gated_clk;
+
+  psl_macro_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gclk        (gated_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
