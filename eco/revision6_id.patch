diff --git a/rtl/psl_ahb_regs.sv b/rtl/psl_ahb_regs.sv
index 605392f..c0f964a 100644
--- a/rtl/psl_ahb_regs.sv
+++ b/rtl/psl_ahb_regs.sv
@@ -65,7 +65,7 @@ module psl_ahb_regs #(
   localparam logic [9:0] ADDR_IRQ_STATUS = 10'h009;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00A;
 
-  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h04, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h06, 8'(LANES)};
 
   // {groups, defexp, coef, head}, reset GROUPS 2 and DEFEXP 6
   localparam logic [14:0] CONFIG_RESET = {8'd2, 4'd6, 2'd0, 1'b0};
diff --git a/tb/organza_psl_tb.sv b/tb/organza_psl_tb.sv
index cf6a685..7f36895 100644
--- a/tb/organza_psl_tb.sv
+++ b/tb/organza_psl_tb.sv
@@ -3005,7 +3005,7 @@ module organza_psl_tb;
     ahb_write(A_IRQ_ST, 32'hFF);
     expect_reg(A_ID, ID_VALUE, "ID");
     chk_regs++;
-    if (ID_VALUE[15:8] !== 8'h04 || ID_VALUE[7:0] !== 8'(LANES)) fail($sformatf("ID_VALUE %h", ID_VALUE));
+    if (ID_VALUE[15:8] !== 8'h06 || ID_VALUE[7:0] !== 8'(LANES)) fail($sformatf("ID_VALUE %h", ID_VALUE));
 
     // power-on: all three resets together, and the core's reload sets nothing
     resets_quiet(7, "IRQ_STATUS after power-on");
@@ -3346,7 +3346,7 @@ module organza_psl_tb;
     expect_reg(A_CONFIG, 32'h0000_0260, "CONFIG after hresetn in the data phase of its write");
 
     chk_regs++;
-    if (ID_VALUE !== {16'h5053, 8'h04, 8'(LANES)}) fail($sformatf("ID_VALUE %h", ID_VALUE));
+    if (ID_VALUE !== {16'h5053, 8'h06, 8'(LANES)}) fail($sformatf("ID_VALUE %h", ID_VALUE));
     expect_reg(A_ID, ID_VALUE, "ID");
     expect_reg(A_IRQ_EN, 32'h0, "IRQ_ENABLE after hresetn");
 
diff --git a/tb/psl_tb_pkg.sv b/tb/psl_tb_pkg.sv
index 000d18f..ad2f269 100644
--- a/tb/psl_tb_pkg.sv
+++ b/tb/psl_tb_pkg.sv
@@ -12,7 +12,7 @@ package psl_tb_pkg;
   localparam int LANES = `PSL_LANES;
   localparam int HDR_UNITS = 2 + (LANES + 3) / 4;
   localparam int GROUP_UNITS = HDR_UNITS + 12 * LANES;
-  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h04, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h06, 8'(LANES)};
 
   // group unit u at [16u+15:16u], block sample s at [256s+255:256s]
   typedef logic [16*GROUP_UNITS-1:0] group_t;
diff --git a/tests/unit/regs/regs_tb.sv b/tests/unit/regs/regs_tb.sv
index 3038f8c..dcbfa19 100644
--- a/tests/unit/regs/regs_tb.sv
+++ b/tests/unit/regs/regs_tb.sv
@@ -486,13 +486,13 @@ module regs_tb;
     core_rst_n = 1'b1;
     release_time = $realtime;
     read_reg(A_ID, data);
-    check(data === 32'h5053_0406, $sformatf("ID read %08h", data));
+    check(data === 32'h5053_0606, $sformatf("ID read %08h", data));
     check($realtime > release_time + 8.0, "first transfer after hresetn did not wait");
     wait_loaded();
     check(core_cfg() === cfg_of(CONFIG_RESET), "core did not load the reset configuration");
 
     // reset values
-    expect_reg(A_ID,         32'h5053_0406, "reset ID");
+    expect_reg(A_ID,         32'h5053_0606, "reset ID");
     expect_reg(A_CONFIG,     CONFIG_RESET,  "reset CONFIG");
     expect_reg(A_COMMIT,     32'h0,         "reset COMMIT");
     expect_reg(A_APPLIED,    CONFIG_RESET,  "reset APPLIED");
@@ -530,7 +530,7 @@ module regs_tb;
     write_reg(12'h02C, 32'hFFFF_FFFF);
     write_reg(A_COMMIT, 32'hFFFF_FFFE);
     write_reg(A_SNAPSHOT, 32'hFFFF_FFFE);
-    expect_reg(A_ID,       32'h5053_0406, "ID after write");
+    expect_reg(A_ID,       32'h5053_0606, "ID after write");
     expect_reg(A_APPLIED,  CONFIG_RESET,  "APPLIED after write");
     expect_reg(A_FRAMES,   32'h0,         "FRAMES after write");
     expect_reg(A_ERRORS,   32'h0,         "ERRORS after write");
@@ -576,7 +576,7 @@ module regs_tb;
     bus(1'b0, IDLE, 1'b0, 12'h000, 32'h0, r3);
     check(r1 === 32'h0000_0993, $sformatf("read after write CONFIG %08h", r1));
     check(r2 === 32'h0000_002A, $sformatf("read after write IRQ_ENABLE %08h", r2));
-    check(r3 === 32'h5053_0406, $sformatf("ID after back-to-back writes %08h", r3));
+    check(r3 === 32'h5053_0606, $sformatf("ID after back-to-back writes %08h", r3));
     expect_reg(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after back-to-back");
 
     // commit, with a commit and a CONFIG write while busy
@@ -1009,7 +1009,7 @@ module regs_tb;
                                       write ? "written" : "read", first_edge, r2, value));
       end
     end
-    expect_reg(A_ID, 32'h5053_0406, "ID after the reset window");
+    expect_reg(A_ID, 32'h5053_0606, "ID after the reset window");
 
     #100;
     if (errors == 0) begin
