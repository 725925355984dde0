--- a/rtl/psl_ahb_regs.sv
+++ b/rtl/psl_ahb_regs.sv
@@ -5,7 +5,8 @@
 // APPLIED to the core by a four-phase request and acknowledge, and a high
 // cfg_need from the core starts the same handshake without the copy. A snapshot
 // fetches the core's counters by a second handshake, and a rising event flag
-// sets its interrupt status bit.
+// sets its interrupt status bit. The end of a commit or snapshot that a write
+// started sets an interrupt status bit of its own.
 module psl_ahb_regs #(
   parameter int LANES = 6
 ) (
@@ -56,7 +57,7 @@
   localparam logic [9:0] ADDR_IRQ_STATUS = 10'h009;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00A;
 
-  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h02, 8'(LANES)};
 
   // {groups, defexp, coef, head}, reset GROUPS 2 and DEFEXP 6
   localparam logic [14:0] CONFIG_RESET = {8'd2, 4'd6, 2'd0, 1'b0};
@@ -168,16 +169,38 @@
     end
   end
 
+  // completions
+  // The core's own reload after core_rst_n runs the same handshake as a
+  // commit, so a flop remembers that the handshake in progress was started by
+  // an accepted write, and only such a handshake completes.
+  logic commit_owned;
+  logic snap_owned;
+  logic commit_done;
+  logic snap_done;
+
+  assign commit_done = commit_owned & !commit_busy;
+  assign snap_done   = snap_owned & !snap_busy;
+
+  always_ff @(posedge hclk) begin
+    if (!hrst_n) begin
+      commit_owned <= 1'b0;
+      snap_owned   <= 1'b0;
+    end else begin
+      commit_owned <= (!commit_busy & write_commit) | (commit_owned & commit_busy);
+      snap_owned   <= (!snap_busy & write_snapshot) | (snap_owned & snap_busy);
+    end
+  end
+
   // interrupts
   // A set in the same cycle as a write-one-to-clear wins.
   logic [5:0] events_q;
-  logic [5:0] status_q;
-  logic [5:0] enable_q;
-  logic [5:0] status_clear;
-  logic [5:0] status_set;
+  logic [7:0] status_q;
+  logic [7:0] enable_q;
+  logic [7:0] status_clear;
+  logic [7:0] status_set;
 
-  assign status_clear = write_status ? hwdata[5:0] : 6'd0;
-  assign status_set   = events_sync & ~events_q;
+  assign status_clear = write_status ? hwdata[7:0] : 8'd0;
+  assign status_set   = {snap_done, commit_done, events_sync & ~events_q};
 
   always_ff @(posedge hclk) begin
     if (!hrst_n) begin
@@ -189,7 +212,7 @@
       events_q <= events_sync;
       status_q <= (status_q & ~status_clear) | status_set;
       if (write_enable) begin
-        enable_q <= hwdata[5:0];
+        enable_q <= hwdata[7:0];
       end
       irq <= |(status_q & enable_q);
     end
@@ -207,8 +230,8 @@
       ADDR_ERRORS:     hrdata = counters_q[63:32];
       ADDR_MATCHING:   hrdata = counters_q[95:64];
       ADDR_LOCAL:      hrdata = counters_q[127:96];
-      ADDR_IRQ_STATUS: hrdata = {26'd0, status_q};
-      ADDR_IRQ_ENABLE: hrdata = {26'd0, enable_q};
+      ADDR_IRQ_STATUS: hrdata = {24'd0, status_q};
+      ADDR_IRQ_ENABLE: hrdata = {24'd0, enable_q};
       default:         hrdata = 32'd0;
     endcase
   end
--- a/tb/psl_tb_pkg.sv
+++ b/tb/psl_tb_pkg.sv
@@ -12,7 +12,7 @@
   localparam int LANES = `PSL_LANES;
   localparam int HDR_UNITS = 2 + (LANES + 3) / 4;
   localparam int GROUP_UNITS = HDR_UNITS + 12 * LANES;
-  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h02, 8'(LANES)};
 
   // group unit u at [16u+15:16u], block sample s at [256s+255:256s]
   typedef logic [16*GROUP_UNITS-1:0] group_t;
--- a/tb/organza_psl_tb.sv
+++ b/tb/organza_psl_tb.sv
@@ -1353,6 +1353,7 @@
   logic [31:0] ax_wdata [16];
   logic [2:0]  ax_size [16];
   logic [31:0] ax_rdata [16];
+  logic        ax_irq [16];
 
   // n pipelined single transfers, each acknowledged when hreadyout is high
   task automatic ahb_body(input int n);
@@ -1376,6 +1377,7 @@
       end while (hreadyout !== 1'b1);
       if (i > 0) begin
         if (!ax_write[i-1]) ax_rdata[i-1] = hrdata;
+        ax_irq[i-1] = irq;
       end
       #(DRIVE_NS);
       if (i < n) begin
@@ -1489,6 +1491,10 @@
     wait (ahb_done);
   endtask
 
+  // IRQ_STATUS bits 6 and 7 that the commits and snapshots of configure and
+  // take_snapshot have set and no write has cleared
+  logic [1:0] done_want = 2'b00;
+
   task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
     ax_write[0] = 1'b1;
     ax_addr[0] = addr;
@@ -1496,6 +1502,7 @@
     ax_size[0] = 3'd2;
     ahb_run(1);
     if (addr == A_CONFIG) reg_config = cfg_store_value(data);
+    if (addr == A_IRQ_ST) done_want &= ~data[7:6];
   endtask
 
   task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
@@ -1533,6 +1540,7 @@
     cfg_event(t0, 1.0e18, reg_config);
     ahb_write(A_COMMIT, 32'h1);
     wait_not_busy(A_COMMIT);
+    done_want[0] = 1'b1;
     ahb_read(A_APPLIED, v);
     chk_regs++;
     if (v !== reg_config) begin
@@ -1550,6 +1558,7 @@
   task automatic take_snapshot();
     ahb_write(A_SNAPSHOT, 32'h1);
     wait_not_busy(A_SNAPSHOT);
+    done_want[1] = 1'b1;
     ahb_read(A_FRAMES, snap[0]);
     ahb_read(A_ERRORS, snap[1]);
     ahb_read(A_MATCHING, snap[2]);
@@ -1631,6 +1640,7 @@
     join_none
     reg_config = 32'h0000_0260;
     reg_applied = 32'h0000_0260;
+    done_want = 2'b00;
     #(len);
     hresetn = 1'b1;
   endtask
@@ -1741,6 +1751,8 @@
   int  count_from_block = 0;
   int  count_from_frame = 0;
   int  count_from_partial = 0;
+  int  count_from_tx_closed = 0;
+  int  count_from_tx_sof = 0;
   bit  counters_loose = 1'b0;
   string counters_what = "";
 
@@ -1829,26 +1841,28 @@
       expect_range("RX frames", int'(snap[0][15:0]), fr_lo, fr_hi);
       expect_range("CRC failures", int'(snap[1][15:0]), crc_lo, crc_hi);
       expect_range("RX overflows", int'(snap[1][31:16]), (ovf > 0) ? 1 : 0, ovf * 64);
-      expect_range("TX frames", int'(snap[0][31:16]), tx_frames_closed, tx_frames_sof + 2);
-      // one status bit for each counter that left zero, and no irq without enables
+      expect_range("TX frames", int'(snap[0][31:16]), tx_frames_closed - count_from_tx_closed,
+                   tx_frames_sof - count_from_tx_sof + 2);
+      // one status bit for each counter that left zero, the commits and the
+      // snapshot just taken, and no irq without enables
       begin
         logic [31:0] st;
-        logic [5:0]  want;
-        want = {snap[3][31:16] != 0, snap[3][15:0] != 0, snap[2][31:16] != 0, snap[2][15:0] != 0,
+        logic [7:0]  want;
+        want = {done_want, snap[3][31:16] != 0, snap[3][15:0] != 0, snap[2][31:16] != 0, snap[2][15:0] != 0,
                 snap[1][31:16] != 0, snap[1][15:0] != 0};
         ahb_read(A_IRQ_ST, st);
         chk_regs++;
-        if (st !== {26'h0, want}) fail($sformatf("IRQ_STATUS %h, counters call for %h", st, want));
+        if (st !== {24'h0, want}) fail($sformatf("IRQ_STATUS %h, counters and handshakes call for %h", st, want));
         if (irq !== 1'b0) fail("irq high with no enable set");
 
         // each bit cleared by its own write bit alone
-        for (int k = 0; k < 6; k++) begin
+        for (int k = 0; k < 8; k++) begin
           if (want[k]) begin
             ahb_write(A_IRQ_ST, 32'h1 << k);
             want[k] = 1'b0;
             ahb_read(A_IRQ_ST, st);
             chk_regs++;
-            if (st !== {26'h0, want}) fail($sformatf("IRQ_STATUS %h after clearing bit %0d, expected %h", st, k, want));
+            if (st !== {24'h0, want}) fail($sformatf("IRQ_STATUS %h after clearing bit %0d, expected %h", st, k, want));
           end
         end
       end
@@ -2298,6 +2312,7 @@
     chk_regs++;
     if (ax_rdata[3][0] !== 1'b1) fail("COMMIT not busy right after a commit");
     wait_not_busy(A_COMMIT);
+    done_want[0] = 1'b1;
     reg_config = 32'h0000_02C2;
     expect_reg(A_APPLIED, 32'h0000_0254, "APPLIED after a commit while busy");
     ahb_read(A_APPLIED, v);
@@ -2335,6 +2350,8 @@
     if (v[2] !== 1'b1 || v[5] !== 1'b1) fail($sformatf("IRQ_STATUS %h lacks unmatched and tag error bits", v));
     if (irq !== 1'b1) fail("irq low with status and enable set");
     ahb_write(A_IRQ_ST, 32'h3F);
+    expect_reg(A_IRQ_ST, {24'h0, done_want, 6'h0}, "IRQ_STATUS after W1C of bits 0 to 5");
+    ahb_write(A_IRQ_ST, 32'hC0);
     expect_reg(A_IRQ_ST, 32'h0, "IRQ_STATUS after W1C");
     chk_regs++;
     #(20.0);
@@ -2792,6 +2809,343 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // commit and snapshot interrupts
+
+  localparam logic [31:0] COMMIT_DONE   = 32'h0000_0040;
+  localparam logic [31:0] SNAPSHOT_DONE = 32'h0000_0080;
+
+  // The handshake has ended: its bit is set, a write of 1 clears it, and no
+  // second completion follows.
+  task automatic expect_done_once(input logic [31:0] done, input string what);
+    logic [31:0] v;
+    ahb_read(A_IRQ_ST, v);
+    chk_regs++;
+    if ((v & 32'hC0) !== done) fail($sformatf("%s: IRQ_STATUS %h, expected bits 7:6 of %h", what, v, done));
+    ahb_write(A_IRQ_ST, done);
+    #(400.0);
+    ahb_read(A_IRQ_ST, v);
+    chk_regs++;
+    if ((v & 32'hC0) !== 32'h0) fail($sformatf("%s: IRQ_STATUS %h, set again after its clear", what, v));
+  endtask
+
+  // IRQ_STATUS stays clear through a wait long enough for any handshake.
+  // A bit found set is cleared, so that it shows in one case only.
+  task automatic expect_quiet(input string what);
+    logic [31:0] v;
+    #(300.0);
+    ahb_read(A_IRQ_ST, v);
+    chk_regs++;
+    if (v !== 32'h0) begin
+      fail($sformatf("%s: IRQ_STATUS %h, expected 0", what, v));
+      ahb_write(A_IRQ_ST, 32'hFF);
+    end
+    chk_regs++;
+    if (irq !== 1'b0) fail($sformatf("%s: irq high", what));
+  endtask
+
+  // A clear swept across the end of a handshake. The busy bit read in the
+  // cycle before the clear decides the outcome: busy means the setting falls
+  // in or after the clear's cycle, and the bit must survive. A read of
+  // IRQ_STATUS in the cycle after the clear shows the bit only when setting
+  // and clear met, which must happen at least once.
+  task automatic done_against_clear(input logic [11:0] addr, input logic [31:0] done, input string what);
+    int meets;
+    meets = 0;
+    for (int pass = 0; pass < 4 && meets == 0; pass++) begin
+      for (int k = 0; k < 8; k++) begin
+        logic [31:0] v;
+        bit busy_before;
+        bit survived;
+        ahb_write(addr, 32'h1);
+        repeat (k) @(posedge hclk);
+        ax_write[0] = 1'b0;
+        ax_addr[0] = addr;
+        ax_size[0] = 3'd2;
+        ax_write[1] = 1'b1;
+        ax_addr[1] = A_IRQ_ST;
+        ax_wdata[1] = done;
+        ax_size[1] = 3'd2;
+        ax_write[2] = 1'b0;
+        ax_addr[2] = A_IRQ_ST;
+        ax_size[2] = 3'd2;
+        ahb_run(3);
+        busy_before = ax_rdata[0][0];
+        if ((ax_rdata[2] & done) != 0) meets++;
+        wait_not_busy(addr);
+        ahb_read(A_IRQ_ST, v);
+        survived = ((v & done) != 0);
+        chk_regs++;
+        if (survived !== busy_before) begin
+          fail($sformatf("%s: clear %0d cycles after the write, busy before it %0d, bit after it %0d", what, k,
+                         busy_before, survived));
+        end
+        if (survived) ahb_write(A_IRQ_ST, done);
+      end
+    end
+    note($sformatf("%s: setting and clear met %0d times", what, meets));
+    chk_regs++;
+    if (meets == 0) fail($sformatf("%s: no clear met the setting", what));
+  endtask
+
+  // irq against the IRQ_STATUS read in the cycle before, over back-to-back
+  // reads that span the end of a handshake
+  task automatic irq_follows(input logic [11:0] addr, input logic [31:0] done, input logic [31:0] enable,
+                             input string what);
+    bit rose;
+    ahb_write(addr, 32'h1);
+    for (int i = 0; i < 16; i++) begin
+      ax_write[i] = 1'b0;
+      ax_addr[i] = A_IRQ_ST;
+      ax_size[i] = 3'd2;
+    end
+    ahb_run(16);
+    rose = 1'b0;
+    for (int i = 1; i < 16; i++) begin
+      chk_ports++;
+      if (ax_irq[i] !== |(ax_rdata[i-1] & enable)) begin
+        fail($sformatf("%s: irq %0d with IRQ_STATUS %h the cycle before", what, ax_irq[i], ax_rdata[i-1]));
+      end
+      if ((ax_rdata[i] & done) != 0 && (ax_rdata[i-1] & done) == 0) rose = 1'b1;
+    end
+    chk_regs++;
+    if (!rose) fail($sformatf("%s: no setting seen in 16 cycles after the write", what));
+    wait_not_busy(addr);
+
+    // a clear, then irq low from the cycle after next
+    ax_write[0] = 1'b1;
+    ax_addr[0] = A_IRQ_ST;
+    ax_wdata[0] = done;
+    ax_size[0] = 3'd2;
+    ax_write[1] = 1'b0;
+    ax_addr[1] = A_IRQ_ST;
+    ax_size[1] = 3'd2;
+    ax_write[2] = 1'b0;
+    ax_addr[2] = A_IRQ_ST;
+    ax_size[2] = 3'd2;
+    ahb_run(3);
+    chk_ports++;
+    if (ax_irq[1] !== ((done & enable) != 0) || ax_irq[2] !== 1'b0) begin
+      fail($sformatf("%s: irq %0d then %0d after the clear", what, ax_irq[1], ax_irq[2]));
+    end
+  endtask
+
+  // The bit shows first in the cycle after the busy bit has read 0, never
+  // while it still reads 1. Reads of the busy bit and of IRQ_STATUS alternate
+  // over the end of the handshake.
+  task automatic done_after_busy(input logic [11:0] addr, input logic [31:0] done, input string what);
+    bit fell;
+    ahb_write(addr, 32'h1);
+    for (int i = 0; i < 16; i++) begin
+      ax_write[i] = 1'b0;
+      ax_addr[i] = (i % 2) ? A_IRQ_ST : addr;
+      ax_size[i] = 3'd2;
+    end
+    ahb_run(16);
+    fell = 1'b0;
+    for (int i = 1; i < 16; i += 2) begin
+      chk_regs++;
+      if (((ax_rdata[i] & done) != 0) !== !ax_rdata[i-1][0]) begin
+        fail($sformatf("%s: IRQ_STATUS %h in the cycle after busy read %0d", what, ax_rdata[i], ax_rdata[i-1][0]));
+      end
+      if (!ax_rdata[i-1][0]) fell = 1'b1;
+    end
+    chk_regs++;
+    if (!fell || ax_rdata[0][0] !== 1'b1) fail($sformatf("%s: the reads missed the end of the handshake", what));
+    wait_not_busy(addr);
+    ahb_write(A_IRQ_ST, done);
+  endtask
+
+  // resets alone and together: which bit 0 core, 1 link, 2 hresetn
+  task automatic resets_quiet(input int which, input string what);
+    fork
+      if (which[0]) core_reset(64.0);
+      if (which[1]) link_reset(64.0);
+      if (which[2]) h_reset(64.0);
+    join
+    if (which[0]) wait_ready();
+    wait_not_busy(A_COMMIT);
+    expect_quiet(what);
+  endtask
+
+  task automatic test_irqdone();
+    logic [31:0] v;
+    int which;
+
+    // from a block with its counters read and IRQ_STATUS clear
+    wait_drained(300.0);
+    take_snapshot();
+    ahb_write(A_IRQ_ST, 32'hFF);
+    expect_reg(A_ID, ID_VALUE, "ID");
+    chk_regs++;
+    if (ID_VALUE[15:8] !== 8'h02 || ID_VALUE[7:0] !== 8'(LANES)) fail($sformatf("ID_VALUE %h", ID_VALUE));
+
+    // power-on: all three resets together, and the core's reload sets nothing
+    resets_quiet(7, "IRQ_STATUS after power-on");
+
+    // each event once, with no enable
+    expect_reg(A_IRQ_EN, 32'h0, "IRQ_ENABLE reset value");
+    configure(32'h0000_0262);
+    expect_done_once(COMMIT_DONE, "commit");
+    chk_ports++;
+    if (irq !== 1'b0) fail("irq high after a commit with no enable");
+    take_snapshot();
+    expect_done_once(SNAPSHOT_DONE, "snapshot");
+    expect_reg(A_IRQ_ST, 32'h0, "IRQ_STATUS after both events cleared");
+
+    // enables and irq, and a clear that meets the setting
+    ahb_write(A_IRQ_EN, COMMIT_DONE);
+    irq_follows(A_COMMIT, COMMIT_DONE, COMMIT_DONE, "commit, bit 6 enabled");
+    irq_follows(A_SNAPSHOT, SNAPSHOT_DONE, COMMIT_DONE, "snapshot, bit 6 enabled");
+    ahb_write(A_IRQ_EN, SNAPSHOT_DONE);
+    irq_follows(A_SNAPSHOT, SNAPSHOT_DONE, SNAPSHOT_DONE, "snapshot, bit 7 enabled");
+    irq_follows(A_COMMIT, COMMIT_DONE, SNAPSHOT_DONE, "commit, bit 7 enabled");
+    ahb_write(A_IRQ_EN, 32'h0);
+    done_after_busy(A_COMMIT, COMMIT_DONE, "COMMIT_DONE against COMMIT");
+    done_after_busy(A_SNAPSHOT, SNAPSHOT_DONE, "SNAPSHOT_DONE against SNAPSHOT");
+    done_against_clear(A_COMMIT, COMMIT_DONE, "COMMIT_DONE against its clear");
+    done_against_clear(A_SNAPSHOT, SNAPSHOT_DONE, "SNAPSHOT_DONE against its clear");
+    expect_reg(A_IRQ_ST, 32'h0, "IRQ_STATUS after the clear sweeps");
+
+    // all ones in IRQ_ENABLE, as a revision 1 driver may write them: a clear of
+    // bits 0 to 5 leaves irq high until bit 6 is cleared too
+    ahb_write(A_IRQ_EN, 32'hFFFF_FFFF);
+    expect_reg(A_IRQ_EN, 32'h0000_00FF, "IRQ_ENABLE written with all ones");
+    configure(32'h0000_0264);
+    #(20.0);
+    expect_reg(A_IRQ_ST, COMMIT_DONE, "IRQ_STATUS after a commit with all enables");
+    chk_ports++;
+    if (irq !== 1'b1) fail("irq low after a commit with all enables");
+    ahb_write(A_IRQ_ST, 32'h3F);
+    #(20.0);
+    chk_ports++;
+    if (irq !== 1'b1) fail("irq fell at a clear of bits 0 to 5 alone");
+    ahb_write(A_IRQ_ST, COMMIT_DONE);
+    #(20.0);
+    chk_ports++;
+    if (irq !== 1'b0) fail("irq high after COMMIT_DONE was cleared");
+    ahb_write(A_IRQ_EN, 32'h0);
+
+    // writes while busy get no completion of their own
+    ahb_write(A_CONFIG, 32'h0000_0266);
+    ax_write[0] = 1'b1;
+    ax_addr[0] = A_COMMIT;
+    ax_wdata[0] = 32'h1;
+    ax_size[0] = 3'd2;
+    ax_write[1] = 1'b1;
+    ax_addr[1] = A_CONFIG;
+    ax_wdata[1] = 32'h0000_0268;
+    ax_size[1] = 3'd2;
+    ax_write[2] = 1'b1;
+    ax_addr[2] = A_COMMIT;
+    ax_wdata[2] = 32'h1;
+    ax_size[2] = 3'd2;
+    ax_write[3] = 1'b0;
+    ax_addr[3] = A_COMMIT;
+    ax_size[3] = 3'd2;
+    ahb_run(4);
+    chk_regs++;
+    if (ax_rdata[3][0] !== 1'b1) fail("COMMIT not busy after the write while busy");
+    wait_not_busy(A_COMMIT);
+    reg_config = 32'h0000_0268;
+    expect_reg(A_APPLIED, 32'h0000_0266, "APPLIED after a commit while busy");
+    expect_done_once(COMMIT_DONE, "commit with a second write while busy");
+    for (int i = 0; i < 3; i++) begin
+      ax_write[i] = 1'b1;
+      ax_addr[i] = A_SNAPSHOT;
+      ax_wdata[i] = 32'h1;
+      ax_size[i] = 3'd2;
+    end
+    ax_write[3] = 1'b0;
+    ax_addr[3] = A_SNAPSHOT;
+    ax_size[3] = 3'd2;
+    ahb_run(4);
+    chk_regs++;
+    if (ax_rdata[3][0] !== 1'b1) fail("SNAPSHOT not busy after the writes while busy");
+    wait_not_busy(A_SNAPSHOT);
+    expect_done_once(SNAPSHOT_DONE, "snapshot with two writes while busy");
+
+    // each reset alone and together
+    for (which = 1; which < 8; which++) begin
+      resets_quiet(which, $sformatf("IRQ_STATUS after resets %b (hresetn, link, core)", which[2:0]));
+    end
+
+    // A COMMIT write while the core is held in reset is ignored, because the
+    // core's own request is already in flight. Its reload then ends and sets
+    // nothing, and APPLIED keeps the last commit.
+    configure(32'h0000_0272);
+    expect_done_once(COMMIT_DONE, "commit before the held core reset");
+    fork
+      core_reset(400.0);
+      begin
+        #(60.0);
+        ahb_write(A_CONFIG, 32'h0000_0284);
+        ahb_write(A_COMMIT, 32'h1);
+        expect_reg(A_COMMIT, 32'h1, "COMMIT in a held core reset");
+        expect_reg(A_APPLIED, 32'h0000_0272, "APPLIED after a COMMIT write in a held core reset");
+      end
+    join
+    wait_ready();
+    wait_not_busy(A_COMMIT);
+    expect_quiet("IRQ_STATUS after a COMMIT write in a held core reset");
+    expect_reg(A_APPLIED, 32'h0000_0272, "APPLIED after the held core reset");
+
+    // hresetn in the middle of a commit and of a snapshot, then the busy tail
+    for (int k = 0; k < 10; k++) begin
+      ahb_write(A_COMMIT, 32'h1);
+      #(0.5 + 3.7 * k);
+      h_reset(64.0);
+      wait_not_busy(A_COMMIT);
+      expect_quiet($sformatf("IRQ_STATUS after hresetn %0.1f ns into a commit", 0.5 + 3.7 * k));
+      ahb_write(A_SNAPSHOT, 32'h1);
+      #(0.5 + 3.7 * k);
+      h_reset(64.0);
+      wait_not_busy(A_SNAPSHOT);
+      expect_quiet($sformatf("IRQ_STATUS after hresetn %0.1f ns into a snapshot", 0.5 + 3.7 * k));
+    end
+
+    // a core reset in the middle of either sets its bit once
+    for (int k = 0; k < 6; k++) begin
+      ahb_write(A_COMMIT, 32'h1);
+      #(0.5 + 5.3 * k);
+      core_reset(64.0);
+      wait_ready();
+      wait_not_busy(A_COMMIT);
+      expect_done_once(COMMIT_DONE, $sformatf("core reset %0.1f ns into a commit", 0.5 + 5.3 * k));
+      ahb_write(A_SNAPSHOT, 32'h1);
+      #(0.5 + 5.3 * k);
+      core_reset(64.0);
+      wait_ready();
+      wait_not_busy(A_SNAPSHOT);
+      expect_done_once(SNAPSHOT_DONE, $sformatf("core reset %0.1f ns into a snapshot", 0.5 + 5.3 * k));
+    end
+    expect_reg(A_IRQ_ST, 32'h0, "IRQ_STATUS before traffic");
+
+    // a commit in traffic sets bit 6 once; the counters and both bits are
+    // checked at the end of the run
+    counters_loose = 1'b0;
+    take_snapshot();
+    ahb_write(A_IRQ_ST, 32'hFF);
+    count_from_gid = ngroups;
+    count_from_block = nblocks;
+    count_from_frame = nframes_up;
+    count_from_partial = partial_events;
+    count_from_tx_closed = tx_frames_closed;
+    count_from_tx_sof = tx_frames_sof;
+    configure(32'h0000_0262);
+    expect_done_once(COMMIT_DONE, "commit before traffic");
+    local_cyc = int'(core_cyc) + 10;
+    if (up_cyc < local_cyc) up_cyc = local_cyc;
+    plan_clear(80, 240);
+    stream(80, 11, 0, 2, 1'b1, 1'b1, 0, 1);
+    #(400.0);
+    configure(32'h0000_0264);
+    expect_done_once(COMMIT_DONE, "commit in traffic");
+    configure(32'h0000_0266);
+    wait_drained(600.0);
+    counters_what = "irqdone";
+  endtask
+
+  // ---------------------------------------------------------------------
   // main
 
   real wall_limit_ns = 60000.0;
@@ -2813,19 +3167,35 @@
       end
     join_none
     start_up();
-    case (test_name)
-      "workload":  test_workload(3, 200, 1'b1);
-      "align":     test_align();
-      "link":      test_link();
-      "lagsweep":  test_lagsweep();
-      "head":      test_head();
-      "regs":      test_regs();
-      "resets":    test_resets();
-      "minreset":  test_minreset();
-      "history":   test_history(3300, 0);
-      "coreload":  test_core_workload();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // A run may chain tests, as in +test=regs,irqdone.
+    begin
+      string names [$];
+      int    from;
+      from = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          names.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      end
+      foreach (names[n]) begin
+        case (names[n])
+          "workload":  test_workload(3, 200, 1'b1);
+          "align":     test_align();
+          "link":      test_link();
+          "lagsweep":  test_lagsweep();
+          "head":      test_head();
+          "regs":      test_regs();
+          "resets":    test_resets();
+          "minreset":  test_minreset();
+          "history":   test_history(3300, 0);
+          "coreload":  test_core_workload();
+          "irqdone":   test_irqdone();
+          default: fail($sformatf("unknown test %s", names[n]));
+        endcase
+      end
+    end
     if (counters_what != "") check_counters(counters_what);
     finish_run();
   end
--- a/tests/unit/regs/regs_tb.sv
+++ b/tests/unit/regs/regs_tb.sv
@@ -28,7 +28,11 @@
   logic core_clk = 1'b0;
 
   always #2.0 hclk = ~hclk;
-  always #0.452 core_clk = ~core_clk;
+  // The core clock can be held low, so that the core's acknowledge outlasts
+  // an hclk reset.
+  logic core_clk_run = 1'b1;
+
+  always #0.452 core_clk = core_clk_run ? ~core_clk : 1'b0;
 
   // resets
   logic hresetn = 1'b0;
@@ -383,12 +387,13 @@
 
   // irq is the registered OR of status and enable; a set beats a clear
   int meets = 0;
+  int done_meets = 0;
 
   always @(posedge hclk) begin
-    logic [5:0] status_before;
-    logic [5:0] enable_before;
-    logic [5:0] set_now;
-    logic [5:0] clear_now;
+    logic [7:0] status_before;
+    logic [7:0] enable_before;
+    logic [7:0] set_now;
+    logic [7:0] clear_now;
     logic       in_reset;
     status_before = u_ahb.status_q;
     enable_before = u_ahb.enable_q;
@@ -398,9 +403,13 @@
     #0.1;
     if (!in_reset) begin
       check(irq === |(status_before & enable_before), "irq is not the registered OR of status and enable");
-      for (int k = 0; k < 6; k++) begin
+      for (int k = 0; k < 8; k++) begin
         if (set_now[k] && clear_now[k]) begin
-          meets++;
+          if (k < 6) begin
+            meets++;
+          end else begin
+            done_meets++;
+          end
           check(u_ahb.status_q[k] === 1'b1, $sformatf("IRQ_STATUS bit %0d cleared by a clear that met its set", k));
         end
       end
@@ -438,13 +447,13 @@
     core_rst_n = 1'b1;
     release_time = $realtime;
     read_reg(A_ID, data);
-    check(data === 32'h5053_0106, $sformatf("ID read %08h", data));
+    check(data === 32'h5053_0206, $sformatf("ID read %08h", data));
     check($realtime > release_time + 8.0, "first transfer after hresetn did not wait");
     wait_loaded();
     check(core_cfg() === cfg_of(CONFIG_RESET), "core did not load the reset configuration");
 
     // reset values
-    expect_reg(A_ID,         32'h5053_0106, "reset ID");
+    expect_reg(A_ID,         32'h5053_0206, "reset ID");
     expect_reg(A_CONFIG,     CONFIG_RESET,  "reset CONFIG");
     expect_reg(A_COMMIT,     32'h0,         "reset COMMIT");
     expect_reg(A_APPLIED,    CONFIG_RESET,  "reset APPLIED");
@@ -469,7 +478,7 @@
     write_reg(A_CONFIG, 32'h0000_0352);
     expect_reg(A_CONFIG, 32'h0000_0352, "CONFIG GROUPS 3");
     write_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_reg(A_IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE all ones");
+    expect_reg(A_IRQ_ENABLE, 32'h0000_00FF, "IRQ_ENABLE all ones");
     write_reg(A_IRQ_ENABLE, 32'h0000_0015);
     expect_reg(A_IRQ_ENABLE, 32'h0000_0015, "IRQ_ENABLE 0x15");
     write_reg(A_IRQ_ENABLE, 32'h0);
@@ -482,7 +491,7 @@
     write_reg(12'h02C, 32'hFFFF_FFFF);
     write_reg(A_COMMIT, 32'hFFFF_FFFE);
     write_reg(A_SNAPSHOT, 32'hFFFF_FFFE);
-    expect_reg(A_ID,       32'h5053_0106, "ID after write");
+    expect_reg(A_ID,       32'h5053_0206, "ID after write");
     expect_reg(A_APPLIED,  CONFIG_RESET,  "APPLIED after write");
     expect_reg(A_FRAMES,   32'h0,         "FRAMES after write");
     expect_reg(A_ERRORS,   32'h0,         "ERRORS after write");
@@ -528,7 +537,7 @@
     bus(1'b0, IDLE, 1'b0, 12'h000, 32'h0, r3);
     check(r1 === 32'h0000_0993, $sformatf("read after write CONFIG %08h", r1));
     check(r2 === 32'h0000_002A, $sformatf("read after write IRQ_ENABLE %08h", r2));
-    check(r3 === 32'h5053_0106, $sformatf("ID after back-to-back writes %08h", r3));
+    check(r3 === 32'h5053_0206, $sformatf("ID after back-to-back writes %08h", r3));
     expect_reg(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after back-to-back");
 
     // commit, with a commit and a CONFIG write while busy
@@ -593,7 +602,7 @@
     #20;
     snapshot();
     #50;
-    write_reg(A_IRQ_STATUS, 32'h3F);
+    write_reg(A_IRQ_STATUS, 32'hFF);
     expect_reg(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after clear");
     write_reg(A_IRQ_ENABLE, 32'h04);
     driven = 1'b0;
@@ -621,7 +630,7 @@
     ev_nomatch = 1'b0;
     ev_tag_error = 1'b0;
     #40;
-    expect_reg(A_IRQ_STATUS, 32'h24, "bits set again after a snapshot");
+    expect_reg(A_IRQ_STATUS, 32'hA4, "bits set again after a snapshot, and SNAPSHOT_DONE");
     write_reg(A_IRQ_ENABLE, 32'h20);
     #20;
     check(irq === 1'b1, "irq from tag error");
@@ -654,6 +663,158 @@
     #40;
     write_reg(A_IRQ_STATUS, 32'h3F);
 
+    // commit and snapshot completions
+    traffic = 1'b0;
+    #20;
+    snapshot();
+    write_reg(A_IRQ_STATUS, 32'hFF);
+    expect_reg(A_IRQ_STATUS, 32'h0, "IRQ_STATUS before the completions");
+    commit(32'h0000_0462);
+    expected_cfg = cfg_of(32'h0000_0462);
+    expect_reg(A_IRQ_STATUS, 32'h40, "COMMIT_DONE after a commit");
+    check(irq === 1'b0, "irq after a commit with no enable");
+    write_reg(A_IRQ_STATUS, 32'h40);
+    #200;
+    expect_reg(A_IRQ_STATUS, 32'h0, "COMMIT_DONE set once");
+    snapshot();
+    expect_reg(A_IRQ_STATUS, 32'h80, "SNAPSHOT_DONE after a snapshot");
+    write_reg(A_IRQ_STATUS, 32'h80);
+    #200;
+    expect_reg(A_IRQ_STATUS, 32'h0, "SNAPSHOT_DONE set once");
+
+    // all enables, as a revision 1 driver may write them
+    write_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_reg(A_IRQ_ENABLE, 32'h0000_00FF, "IRQ_ENABLE all ones before a commit");
+    commit(32'h0000_0464);
+    expected_cfg = cfg_of(32'h0000_0464);
+    #20;
+    check(irq === 1'b1, "irq after a commit with all enables");
+    write_reg(A_IRQ_STATUS, 32'h3F);
+    #20;
+    check(irq === 1'b1, "irq fell at a clear of bits 0 to 5");
+    write_reg(A_IRQ_STATUS, 32'h40);
+    #20;
+    check(irq === 1'b0, "irq after COMMIT_DONE was cleared");
+    snapshot();
+    #20;
+    check(irq === 1'b1, "irq after a snapshot with all enables");
+    write_reg(A_IRQ_ENABLE, 32'h7F);
+    #20;
+    check(irq === 1'b0, "irq after SNAPSHOT_DONE was disabled");
+    write_reg(A_IRQ_ENABLE, 32'h0);
+    write_reg(A_IRQ_STATUS, 32'h80);
+
+    // a write while busy gets no completion of its own
+    write_reg(A_CONFIG, 32'h0000_0466);
+    bus(1'b1, NONSEQ, 1'b1, A_COMMIT, 32'h0, r0);
+    bus(1'b1, NONSEQ, 1'b1, A_COMMIT, 32'h1, r0);
+    bus(1'b1, NONSEQ, 1'b0, A_COMMIT, 32'h1, r0);
+    bus(1'b0, IDLE, 1'b0, 12'h000, 32'h0, r1);
+    check(r1 === 32'h1, "COMMIT not busy after a write while busy");
+    expected_cfg = cfg_of(32'h0000_0466);
+    wait_idle(A_COMMIT);
+    expect_reg(A_IRQ_STATUS, 32'h40, "COMMIT_DONE after a write while busy");
+    write_reg(A_IRQ_STATUS, 32'h40);
+    #200;
+    expect_reg(A_IRQ_STATUS, 32'h0, "COMMIT_DONE for a write while busy");
+    bus(1'b1, NONSEQ, 1'b1, A_SNAPSHOT, 32'h0, r0);
+    bus(1'b1, NONSEQ, 1'b1, A_SNAPSHOT, 32'h1, r0);
+    bus(1'b1, NONSEQ, 1'b0, A_SNAPSHOT, 32'h1, r0);
+    bus(1'b0, IDLE, 1'b0, 12'h000, 32'h0, r1);
+    check(r1 === 32'h1, "SNAPSHOT not busy after a write while busy");
+    wait_idle(A_SNAPSHOT);
+    expect_reg(A_IRQ_STATUS, 32'h80, "SNAPSHOT_DONE after a write while busy");
+    write_reg(A_IRQ_STATUS, 32'h80);
+    #200;
+    expect_reg(A_IRQ_STATUS, 32'h0, "SNAPSHOT_DONE for a write while busy");
+
+    // the bit shows first in the cycle after the busy bit has read 0
+    for (int i = 0; i < 2; i++) begin
+      logic [31:0] seen [16];
+      logic [31:0] done;
+      done = i ? 32'h80 : 32'h40;
+      write_reg(i ? A_SNAPSHOT : A_COMMIT, 32'h1);
+      for (int k = 0; k <= 16; k++) begin
+        bus(k < 16, k < 16 ? NONSEQ : IDLE, 1'b0, (k % 2) ? A_IRQ_STATUS : (i ? A_SNAPSHOT : A_COMMIT), 32'h0,
+            data);
+        if (k > 0) begin
+          seen[k-1] = data;
+        end
+      end
+      check(seen[0][0] === 1'b1 && seen[14][0] === 1'b0, "reads missed the end of the handshake");
+      for (int k = 1; k < 16; k += 2) begin
+        check(((seen[k] & done) != 0) === !seen[k-1][0],
+              $sformatf("IRQ_STATUS %08h in the cycle after busy read %0d", seen[k], seen[k-1][0]));
+      end
+      write_reg(A_IRQ_STATUS, done);
+    end
+
+    // a clear swept over the end of each handshake; the monitor above checks
+    // that the bit survives where they meet
+    for (int pass = 0; pass < 4 && done_meets < 2; pass++) begin
+      for (int offset = 0; offset < 12; offset++) begin
+        write_reg(offset % 2 ? A_SNAPSHOT : A_COMMIT, 32'h1);
+        repeat (offset / 2) begin
+          bus(1'b0, IDLE, 1'b0, 12'h000, 32'h0, r0);
+        end
+        write_reg(A_IRQ_STATUS, 32'hC0);
+        wait_idle(offset % 2 ? A_SNAPSHOT : A_COMMIT);
+        write_reg(A_IRQ_STATUS, 32'hC0);
+      end
+    end
+    check(done_meets >= 2, $sformatf("%0d completions met a clear", done_meets));
+    expect_reg(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after the clear sweep");
+
+    // A COMMIT write while the core is held in reset is ignored, because the
+    // core has already asked for its configuration. That reload sets nothing.
+    core_rst_n = 1'b0;
+    #40;
+    write_reg(A_CONFIG, 32'h0000_0568);
+    write_reg(A_COMMIT, 32'h1);
+    expect_reg(A_COMMIT, 32'h1, "COMMIT in a held core reset");
+    #200;
+    core_rst_n = 1'b1;
+    wait_loaded();
+    wait_idle(A_COMMIT);
+    #100;
+    expect_reg(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after a COMMIT write in a held core reset");
+    expect_reg(A_APPLIED, 32'h0000_0466, "APPLIED after a COMMIT write in a held core reset");
+    check(core_cfg() === cfg_of(32'h0000_0466), "core configuration after a COMMIT write in a held core reset");
+
+    // hresetn in the middle of a commit or a snapshot sets nothing
+    for (int i = 0; i < 12; i++) begin
+      write_reg(i % 2 ? A_SNAPSHOT : A_COMMIT, 32'h1);
+      #((i / 2) * 3.3);
+      hclk_reset();
+      wait_idle(i % 2 ? A_SNAPSHOT : A_COMMIT);
+      #100;
+      expect_reg(A_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS after hresetn %0.1f ns into a %s", (i / 2) * 3.3,
+                                                i % 2 ? "snapshot" : "commit"));
+    end
+
+    // The core's acknowledge outlasts hresetn while its clock is held. The busy
+    // tail after the release, and the write that it makes the block ignore,
+    // set nothing.
+    commit(32'h0000_0466);
+    write_reg(A_IRQ_STATUS, 32'h40);
+    for (int i = 0; i < 2; i++) begin
+      write_reg(i ? A_SNAPSHOT : A_COMMIT, 32'h1);
+      wait ((i ? snap_ack : cfg_ack) === 1'b1);
+      @(negedge core_clk);
+      core_clk_run = 1'b0;
+      hclk_reset();
+      expect_reg(i ? A_SNAPSHOT : A_COMMIT, 32'h1, "busy tail after hresetn");
+      write_reg(A_CONFIG, 32'h0000_0477);
+      write_reg(i ? A_SNAPSHOT : A_COMMIT, 32'h1);
+      expect_reg(A_APPLIED, CONFIG_RESET, "APPLIED after a write in the busy tail");
+      #20;
+      core_clk_run = 1'b1;
+      wait_idle(i ? A_SNAPSHOT : A_COMMIT);
+      #100;
+      expect_reg(A_IRQ_STATUS, 32'h0, i ? "IRQ_STATUS after a snapshot tail" : "IRQ_STATUS after a commit tail");
+    end
+    write_reg(A_IRQ_STATUS, 32'hFF);
+
     // resets alone after one and after two commits
     traffic = 1'b1;
     density = 30;
@@ -665,6 +826,9 @@
         core_rst_n = 1'b1;
         expected_cfg = cfg_of(CONFIG_RESET);
         wait_loaded();
+        wait_idle(A_COMMIT);
+        read_reg(A_IRQ_STATUS, data);
+        check(data[7:6] === 2'b00, "reload after hresetn and a core reset set a completion");
         x1 = 32'h0000_0331 + 32'(count * 16 + which * 2);
         x2 = 32'h0000_0C55 + 32'(which * 2);
         commit(x1);
@@ -675,6 +839,7 @@
         check(core_cfg() === expected_cfg, "core configuration before the reset");
         #($urandom_range(10, 200));
         if (which == 0) begin
+          write_reg(A_IRQ_STATUS, 32'hC0);
           releases = 0;
           core_reset();
           @(posedge core_clk);
@@ -688,6 +853,8 @@
                           count, core_cfg(), expected_cfg));
           expect_reg(A_APPLIED, (count == 2) ? x2 : x1, "APPLIED after core reset");
           wait_idle(A_COMMIT);
+          read_reg(A_IRQ_STATUS, data);
+          check(data[7:6] === 2'b00, "reload after a core reset set a completion");
         end else begin
           hold_cfg = expected_cfg;
           hold_check = 1'b1;
@@ -697,6 +864,7 @@
           expect_reg(A_COMMIT, 32'h0, "COMMIT after hresetn");
           read_reg(A_IRQ_STATUS, data);
           check(data != 32'h0, "IRQ_STATUS after hresetn misses counters above zero");
+          check(data[7:6] === 2'b00, "completion set after hresetn");
           #200;
           hold_check = 1'b0;
           check(core_cfg() === expected_cfg,
@@ -717,11 +885,16 @@
     wait_loaded();
     check(core_cfg() === expected_cfg, "core reset after hresetn reloads the reset configuration");
 
-    // core reset at every point of a commit
+    // core reset at every point of a commit, with exactly one completion each
+    wait_idle(A_COMMIT);
+    read_reg(A_IRQ_STATUS, data);
+    check(data[7:6] === 2'b00, "reload after hresetn and a core reset set a completion");
     for (int i = 0; i < 40; i++) begin
       x1 = {16'd0, 8'($urandom_range(2, 255)), 4'($urandom), 1'b0, 3'($urandom)};
       expected_cfg = cfg_of(x1);
       wait_idle(A_COMMIT);
+      read_reg(A_IRQ_STATUS, data);
+      check(data[6] === 1'b0, "COMMIT_DONE set a second time by a core reset");
       write_reg(A_CONFIG, x1);
       write_reg(A_COMMIT, 32'h1);
       #(i * 0.7);
@@ -732,6 +905,29 @@
       check(core_cfg() === expected_cfg,
             $sformatf("core reset %0.1f ns into a commit: configuration %04h, expected %04h",
                       i * 0.7, core_cfg(), expected_cfg));
+      read_reg(A_IRQ_STATUS, data);
+      check(data[6] === 1'b1, $sformatf("core reset %0.1f ns into a commit: no COMMIT_DONE", i * 0.7));
+      write_reg(A_IRQ_STATUS, 32'h40);
+      #50;
+    end
+    read_reg(A_IRQ_STATUS, data);
+    check(data[6] === 1'b0, "COMMIT_DONE set a second time by a core reset");
+
+    // core reset at every point of a snapshot
+    for (int i = 0; i < 16; i++) begin
+      wait_idle(A_SNAPSHOT);
+      write_reg(A_IRQ_STATUS, 32'h80);
+      write_reg(A_SNAPSHOT, 32'h1);
+      #(i * 1.9);
+      core_reset();
+      wait_loaded();
+      wait_idle(A_SNAPSHOT);
+      read_reg(A_IRQ_STATUS, data);
+      check(data[7] === 1'b1, $sformatf("core reset %0.1f ns into a snapshot: no SNAPSHOT_DONE", i * 1.9));
+      write_reg(A_IRQ_STATUS, 32'h80);
+      #50;
+      read_reg(A_IRQ_STATUS, data);
+      check(data[7] === 1'b0, $sformatf("core reset %0.1f ns into a snapshot: SNAPSHOT_DONE twice", i * 1.9));
     end
     traffic = 1'b0;
 
--- a/tests/unit/regs/run.sh
+++ b/tests/unit/regs/run.sh
@@ -3,6 +3,8 @@
 root=$(cd "$(dirname "$0")/../../.." && pwd)
 out=${BUILD_DIR:-$root/build/regs}/unit_regs
 rtl=${RTL_DIR:-$root/rtl}
+# The patched copy of the sources has no tools/ of its own
+tools=${TOOLS_DIR:-$root/tools}
 mkdir -p "$out"
 # kit cells of the reset synchronizer's bypass, read in place
 cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
@@ -23,7 +25,7 @@
 echo "Verilator: $(grep -E '^BENCH' "$out/verilator.log" | tail -n 1)"
 verdict "$out/verilator.log" || status=1
 
-(cd "$out" && "$root/tools/sim.sh" --top regs_tb $files $cells_models "$@") > "$out/sim.log" 2>&1
+(cd "$out" && "$tools/sim.sh" --top regs_tb $files $cells_models "$@") > "$out/sim.log" 2>&1
 echo "simulator: $(grep -E '^BENCH' "$out/sim.log" | tail -n 1)"
 verdict "$out/sim.log" || status=1
 
