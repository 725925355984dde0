RTL of revision 3 as released in 1.3, before its correction; applies after eco/revision2.patch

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
@@ -166,6 +167,10 @@
     .event_flags   (event_flags)
   );
 
+  // AHB-Lite has every slave drive hreadyout high during reset. The registers'
+  // own ready stays low until their synchronized reset has ended.
+  assign hreadyout = regs_hreadyout | ~hresetn;
+
   // configuration and status, core side
   logic       dp_rst_n;
   logic       cfg_head;
--- a/rtl/psl_ahb_regs.sv
+++ b/rtl/psl_ahb_regs.sv
@@ -1,12 +1,14 @@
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
+// is still leaving hresetn, whose data phase waits for ready_q. A commit copies
+// CONFIG into APPLIED and offers APPLIED to the core by a four-phase request
+// and acknowledge, and a high cfg_need from the core starts the same handshake
+// without the copy. A snapshot fetches the core's counters by a second
+// handshake, and a rising event flag sets its interrupt status bit. The end of
+// a commit or snapshot that a write started sets an interrupt status bit of
+// its own.
 module psl_ahb_regs #(
   parameter int LANES = 6
 ) (
@@ -57,32 +59,39 @@
   localparam logic [9:0] ADDR_IRQ_STATUS = 10'h009;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00A;
 
-  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h03, 8'(LANES)};
 
   // {groups, defexp, coef, head}, reset GROUPS 2 and DEFEXP 6
   localparam logic [14:0] CONFIG_RESET = {8'd2, 4'd6, 2'd0, 1'b0};
 
   // address phase
+  // write_q and addr_q have no reset. The synchronized reset ends two hclk
+  // edges after hresetn, and another slave may drive hready high in those
+  // edges, so an address phase taken there is kept and written only once
+  // ready_q is high.
   logic       write_q;
   logic       ready_q;
   logic [9:0] addr_q;
+  logic       write_ok;
+
+  always_ff @(posedge hclk) begin
+    if (hready) begin
+      write_q <= hsel & htrans[1] & hwrite;
+      addr_q  <= haddr[11:2];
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
 
   assign hreadyout = ready_q;
   assign hresp     = 1'b0;
+  assign write_ok  = write_q & ready_q;
 
   // data phase writes
   logic write_config;
@@ -91,11 +100,11 @@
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
