diff --git a/rtl/organza_psl.sv b/rtl/organza_psl.sv
index 15eb1a3..7538cd5 100644
--- a/rtl/organza_psl.sv
+++ b/rtl/organza_psl.sv
@@ -114,18 +114,23 @@ module organza_psl #(
     .rst_out_n (hrst_n_sync)
   );
 
-  psl_reset_sync u_link_fifo_rst (
-    .clk       (link_clk_g),
-    .rst_in_n  (fifo_rst_n_raw),
-    .test_mode (test_mode),
-    .rst_out_n (link_fifo_rst_n)
+  // The FIFO flush is used as data by logic that keeps running, so each
+  // domain takes it from a synchronizer flop rather than from a reset
+  // synchronizer, whose output falls at any time.
+  psl_flush_sync u_link_flush (
+    .clk         (link_clk_g),
+    .rst_n       (link_rst_n_sync),
+    .flush_in_n  (fifo_rst_n_raw),
+    .test_mode   (test_mode),
+    .flush_out_n (link_fifo_rst_n)
   );
 
-  psl_reset_sync u_core_fifo_rst (
-    .clk       (core_clk_g),
-    .rst_in_n  (fifo_rst_n_raw),
-    .test_mode (test_mode),
-    .rst_out_n (core_fifo_rst_n)
+  psl_flush_sync u_core_flush (
+    .clk         (core_clk_g),
+    .rst_n       (core_rst_n_sync),
+    .flush_in_n  (fifo_rst_n_raw),
+    .test_mode   (test_mode),
+    .flush_out_n (core_fifo_rst_n)
   );
 
   // configuration and status, hclk side
@@ -137,6 +142,9 @@ module organza_psl #(
   logic              snap_ack;
   logic [SNAP_W-1:0] snap_data;
   logic [EVENTS-1:0] event_flags;
+  logic              event_req;
+  logic [EVENTS-1:0] event_bits;
+  logic              event_ack;
   logic              regs_hreadyout;
 
   psl_ahb_regs #(
@@ -164,7 +172,10 @@ module organza_psl #(
     .snap_req      (snap_req),
     .snap_ack      (snap_ack),
     .snap_data     (snap_data),
-    .event_flags   (event_flags)
+    .event_flags   (event_flags),
+    .event_req     (event_req),
+    .event_bits    (event_bits),
+    .event_ack     (event_ack)
   );
 
   // AHB-Lite has every slave drive hreadyout high during reset. At the
@@ -198,6 +209,9 @@ module organza_psl #(
     .snap_ack       (snap_ack),
     .snap_data      (snap_data),
     .event_flags    (event_flags),
+    .event_req      (event_req),
+    .event_bits     (event_bits),
+    .event_ack      (event_ack),
     .dp_rst_n       (dp_rst_n),
     .cmb_ready      (cmb_ready),
     .cfg_head       (cfg_head),
@@ -226,6 +240,7 @@ module organza_psl #(
   logic [EXP_W-1:0] up_exp;
   logic [ROW_W-1:0] up_row;
   logic             up_hold;
+  logic             head_wait;
 
   psl_link_rx #(
     .LANES (LANES)
@@ -248,6 +263,7 @@ module organza_psl #(
     .up_exp          (up_exp),
     .up_row          (up_row),
     .up_hold         (up_hold),
+    .head_wait       (head_wait),
     .ev_rx_frame     (ev_rx_frame),
     .ev_crc_error    (ev_crc_error),
     .ev_rx_overflow  (ev_rx_overflow)
@@ -288,6 +304,7 @@ module organza_psl #(
     .up_exp       (up_exp),
     .up_row       (up_row),
     .up_hold      (up_hold),
+    .head_wait    (head_wait),
     .al_valid     (al_valid),
     .al_first     (al_first),
     .al_last      (al_last),
diff --git a/rtl/psl_ahb_regs.sv b/rtl/psl_ahb_regs.sv
index 5c752d3..574573c 100644
--- a/rtl/psl_ahb_regs.sv
+++ b/rtl/psl_ahb_regs.sv
@@ -7,7 +7,10 @@
 // CONFIG into APPLIED and offers APPLIED to the core by a four-phase request
 // and acknowledge, and a high cfg_need from the core starts the same handshake
 // without the copy. A snapshot fetches the core's counters by a second
-// handshake, and a rising event flag sets its interrupt status bit. The end of
+// handshake, and the core sends the events that set interrupt status bits by
+// a third one, each event once, when its counter leaves zero. A rising
+// counter-nonzero level sets the bit too, which also brings back a counter
+// that is above zero after hresetn. The end of
 // a commit or snapshot that a write started sets an interrupt status bit of
 // its own.
 module psl_ahb_regs #(
@@ -45,7 +48,12 @@ module psl_ahb_regs #(
   output logic         snap_req,
   input  logic         snap_ack,
   input  logic [127:0] snap_data,
-  input  logic [5:0]   event_flags
+  input  logic [5:0]   event_flags,
+
+  // event crossing
+  input  logic         event_req,
+  input  logic [5:0]   event_bits,
+  output logic         event_ack
 );
 
   localparam logic [9:0] ADDR_ID         = 10'h000;
@@ -116,15 +124,16 @@ module psl_ahb_regs #(
   logic       cfg_ack_sync;
   logic       cfg_need_sync;
   logic       snap_ack_sync;
+  logic       event_req_sync;
   logic [5:0] events_sync;
 
   psl_sync #(
-    .WIDTH (9)
+    .WIDTH (10)
   ) u_sync (
     .clk   (hclk),
     .rst_n (hrst_n),
-    .d     ({event_flags, snap_ack, cfg_need, cfg_ack}),
-    .q     ({events_sync, snap_ack_sync, cfg_need_sync, cfg_ack_sync})
+    .d     ({event_req, event_flags, snap_ack, cfg_need, cfg_ack}),
+    .q     ({event_req_sync, events_sync, snap_ack_sync, cfg_need_sync, cfg_ack_sync})
   );
 
   // configuration and commit
@@ -207,7 +216,9 @@ module psl_ahb_regs #(
   end
 
   // interrupts
-  // A set in the same cycle as a write-one-to-clear wins.
+  // A set in the same cycle as a write-one-to-clear wins. event_bits is
+  // held from before event_req rises until the acknowledge has returned.
+  logic       events_take;
   logic [5:0] events_q;
   logic [7:0] status_q;
   logic [7:0] enable_q;
@@ -215,17 +226,20 @@ module psl_ahb_regs #(
   logic [7:0] status_set;
 
   assign status_clear = write_status ? hwdata[7:0] : 8'd0;
-  assign status_set   = {snap_done, commit_done, events_sync & ~events_q};
+  assign events_take  = event_req_sync & !event_ack;
+  assign status_set   = {snap_done, commit_done, (events_take ? event_bits : 6'd0) | (events_sync & ~events_q)};
 
   always_ff @(posedge hclk) begin
     if (!hrst_n) begin
-      events_q <= '0;
-      status_q <= '0;
-      enable_q <= '0;
-      irq      <= 1'b0;
+      event_ack <= 1'b0;
+      events_q  <= '0;
+      status_q  <= '0;
+      enable_q  <= '0;
+      irq       <= 1'b0;
     end else begin
-      events_q <= events_sync;
-      status_q <= (status_q & ~status_clear) | status_set;
+      event_ack <= event_req_sync;
+      events_q  <= events_sync;
+      status_q  <= (status_q & ~status_clear) | status_set;
       if (write_enable) begin
         enable_q <= hwdata[7:0];
       end
diff --git a/rtl/psl_align.sv b/rtl/psl_align.sv
index 4f6b634..271df42 100644
--- a/rtl/psl_align.sv
+++ b/rtl/psl_align.sv
@@ -29,6 +29,7 @@ module psl_align #(
   input  logic [4*LANES-1:0]    up_exp,
   input  logic [16*LANES-1:0]   up_row,
   output logic                  up_hold,
+  output logic                  head_wait,
 
   // aligned groups
   output logic                  al_valid,
@@ -249,9 +250,12 @@ module psl_align #(
   logic [7:0]  hs_check;
   logic        hs_idle;
   logic        up_open;
+  logic        up_start;
   logic        up_end;
   logic        up_between;
   logic        up_cut;
+  logic        leave_head;
+  logic        src_head_next;
 
   assign head_enable = src_head & cfg_head;
   assign head_ready  = (count != '0) & head_complete & !inflight & ((read_offset != 3'd0) | (read & !read_offset[0]));
@@ -278,26 +282,35 @@ module psl_align #(
   // a first beat with sof opens the next one, also in the marker's beat.
   // Leaving for the head source on a merged beat passes its marker and drops
   // its row, since the frame that row opens is not forwarded.
+  assign up_start   = up_valid & up_first & up_sof;
   assign up_end     = up_valid & up_eof;
-  assign up_between = up_end | (!up_open & !(up_valid & up_first & up_sof));
+  assign up_between = up_end | (!up_open & !up_start);
   assign up_cut     = !src_head & cfg_head & up_end;
 
+  // Returning to the upstream once the head frame has closed: a frame that
+  // began while HEAD was set is ignored to its end. A merged beat is taken
+  // there as the first beat of the next frame, without its marker.
+  assign leave_head    = src_head & !cfg_head & hs_idle & !hs_valid & (!up_open | up_end);
+  assign src_head_next = (src_head ? leave_head : up_between) ? cfg_head : src_head;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       up_open  <= 1'b0;
       src_head <= 1'b0;
     end else begin
-      if (up_valid & up_first & up_sof) begin
+      if (up_start) begin
         up_open <= 1'b1;
       end else if (up_end) begin
         up_open <= 1'b0;
       end
-      if (src_head ? (hs_idle & !hs_valid & !head_enable) : up_between) begin
-        src_head <= cfg_head;
-      end
+      src_head <= src_head_next;
     end
   end
 
+  // HEAD is set but the upstream frame in progress keeps the head source
+  // out. The deframer times its open frame against this and cuts it.
+  assign head_wait = cfg_head & !src_head;
+
   // stream input
   logic                in_valid;
   logic                in_first;
@@ -309,16 +322,18 @@ module psl_align #(
   logic [4*LANES-1:0]  in_exp;
   logic [16*LANES-1:0] in_row;
 
-  assign in_valid    = src_head ? hs_valid : up_valid;
-  assign in_first    = src_head ? hs_first : up_first & !up_cut;
-  assign in_last     = src_head ? hs_last : up_last;
-  assign in_sof      = src_head ? hs_sof : up_sof & !up_cut;
-  assign in_eof      = src_head ? hs_eof : up_eof;
-  assign in_ok       = src_head ? 1'b1 : up_ok;
-  assign compare_tag = src_head ? hs_tag : up_tag;
-  assign in_flags    = src_head ? {hs_check, 8'h00} : up_flags;
-  assign in_exp      = src_head ? '0 : up_exp;
-  assign in_row      = src_head ? '0 : up_row;
+  // The head source is idle whenever the upstream is selected, so its valid
+  // picks the fields.
+  assign in_valid    = hs_valid | (up_valid & (!src_head | (leave_head & up_start)));
+  assign in_first    = hs_valid ? hs_first : up_first & !up_cut;
+  assign in_last     = hs_valid ? hs_last : up_last;
+  assign in_sof      = hs_valid ? hs_sof : up_sof & !up_cut;
+  assign in_eof      = hs_valid ? hs_eof : up_eof & !src_head;
+  assign in_ok       = hs_valid ? 1'b1 : up_ok;
+  assign compare_tag = hs_valid ? hs_tag : up_tag;
+  assign in_flags    = hs_valid ? {hs_check, 8'h00} : up_flags;
+  assign in_exp      = hs_valid ? '0 : up_exp;
+  assign in_row      = hs_valid ? '0 : up_row;
 
   // header decision
   logic       header;
@@ -378,8 +393,8 @@ module psl_align #(
       head_hold <= 1'b0;
     end else begin
       hold_left <= hold_left_next;
-      up_hold   <= (hold_left_next != 2'd0) & !src_head;
-      head_hold <= (hold_left_next != 2'd0) & src_head;
+      up_hold   <= (hold_left_next != 2'd0) & !src_head_next;
+      head_hold <= (hold_left_next != 2'd0) & src_head_next;
     end
   end
 
diff --git a/rtl/psl_align_head.sv b/rtl/psl_align_head.sv
index 8dcf702..ccb1864 100644
--- a/rtl/psl_align_head.sv
+++ b/rtl/psl_align_head.sv
@@ -1,6 +1,8 @@
 // Head-chip source: one group per complete local block, GROUPS groups per
 // frame. The end-of-frame marker rides on the next frame's first beat when a
-// block is ready right after the last row, and goes alone otherwise.
+// block is ready right after the last row, and goes alone otherwise. Once
+// enable falls, no group starts, and a frame that waits for a block is
+// closed with the groups that it holds.
 module psl_align_head (
   input  logic        clk,
   input  logic        rst_n,
@@ -43,7 +45,7 @@ module psl_align_head (
   );
 
   assign idle        = (state == IDLE);
-  assign start_group = !hold & block_ready & ((state == WAIT) | (((state == IDLE) | (state == CLOSE)) & enable));
+  assign start_group = !hold & block_ready & enable & (state != ROWS);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -82,6 +84,8 @@ module psl_align_head (
           sent  <= sent + 8'd1;
           state <= (sent + 8'd1 == groups) ? CLOSE : WAIT;
         end
+      end else if ((state == WAIT) & !enable & !hold) begin
+        state <= CLOSE;
       end else if ((state == CLOSE) & !hold) begin
         out_valid <= 1'b1;
         out_eof   <= 1'b1;
diff --git a/rtl/psl_core_regs.sv b/rtl/psl_core_regs.sv
index 4c203a0..670f5a7 100644
--- a/rtl/psl_core_regs.sv
+++ b/rtl/psl_core_regs.sv
@@ -4,7 +4,10 @@
 // synchronized request edge. After a core reset the copy is empty, so cfg_need
 // asks the hclk side for a commit, and the data path and the combiner stay held
 // until it has been loaded. A snapshot copies all eight counters and clears them
-// in one cycle.
+// in one cycle. Each time one of the last six counters leaves zero, its event
+// is sent to the hclk side by a four-phase handshake. Events that occur while
+// a transfer is in flight wait and go with the next one. The counters'
+// nonzero levels go to the hclk side as well.
 module psl_core_regs (
   input  logic         clk,
   input  logic         rst_n,
@@ -21,6 +24,11 @@ module psl_core_regs (
   output logic [127:0] snap_data,
   output logic [5:0]   event_flags,
 
+  // event crossing
+  output logic         event_req,
+  output logic [5:0]   event_bits,
+  input  logic         event_ack,
+
   // data path control
   output logic         dp_rst_n,
   output logic         cmb_ready,
@@ -45,14 +53,15 @@ module psl_core_regs (
   // request synchronizers
   logic cfg_req_sync;
   logic snap_req_sync;
+  logic event_ack_sync;
 
   psl_sync #(
-    .WIDTH (2)
+    .WIDTH (3)
   ) u_sync (
     .clk   (clk),
     .rst_n (rst_n),
-    .d     ({snap_req, cfg_req}),
-    .q     ({snap_req_sync, cfg_req_sync})
+    .d     ({event_ack, snap_req, cfg_req}),
+    .q     ({event_ack_sync, snap_req_sync, cfg_req_sync})
   );
 
   // configuration load
@@ -161,4 +170,35 @@ module psl_core_regs (
     end
   end
 
+  // interrupt events
+  // A counter leaves zero at its first event after a reset or a snapshot,
+  // the copy cycle included.
+  logic [5:0] leaves;
+  logic [5:0] pending;
+  logic       event_send;
+
+  always_comb begin
+    for (int k = 0; k < 6; k++) begin
+      leaves[k] = (snap_copy || count[k+2] == 16'd0) && increment[k+2] != 7'd0;
+    end
+  end
+
+  assign event_send = !event_req && !event_ack_sync && (pending != 6'd0);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pending    <= '0;
+      event_req  <= 1'b0;
+      event_bits <= '0;
+    end else begin
+      pending <= (event_send ? 6'd0 : pending) | leaves;
+      if (event_send) begin
+        event_req  <= 1'b1;
+        event_bits <= pending;
+      end else if (event_ack_sync) begin
+        event_req <= 1'b0;
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/psl_deframer.sv b/rtl/psl_deframer.sv
index e9320a2..541e899 100644
--- a/rtl/psl_deframer.sv
+++ b/rtl/psl_deframer.sv
@@ -1,10 +1,15 @@
 // Link deframer: reads the RX FIFO, checks words and frames, and hands
 // DATA payloads and frame ends to the unpacker as items. The CRC data terms
 // of a DATA word are registered and folded into the state one cycle later.
+// A frame is cut as failed by a new SOF, by the marker that the receiver
+// writes where the RX FIFO overflowed, by a flush, and when it has stayed
+// open for 1,024 cycles while the alignment buffer waits to take up the
+// head source.
 module psl_deframer (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         fifo_rst_n,
+  input  logic         head_wait,
 
   // RX FIFO read side
   input  logic [255:0] fifo_data,
@@ -27,6 +32,7 @@ module psl_deframer (
   localparam logic [3:0] TYPE_SOF  = 4'h5;
   localparam logic [3:0] TYPE_DATA = 4'hA;
   localparam logic [3:0] TYPE_EOF  = 4'hF;
+  localparam logic [15:0] CUT_HEADER = 16'hFFFF;
 
   // word header check
   logic [3:0] head_type;
@@ -51,6 +57,7 @@ module psl_deframer (
   logic         word_sof;
   logic         word_data;
   logic         word_eof;
+  logic         word_cut;
   logic         word_invalid;
   logic [3:0]   word_count;
   logic [239:0] word_payload;
@@ -84,6 +91,7 @@ module psl_deframer (
       word_sof     <= head_good && (head_type == TYPE_SOF);
       word_data    <= head_good && (head_type == TYPE_DATA);
       word_eof     <= head_good && (head_type == TYPE_EOF);
+      word_cut     <= fifo_data[255:240] == CUT_HEADER;
       word_invalid <= !head_good;
       word_count   <= head_count;
       word_payload <= fifo_data[239:0];
@@ -119,10 +127,13 @@ module psl_deframer (
   logic item_ok_q;
   logic item_check;
   logic flush_end;
+  logic [9:0] cut_wait;
+  logic cut_due;
 
-  assign word_produces = frame_open && (word_sof || word_data || word_eof);
-  assign word_advance  = running && word_valid && (!word_produces || item_free);
-  assign flush_end     = rst_n && !fifo_rst_n && frame_open && item_free;
+  // A flush or a due cut ends the open frame before the next word.
+  assign word_produces = frame_open && (word_sof || word_data || word_eof || word_cut);
+  assign flush_end     = rst_n && (!fifo_rst_n || cut_due) && frame_open && item_free;
+  assign word_advance  = running && word_valid && !flush_end && (!word_produces || item_free);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -147,7 +158,7 @@ module psl_deframer (
           crc             <= '1;
         end else if (word_data && frame_open) begin
           sof_pending <= 1'b0;
-        end else if (word_eof) begin
+        end else if (word_eof || word_cut) begin
           frame_open <= 1'b0;
         end else if (word_invalid) begin
           frame_bad <= 1'b1;
@@ -156,6 +167,21 @@ module psl_deframer (
     end
   end
 
+  // HEAD wait
+  // The count restarts with each frame, so a frame that opens behind one
+  // that ended in time is never cut for it.
+  always_ff @(posedge clk) begin
+    if (!rst_n || !head_wait || !frame_open || flush_end || (word_advance && word_sof)) begin
+      cut_wait <= 10'd0;
+      cut_due  <= 1'b0;
+    end else begin
+      if (!cut_due) begin
+        cut_wait <= cut_wait + 10'd1;
+      end
+      cut_due <= cut_due || (cut_wait == 10'h3FF);
+    end
+  end
+
   // no load enable, to keep the XOR trees one gate shorter
   always_ff @(posedge clk) begin
     data_terms_q <= data_terms;
@@ -182,7 +208,8 @@ module psl_deframer (
   assign crc_match = item_units[239:208] == ~crc;
   assign item_ok   = item_ok_q && (!item_check || crc_match);
 
-  // An SOF inside a frame cuts it, and a flush closes it, as a failed end.
+  // An SOF or a cut marker inside a frame cuts it, and a flush or a
+  // requested cut closes it, as a failed end.
   always_ff @(posedge clk) begin
     if (flush_end || (word_advance && word_produces)) begin
       item_end   <= flush_end || !word_data;
diff --git a/rtl/psl_flush_sync.sv b/rtl/psl_flush_sync.sv
new file mode 100644
index 0000000..d725066
--- /dev/null
+++ b/rtl/psl_flush_sync.sv
@@ -0,0 +1,42 @@
+// FIFO flush for one clock domain, sampled by two flops
+//
+// The flush leaves this module from a flop, so every register that it
+// reaches in the domain sees it change at the same clock edge, also when the
+// raw reset falls at any time. The domain's own reset clears the flops, which
+// asserts the flush with the rest of the domain. In test mode the tester
+// drives the flush from the reset pins, as it does the resets.
+module psl_flush_sync (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic flush_in_n,
+  input  logic test_mode,
+  output logic flush_out_n
+);
+
+  logic live;
+  logic test_mode_n;
+
+  psl_sync #(
+    .WIDTH (1)
+  ) u_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (flush_in_n),
+    .q     (live)
+  );
+
+  // test bypass, one select as in the reset synchronizer
+  INVx1_ASAP7_75t_R u_test_inv (
+    .A (test_mode),
+    .Y (test_mode_n)
+  );
+
+  AO22x1_ASAP7_75t_R u_bypass (
+    .A1 (live),
+    .A2 (test_mode_n),
+    .B1 (flush_in_n),
+    .B2 (test_mode),
+    .Y  (flush_out_n)
+  );
+
+endmodule
diff --git a/rtl/psl_link_rx.sv b/rtl/psl_link_rx.sv
index be07b8f..46c8e85 100644
--- a/rtl/psl_link_rx.sv
+++ b/rtl/psl_link_rx.sv
@@ -24,6 +24,7 @@ module psl_link_rx #(
   output logic [4*LANES-1:0]  up_exp,
   output logic [16*LANES-1:0] up_row,
   input  logic                up_hold,
+  input  logic                head_wait,
 
   output logic                ev_rx_frame,
   output logic                ev_crc_error,
@@ -48,29 +49,59 @@ module psl_link_rx #(
   end
 
   // FILL drop and overflow: when the FIFO is full, words are dropped until
-  // the next SOF, and that SOF is written.
-  logic       fifo_full;
-  logic       fifo_write;
-  logic       word_kept;
-  logic       word_is_sof;
-  logic       dropping;
-  logic       overflow_pulse;
+  // the next SOF, and that SOF is written. A cut marker goes into the first
+  // free place after the overflow, unless that SOF comes first, so that the
+  // deframer closes the frame where its words were lost.
+  localparam logic [15:0] CUT_HEADER = 16'hFFFF;
+
+  logic         fifo_full;
+  logic         fifo_write;
+  logic         word_kept;
+  logic         word_is_sof;
+  logic         word_write;
+  logic         dropping;
+  logic         cut_pending;
+  logic         cut_write;
+  logic         overflow_pulse;
+  logic [15:0]  write_header;
+  logic [255:0] write_word;
 
   assign word_kept   = rx_live && link_fifo_rst_n && (rx_word[255:240] != 16'h0F00);
   assign word_is_sof = rx_word[255:240] == 16'h5A00;
-  assign fifo_write  = word_kept && !fifo_full && (!dropping || word_is_sof);
+  assign word_write  = word_kept && !fifo_full && (!dropping || word_is_sof);
+  assign cut_write   = cut_pending && !fifo_full && !word_write;
+  assign fifo_write  = word_write || cut_write;
+
+  // A received word with the marker's header is written with its last
+  // header bit flipped, still invalid, so that only an overflow cuts.
+  always_comb begin
+    write_header = rx_word[255:240];
+    if (cut_write) begin
+      write_header = CUT_HEADER;
+    end else if (rx_word[255:240] == CUT_HEADER) begin
+      write_header = CUT_HEADER ^ 16'h0001;
+    end
+  end
+
+  assign write_word = {write_header, rx_word[239:0]};
 
   always_ff @(posedge link_clk) begin
     if (!link_fifo_rst_n) begin
       dropping       <= 1'b0;
+      cut_pending    <= 1'b0;
       overflow_pulse <= 1'b0;
     end else begin
       overflow_pulse <= word_kept && fifo_full && !dropping;
       if (word_kept && fifo_full) begin
         dropping <= 1'b1;
-      end else if (fifo_write) begin
+      end else if (word_write) begin
         dropping <= 1'b0;
       end
+      if (word_kept && fifo_full && !dropping) begin
+        cut_pending <= 1'b1;
+      end else if (fifo_write) begin
+        cut_pending <= 1'b0;
+      end
     end
   end
 
@@ -85,7 +116,7 @@ module psl_link_rx #(
     .wclk    (link_clk),
     .wrst_n  (link_fifo_rst_n),
     .w_en    (fifo_write),
-    .w_data  (rx_word),
+    .w_data  (write_word),
     .w_full  (fifo_full),
     .w_level (),
     .rclk    (core_clk),
@@ -133,6 +164,7 @@ module psl_link_rx #(
     .clk         (core_clk),
     .rst_n       (dp_rst_n),
     .fifo_rst_n  (core_fifo_rst_n),
+    .head_wait   (head_wait),
     .fifo_data   (fifo_read_data),
     .fifo_empty  (fifo_empty),
     .fifo_read   (fifo_read),
