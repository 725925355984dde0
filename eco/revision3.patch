--- a/rtl/organza_psl.sv
+++ b/rtl/organza_psl.sv
@@ -137,6 +137,7 @@
   logic              snap_ack;
   logic [SNAP_W-1:0] snap_data;
   logic [EVENTS-1:0] event_flags;
+  logic              regs_hreadyout;
 
   psl_ahb_regs #(
     .LANES (LANES)
@@ -152,7 +153,7 @@
     .hprot         (hprot),
     .hwdata        (hwdata),
     .hready        (hready),
-    .hreadyout     (hreadyout),
+    .hreadyout     (regs_hreadyout),
     .hresp         (hresp),
     .hrdata        (hrdata),
     .irq           (irq),
@@ -166,6 +167,11 @@
     .event_flags   (event_flags)
   );
 
+  // AHB-Lite has every slave drive hreadyout high during reset. At the
+  // release the registers' hreadyout is already high, because nothing is
+  // pending, so the release never makes hreadyout fall.
+  assign hreadyout = regs_hreadyout | ~hresetn;
+
   // configuration and status, core side
   logic       dp_rst_n;
   logic       cfg_head;
--- a/rtl/psl_ahb_regs.sv
+++ b/rtl/psl_ahb_regs.sv
@@ -1,12 +1,15 @@
 // AHB-Lite registers and the hclk side of the configuration and status crossings
 //
 // We register the address phase and complete every transfer in the next cycle,
-// so there are no wait states. A commit copies CONFIG into APPLIED and offers
-// APPLIED to the core by a four-phase request and acknowledge, and a high
-// cfg_need from the core starts the same handshake without the copy. A snapshot
-// fetches the core's counters by a second handshake, and a rising event flag
-// sets its interrupt status bit. The end of a commit or snapshot that a write
-// started sets an interrupt status bit of its own.
+// so there are no wait states, except for a transfer started while the block
+// is still leaving hresetn. Such a transfer is marked pending, and its data
+// phase waits for ready_q. A commit copies
+// CONFIG into APPLIED and offers APPLIED to the core by a four-phase request
+// and acknowledge, and a high cfg_need from the core starts the same handshake
+// without the copy. A snapshot fetches the core's counters by a second
+// handshake, and a rising event flag sets its interrupt status bit. The end of
+// a commit or snapshot that a write started sets an interrupt status bit of
+// its own.
 module psl_ahb_regs #(
   parameter int LANES = 6
 ) (
@@ -57,32 +60,44 @@
   localparam logic [9:0] ADDR_IRQ_STATUS = 10'h009;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00A;
 
-  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h03, 8'(LANES)};
 
   // {groups, defexp, coef, head}, reset GROUPS 2 and DEFEXP 6
   localparam logic [14:0] CONFIG_RESET = {8'd2, 4'd6, 2'd0, 1'b0};
 
   // address phase
+  // write_q, addr_q and pending_q have no reset. The synchronized reset ends
+  // two hclk edges after hresetn, and a master may start a transfer in those
+  // edges, so an address phase taken there is kept and written only once
+  // ready_q is high.
   logic       write_q;
+  logic       pending_q;
   logic       ready_q;
   logic [9:0] addr_q;
+  logic       write_ok;
+
+  always_ff @(posedge hclk) begin
+    if (hready) begin
+      write_q   <= hsel & htrans[1] & hwrite;
+      pending_q <= hsel & htrans[1];
+      addr_q    <= haddr[11:2];
+    end
+  end
 
   always_ff @(posedge hclk) begin
     if (!hrst_n) begin
-      write_q <= 1'b0;
       ready_q <= 1'b0;
-      addr_q  <= '0;
     end else begin
-      write_q <= hready & hsel & htrans[1] & hwrite;
       ready_q <= 1'b1;
-      if (hready) begin
-        addr_q <= haddr[11:2];
-      end
     end
   end
 
-  assign hreadyout = ready_q;
+  // Only a pending transfer waits for ready_q. The master drives IDLE while
+  // hresetn is low, so pending_q is 0 when the synchronized reset ends and an
+  // IDLE in the reset window still gets its zero-wait OKAY.
+  assign hreadyout = ready_q | ~pending_q;
   assign hresp     = 1'b0;
+  assign write_ok  = write_q & ready_q;
 
   // data phase writes
   logic write_config;
@@ -91,11 +106,11 @@
   logic write_status;
   logic write_enable;
 
-  assign write_config   = write_q & (addr_q == ADDR_CONFIG);
-  assign write_commit   = write_q & (addr_q == ADDR_COMMIT) & hwdata[0];
-  assign write_snapshot = write_q & (addr_q == ADDR_SNAPSHOT) & hwdata[0];
-  assign write_status   = write_q & (addr_q == ADDR_IRQ_STATUS);
-  assign write_enable   = write_q & (addr_q == ADDR_IRQ_ENABLE);
+  assign write_config   = write_ok & (addr_q == ADDR_CONFIG);
+  assign write_commit   = write_ok & (addr_q == ADDR_COMMIT) & hwdata[0];
+  assign write_snapshot = write_ok & (addr_q == ADDR_SNAPSHOT) & hwdata[0];
+  assign write_status   = write_ok & (addr_q == ADDR_IRQ_STATUS);
+  assign write_enable   = write_ok & (addr_q == ADDR_IRQ_ENABLE);
 
   // core-domain levels
   logic       cfg_ack_sync;
--- a/tb/organza_psl_tb.sv
+++ b/tb/organza_psl_tb.sv
@@ -54,11 +54,23 @@
   logic [15:0]  scan_in = '0;
   logic [15:0]  scan_out;
 
-  // The bus ready is the block's own, except while a second slave on the bus
-  // holds its data phase with wait states.
-  bit other_wait = 1'b0;
+  // Bus fabric: hready comes from the slave that owns the data phase. That is
+  // the block when it was selected in the last address phase, else a second
+  // slave, which may add wait states (other_wait), or the default slave, which
+  // is always ready. The fabric is reset by hresetn, so the data phase in
+  // progress at the release is never the block's. With own_ready set, hready
+  // is the block's own hreadyout at every edge, as on a bus with this slave
+  // alone.
+  bit   other_wait = 1'b0;
+  bit   own_ready = 1'b0;
+  logic block_owns = 1'b0;
+
+  always @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) block_owns <= 1'b0;
+    else if (hready) block_owns <= hsel;
+  end
 
-  assign hready = hreadyout & !other_wait;
+  assign hready = (own_ready || block_owns) ? hreadyout : !other_wait;
 
   organza_psl dut (
     .link_clk   (link_clk),
@@ -1355,7 +1367,7 @@
   logic [31:0] ax_rdata [16];
   logic        ax_irq [16];
 
-  // n pipelined single transfers, each acknowledged when hreadyout is high
+  // n pipelined single transfers, each acknowledged when hready is high
   task automatic ahb_body(input int n);
     int guard;
     @(posedge hclk);
@@ -1374,7 +1386,7 @@
           fail("AHB transfer never acknowledged");
           break;
         end
-      end while (hreadyout !== 1'b1);
+      end while (hready !== 1'b1);
       if (i > 0) begin
         if (!ax_write[i-1]) ax_rdata[i-1] = hrdata;
         ax_irq[i-1] = irq;
@@ -1617,25 +1629,29 @@
     rst_t0[slot] = $realtime;
     hresetn = 1'b0;
     fork
+      // hreadyout high for the whole pulse
       begin
-        // The assertion is asynchronous, so the hclk logic is in reset from
-        // the first hclk edge after it and hreadyout is low from then on.
-        real t_assert;
-        t_assert = $realtime;
-        @(posedge hclk);
-        if ($realtime - t_assert < 0.05) @(posedge hclk);
+        int edges;
+        int low;
         #(DRIVE_NS);
         chk_ports++;
-        if (hresetn === 1'b0 && hreadyout !== 1'b0) fail("hreadyout high after the first hclk edge of hresetn");
-      end
-      begin
-        // hreadyout low while the hclk logic is in reset
-        #(2.5 * 4.0);
+        if (hresetn === 1'b0 && hreadyout !== 1'b1) fail("hreadyout low just after hresetn fell");
+        edges = 0;
+        low = 0;
         while (hresetn === 1'b0) begin
-          @(posedge hclk);
-          chk_ports++;
-          if (hresetn === 1'b0 && hreadyout !== 1'b0) fail("hreadyout high during hresetn");
+          @(posedge hclk or posedge hresetn);
+          if (hresetn === 1'b0) begin
+            edges++;
+            if (hreadyout !== 1'b1) low++;
+          end
         end
+        chk_ports++;
+        if (low > 0) fail($sformatf("hreadyout low at %0d of %0d hclk edges during hresetn", low, edges));
+      end
+      begin
+        #(len / 2.0);
+        chk_ports++;
+        if (hresetn === 1'b0 && hreadyout !== 1'b1) fail("hreadyout low in the middle of hresetn");
       end
     join_none
     reg_config = 32'h0000_0260;
@@ -2977,7 +2993,7 @@
     ahb_write(A_IRQ_ST, 32'hFF);
     expect_reg(A_ID, ID_VALUE, "ID");
     chk_regs++;
-    if (ID_VALUE[15:8] !== 8'h02 || ID_VALUE[7:0] !== 8'(LANES)) fail($sformatf("ID_VALUE %h", ID_VALUE));
+    if (ID_VALUE[15:8] !== 8'h03 || ID_VALUE[7:0] !== 8'(LANES)) fail($sformatf("ID_VALUE %h", ID_VALUE));
 
     // power-on: all three resets together, and the core's reload sets nothing
     resets_quiet(7, "IRQ_STATUS after power-on");
@@ -3146,6 +3162,188 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // transfers in the hclk reset window
+
+  // hready and hreadyout just before each of edges 1 to 5 after the release,
+  // and the falls of hreadyout from the release up to the first address phase
+  logic window_ready [1:5];
+  logic window_readyout [1:5];
+  bit   window_watch = 1'b0;
+  int   window_falls = 0;
+
+  always @(negedge hreadyout) begin
+    if (window_watch) window_falls++;
+  end
+
+  // an IDLE to the block: selected, no transfer
+  task automatic idle_run();
+    @(posedge hclk);
+    #(DRIVE_NS);
+    hsel = 1'b1;
+    htrans = 2'b00;
+    hwrite = 1'b0;
+    repeat (2) @(posedge hclk);
+    #(DRIVE_NS);
+    hsel = 1'b0;
+  endtask
+
+  // An hresetn pulse released just after an hclk edge (edge 0 of the window),
+  // then n pipelined transfers from ax_* whose first address phase is at edge
+  // first_edge, or an IDLE to the block there if n is 0. Nothing is pending
+  // before that address phase, so hreadyout must stay high up to it. A
+  // transfer then waits for ready_q, which rises at edge 3, and ends at
+  // edge 4.
+  task automatic window_run(input int first_edge, input int n, input string where);
+    @(posedge hclk);
+    #(DRIVE_NS / 2.0);
+    window_falls = 0;
+    fork
+      h_reset(64.0);
+      // the master drives the address just after edge first_edge - 1
+      begin
+        #(64.0 + 4.0 * (first_edge - 1) - 2.0);
+        if (n > 0) ahb_run(n);
+        else idle_run();
+      end
+      begin
+        #(64.0 - 1.0);
+        window_watch = 1'b1;
+        #(1.0);
+        for (int e = 1; e <= 5; e++) begin
+          @(posedge hclk);
+          window_ready[e] = hready;
+          window_readyout[e] = hreadyout;
+          if (n > 0 && e == first_edge) window_watch = 1'b0;
+        end
+        window_watch = 1'b0;
+      end
+    join
+
+    chk_ports++;
+    if (window_falls != 0) begin
+      fail($sformatf("%s: hreadyout fell %0d times before the first address phase", where, window_falls));
+    end
+    for (int e = 1; e <= 5; e++) begin
+      logic want;
+      want = !(n > 0 && e > first_edge && e <= 3);
+      chk_ports++;
+      if (window_readyout[e] !== want) begin
+        fail($sformatf("%s: hreadyout %b at edge %0d", where, window_readyout[e], e));
+      end
+      chk_ports++;
+      if (window_ready[e] !== want) begin
+        fail($sformatf("%s: hready %b at edge %0d", where, window_ready[e], e));
+      end
+    end
+  endtask
+
+  task automatic test_resetwindow();
+    logic [31:0] value;
+    logic [31:0] enable;
+
+    for (int own = 0; own <= 1; own++) begin
+      int    errors_before;
+      string source;
+      errors_before = errors;
+      own_ready = own[0];
+      if (own_ready) source = "hreadyout";
+      else source = "the fabric";
+      for (int first_edge = 1; first_edge <= 3; first_edge++) begin
+        string where;
+        where = $sformatf("transfer at edge %0d after hresetn, hready from %s", first_edge, source);
+
+        // an IDLE to the block, then a read after the window
+        window_run(first_edge, 0, {"IDLE ", where});
+        expect_reg(A_ID, ID_VALUE, {"ID after an IDLE ", where});
+
+        // a CONFIG write, and its read in the next address phase, held behind
+        // it; every write has a value of its own
+        value = {16'h0, 8'(8 + first_edge + 3 * own), 4'(first_edge + 2 + 3 * own), 1'b0, 3'(first_edge + 3 * own)};
+        ax_write[0] = 1'b1;
+        ax_addr[0] = A_CONFIG;
+        ax_wdata[0] = value;
+        ax_size[0] = 3'd2;
+        ax_write[1] = 1'b0;
+        ax_addr[1] = A_CONFIG;
+        ax_size[1] = 3'd2;
+        window_run(first_edge, 2, {"CONFIG write ", where});
+        reg_config = cfg_store_value(value);
+        chk_regs++;
+        if (ax_rdata[1] !== reg_config) begin
+          fail($sformatf("CONFIG write %s: read %h, expected %h", where, ax_rdata[1], reg_config));
+        end
+        expect_reg(A_CONFIG, reg_config, {"CONFIG write ", where});
+
+        // the same for IRQ_ENABLE, on the completion bits so that irq stays low
+        enable = 32'(first_edge) << 6;
+        ax_write[0] = 1'b1;
+        ax_addr[0] = A_IRQ_EN;
+        ax_wdata[0] = enable;
+        ax_size[0] = 3'd2;
+        ax_write[1] = 1'b0;
+        ax_addr[1] = A_IRQ_EN;
+        ax_size[1] = 3'd2;
+        window_run(first_edge, 2, {"IRQ_ENABLE write ", where});
+        chk_regs++;
+        if (ax_rdata[1] !== enable) begin
+          fail($sformatf("IRQ_ENABLE write %s: read %h, expected %h", where, ax_rdata[1], enable));
+        end
+        expect_reg(A_IRQ_EN, enable, {"IRQ_ENABLE write ", where});
+
+        // a read of CONFIG, then ID
+        ax_write[0] = 1'b0;
+        ax_addr[0] = A_CONFIG;
+        ax_size[0] = 3'd2;
+        ax_write[1] = 1'b0;
+        ax_addr[1] = A_ID;
+        ax_size[1] = 3'd2;
+        window_run(first_edge, 2, {"CONFIG read ", where});
+        chk_regs++;
+        if (ax_rdata[0] !== 32'h0000_0260) begin
+          fail($sformatf("CONFIG read %s: returns %h, expected 00000260", where, ax_rdata[0]));
+        end
+        chk_regs++;
+        if (ax_rdata[1] !== ID_VALUE) begin
+          fail($sformatf("ID read after a CONFIG read %s: returns %h, expected %h", where, ax_rdata[1], ID_VALUE));
+        end
+      end
+      note($sformatf("reset window, hready from %s: %0d errors", source, errors - errors_before));
+    end
+    own_ready = 1'b0;
+
+    // A write whose data phase meets hresetn is lost.
+    ahb_write(A_CONFIG, 32'h0000_0E75);
+    expect_reg(A_CONFIG, 32'h0000_0E75, "CONFIG before hresetn");
+    @(posedge hclk);
+    #(1.0);
+    ax_write[0] = 1'b1;
+    ax_addr[0] = A_CONFIG;
+    ax_wdata[0] = 32'h0000_0F86;
+    ax_size[0] = 3'd2;
+    fork
+      ahb_run(1);
+      begin
+        repeat (2) @(posedge hclk);
+        #(1.0);
+        h_reset(64.0);
+      end
+    join
+
+    // read after the window, so that only the lost write can show
+    repeat (4) @(posedge hclk);
+    expect_reg(A_CONFIG, 32'h0000_0260, "CONFIG after hresetn in the data phase of its write");
+
+    chk_regs++;
+    if (ID_VALUE !== {16'h5053, 8'h03, 8'(LANES)}) fail($sformatf("ID_VALUE %h", ID_VALUE));
+    expect_reg(A_ID, ID_VALUE, "ID");
+    expect_reg(A_IRQ_EN, 32'h0, "IRQ_ENABLE after hresetn");
+
+    // the core kept its configuration, and traffic still passes
+    traffic(40, 12, 0);
+    wait_drained(300.0);
+  endtask
+
+  // ---------------------------------------------------------------------
   // main
 
   real wall_limit_ns = 60000.0;
@@ -3192,6 +3390,7 @@
           "history":   test_history(3300, 0);
           "coreload":  test_core_workload();
           "irqdone":   test_irqdone();
+          "resetwindow": test_resetwindow();
           default: fail($sformatf("unknown test %s", names[n]));
         endcase
       end
--- a/tb/psl_tb_pkg.sv
+++ b/tb/psl_tb_pkg.sv
@@ -12,7 +12,7 @@
   localparam int LANES = `PSL_LANES;
   localparam int HDR_UNITS = 2 + (LANES + 3) / 4;
   localparam int GROUP_UNITS = HDR_UNITS + 12 * LANES;
-  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h03, 8'(LANES)};
 
   // group unit u at [16u+15:16u], block sample s at [256s+255:256s]
   typedef logic [16*GROUP_UNITS-1:0] group_t;
--- a/tests/unit/regs/regs_tb.sv
+++ b/tests/unit/regs/regs_tb.sv
@@ -69,8 +69,17 @@
   logic [31:0] hrdata;
   logic        irq;
   logic        other_wait = 1'b0;
+  logic        block_owns = 1'b0;
 
-  assign hready = hreadyout & ~other_wait;
+  // hready comes from the slave that owns the data phase: the block after an
+  // address phase that selected it, else another slave (other_wait) or the
+  // default slave, which is always ready
+  always @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) block_owns <= 1'b0;
+    else if (hready) block_owns <= hsel;
+  end
+
+  assign hready = block_owns ? hreadyout : ~other_wait;
 
   // crossing
   logic [14:0]  cfg_committed;
@@ -259,13 +268,43 @@
     core_rst_n = 1'b1;
   endtask
 
-  // hreadyout holds off the first transfer after hresetn
+  // hreadyout holds off a transfer taken while the block is in reset, and is
+  // high in reset while nothing is pending
+  logic taken = 1'b0;
+
   always @(posedge hclk) begin
     logic in_reset;
     in_reset = (hrst_n === 1'b0);
+    if (hready === 1'b1) taken = (hsel === 1'b1 && htrans[1] === 1'b1);
     #0.1;
     if (in_reset) begin
-      check(hreadyout === 1'b0, "hreadyout high in reset");
+      check(hreadyout === !taken, taken ? "hreadyout high in reset with a transfer held"
+                                        : "hreadyout low in reset with nothing pending");
+    end
+  end
+
+  // hclk edges since hresetn was released
+  int edges_out = 0;
+
+  always @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) edges_out <= 0;
+    else edges_out <= edges_out + 1;
+  end
+
+  // CONFIG and IRQ_ENABLE take a write only at the edge that ends its data
+  // phase, never in a wait state
+  always @(posedge hclk) begin
+    logic [14:0] config_before;
+    logic [7:0]  enable_before;
+    logic        ready_before;
+    logic        in_reset;
+    config_before = u_ahb.config_q;
+    enable_before = u_ahb.enable_q;
+    ready_before  = hready;
+    in_reset      = !hrst_n;
+    #0.1;
+    if (!in_reset && ready_before !== 1'b1) begin
+      check(u_ahb.config_q === config_before && u_ahb.enable_q === enable_before, "register written in a wait state");
     end
   end
 
@@ -447,13 +486,13 @@
     core_rst_n = 1'b1;
     release_time = $realtime;
     read_reg(A_ID, data);
-    check(data === 32'h5053_0206, $sformatf("ID read %08h", data));
+    check(data === 32'h5053_0306, $sformatf("ID read %08h", data));
     check($realtime > release_time + 8.0, "first transfer after hresetn did not wait");
     wait_loaded();
     check(core_cfg() === cfg_of(CONFIG_RESET), "core did not load the reset configuration");
 
     // reset values
-    expect_reg(A_ID,         32'h5053_0206, "reset ID");
+    expect_reg(A_ID,         32'h5053_0306, "reset ID");
     expect_reg(A_CONFIG,     CONFIG_RESET,  "reset CONFIG");
     expect_reg(A_COMMIT,     32'h0,         "reset COMMIT");
     expect_reg(A_APPLIED,    CONFIG_RESET,  "reset APPLIED");
@@ -491,7 +530,7 @@
     write_reg(12'h02C, 32'hFFFF_FFFF);
     write_reg(A_COMMIT, 32'hFFFF_FFFE);
     write_reg(A_SNAPSHOT, 32'hFFFF_FFFE);
-    expect_reg(A_ID,       32'h5053_0206, "ID after write");
+    expect_reg(A_ID,       32'h5053_0306, "ID after write");
     expect_reg(A_APPLIED,  CONFIG_RESET,  "APPLIED after write");
     expect_reg(A_FRAMES,   32'h0,         "FRAMES after write");
     expect_reg(A_ERRORS,   32'h0,         "ERRORS after write");
@@ -537,7 +576,7 @@
     bus(1'b0, IDLE, 1'b0, 12'h000, 32'h0, r3);
     check(r1 === 32'h0000_0993, $sformatf("read after write CONFIG %08h", r1));
     check(r2 === 32'h0000_002A, $sformatf("read after write IRQ_ENABLE %08h", r2));
-    check(r3 === 32'h5053_0206, $sformatf("ID after back-to-back writes %08h", r3));
+    check(r3 === 32'h5053_0306, $sformatf("ID after back-to-back writes %08h", r3));
     expect_reg(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after back-to-back");
 
     // commit, with a commit and a CONFIG write while busy
@@ -803,6 +842,11 @@
       @(negedge core_clk);
       core_clk_run = 1'b0;
       hclk_reset();
+      // The acknowledge's synchronizer leaves reset with the block, so the
+      // tail shows in the busy bit from the fifth edge after the release. A
+      // read taken earlier in the reset window would miss it.
+      repeat (4) @(posedge hclk);
+      #0.2;
       expect_reg(i ? A_SNAPSHOT : A_COMMIT, 32'h1, "busy tail after hresetn");
       write_reg(A_CONFIG, 32'h0000_0477);
       write_reg(i ? A_SNAPSHOT : A_COMMIT, 32'h1);
@@ -931,6 +975,42 @@
     end
     traffic = 1'b0;
 
+    // Transfers in the reset window. The block stays in reset for two hclk
+    // edges after hresetn while the default slave drives hready high, so a
+    // master can start a transfer there. Its address phase is kept, and its
+    // data phase waits until the block has left reset.
+    for (int first_edge = 1; first_edge <= 3; first_edge++) begin
+      for (int kind = 0; kind < 3; kind++) begin
+        logic [11:0] addr;
+        logic        write;
+        logic [31:0] value;
+        string       name;
+        addr  = (kind == 1) ? A_IRQ_ENABLE : A_CONFIG;
+        name  = (kind == 1) ? "IRQ_ENABLE" : "CONFIG";
+        write = (kind < 2);
+        case (kind)
+          0:       value = {16'd0, 8'(first_edge + 4), 4'(first_edge + 7), 1'b0, 3'(first_edge)};
+          1:       value = 32'(first_edge) << 6;
+          default: value = CONFIG_RESET;
+        endcase
+        hclk_reset();
+        repeat (first_edge - 1) begin
+          bus(1'b0, IDLE, 1'b0, 12'h000, 32'h0, r0);
+        end
+        bus(1'b1, NONSEQ, write, addr, 32'h0, r0);
+        check(edges_out == first_edge, $sformatf("address phase at edge %0d, not %0d", edges_out, first_edge));
+        bus(1'b1, NONSEQ, 1'b0, addr, write ? value : 32'h0, r1);
+        check(edges_out == 4, $sformatf("transfer at edge %0d: data phase ended at edge %0d", first_edge, edges_out));
+        bus(1'b0, IDLE, 1'b0, 12'h000, 32'h0, r2);
+        if (!write) begin
+          check(r1 === value, $sformatf("CONFIG read at edge %0d after hresetn returns %08h", first_edge, r1));
+        end
+        check(r2 === value, $sformatf("%s %s at edge %0d after hresetn, then read %08h, expected %08h", name,
+                                      write ? "written" : "read", first_edge, r2, value));
+      end
+    end
+    expect_reg(A_ID, 32'h5053_0306, "ID after the reset window");
+
     #100;
     if (errors == 0) begin
       $display("BENCH PASS");
