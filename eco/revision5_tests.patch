diff --git a/tb/organza_psl_tb.sv b/tb/organza_psl_tb.sv
index 3cd50e0..6344e6a 100644
--- a/tb/organza_psl_tb.sv
+++ b/tb/organza_psl_tb.sv
@@ -2243,6 +2243,631 @@ module organza_psl_tb;
     if (last_head_block < nblocks - 2) fail("head chip left local blocks unsent");
   endtask
 
+  // ---------------------------------------------------------------------
+  // HEAD switched against upstream frames
+
+  localparam real         LINK_NS    = 1.28;
+  localparam int          HEAD_BOUND = 1024;
+  localparam int          SLOW_WORD  = 26;
+  localparam logic [31:0] HELD_WORD  = 32'h7FFF_FFFF;
+
+  // Upstream groups take symbol 14 and local blocks symbol 15, from index
+  // 2048 on, so that no group matches a block and no other test has the tags.
+  int switch_up_index = 2048;
+  int switch_local_index = 2048;
+  int failed_trials = 0;
+
+  function automatic logic [15:0] switch_up_tag();
+    switch_up_index++;
+    return {4'd14, 12'(switch_up_index - 1)};
+  endfunction
+
+  function automatic logic [15:0] switch_local_tag();
+    switch_local_index++;
+    return {4'd15, 12'(switch_local_index - 1)};
+  endfunction
+
+  // upstream frame, one word every `spacing` link cycles up to word
+  // fast_from, the rest back to back
+  task automatic spaced_frame(input int n, input int spacing, input int fast_from, input int kind, input int hold_from,
+                              output int fid, output int g0);
+    int g;
+    int start;
+    int words;
+
+    // Start ten core cycles on: a frame queued right behind this one must not
+    // let its SOF pass before the caller looks for it.
+    @(posedge core_clk);
+    start = int'(core_cyc) + 10;
+    for (int i = 0; i < n; i++) begin
+      logic [15:0] tag;
+      tag = switch_up_tag();
+      group_srv(g, tag, start, {crc8(tag), 8'h00}, gen_exps(int'(tag[11:0]), 0), gen_rows(127));
+      if (i == 0) g0 = g;
+      // let the scheduler settle between server calls
+      #0.001;
+    end
+
+    // words from hold_from on (SOF is word 0) wait for release_words
+    words = up_q.size();
+    frame_srv(g0, n, kind);
+    fid = nframes_up - 1;
+    for (int i = words; i < up_q.size(); i++) begin
+      int w;
+      int slot;
+      w = i - words;
+      slot = (fast_from >= 0 && w > fast_from) ? fast_from : w;
+      if (hold_from >= 0 && w >= hold_from) up_q[i].ready = HELD_WORD;
+      else up_q[i].ready = 32'(start + int'(real'(slot * spacing) * LINK_NS / period_ns));
+    end
+  endtask
+
+  function automatic void release_words();
+    for (int i = 0; i < up_q.size(); i++) begin
+      if (up_q[i].ready == HELD_WORD) up_q[i].ready = 32'(core_cyc);
+    end
+  endfunction
+
+  // local blocks and their block numbers
+  task automatic send_blocks(input int n, input int spacing, output int first, output int last);
+    int c;
+    while (cmb_q.size() > 0) @(posedge core_clk);
+    repeat (2) @(posedge core_clk);
+    first = nblocks;
+    last = nblocks + n - 1;
+    c = int'(core_cyc) + 2;
+    for (int i = 0; i < n; i++) begin
+      int next;
+      block_srv(next, switch_local_tag(), c, 1, 0, 12);
+      c += spacing;
+      #0.001;
+    end
+    if (local_cyc < c) local_cyc = c;
+  endtask
+
+  // next SOF at rx_data
+  task automatic wait_sof(output real t_sof);
+    real limit;
+    limit = $realtime + 2000.0;
+    do begin
+      @(posedge link_clk);
+      #(2.0 * DRIVE_NS);
+    end while (rx_data[255:240] != 16'h5A00 && $realtime < limit);
+    t_sof = $realtime - DRIVE_NS;
+    if (rx_data[255:240] != 16'h5A00) fail("no SOF at rx_data in 2 us");
+  endtask
+
+  task automatic wait_head_group(input int b, input real limit);
+    real t_end;
+    t_end = $realtime + limit;
+    while (last_head_block < b && $realtime < t_end) #5;
+  endtask
+
+  // groups in closed TX frames
+  function automatic int frame_seen(input int fid);
+    int seen;
+    seen = 0;
+    for (int g = uf_first[fid]; g < uf_first[fid] + uf_n[fid]; g++) begin
+      if (up_seen[g]) seen++;
+    end
+    return seen;
+  endfunction
+
+  // also in the open TX frame
+  function automatic int frame_shown(input int fid);
+    int shown;
+    shown = frame_seen(fid);
+    for (int i = 0; i < tf_n && rx_open; i++) begin
+      int key;
+      key = int'(tf_g[i][15:0]);
+      if (up_by_tag.exists(key) && up_fid[up_by_tag[key]] == fid) shown++;
+    end
+    return shown;
+  endfunction
+
+  // An ignored frame must be passed over before a later frame closes at
+  // tx_data, or the order check counts its groups as lost.
+  function automatic void pass_over(input int fid);
+    if (last_gid < uf_first[fid] + uf_n[fid] - 1) last_gid = uf_first[fid] + uf_n[fid] - 1;
+  endfunction
+
+  function automatic string outcome(input int seen, input int n);
+    if (seen == n) return "forwarded";
+    if (seen == 0) return "ignored";
+    return $sformatf("forwarded in part, %0d of %0d groups", seen, n);
+  endfunction
+
+  function automatic void whole_or_none(input int fid, input int seen, input string where);
+    chk_misc++;
+    if (seen != 0 && seen != uf_n[fid]) begin
+      fail($sformatf("%s: RX frame %0d forwarded in part, %0d of %0d groups", where, fid, seen, uf_n[fid]));
+    end
+  endfunction
+
+  // one head group per block
+  function automatic void blocks_made_groups(input int from, input int last, input string where);
+    int made;
+    made = 0;
+    for (int b = from; b <= last; b++) begin
+      if (lb_state[b] == LB_MATCHED) made++;
+    end
+    chk_misc++;
+    if (made != last - from + 1) begin
+      fail($sformatf("%s: %0d of %0d local blocks left as head groups", where, made, last - from + 1));
+    end
+  endfunction
+
+  task automatic open_head_window();
+    head_lo[head_windows] = $realtime;
+    head_hi[head_windows] = 1.0e18;
+    head_windows++;
+  endtask
+
+  task automatic close_head_window();
+    head_hi[head_windows - 1] = $realtime;
+  endtask
+
+  // HEAD set again: held blocks and new ones leave as head groups. Four or
+  // five new blocks make the total even, so no frame of two waits for a block.
+  task automatic head_again(input int from, input string where);
+    int held;
+    int first;
+    int last;
+    held = 0;
+    for (int b = from; b < nblocks; b++) begin
+      if (lb_state[b] == LB_HELD) held++;
+    end
+    configure(32'h0000_0261);
+    groups_lo = 2;
+    groups_hi = 2;
+    open_head_window();
+    send_blocks(4 + held % 2, 12, first, last);
+    wait_head_group(last, 400.0);
+    close_head_window();
+    blocks_made_groups(from, last, {where, ", then HEAD set again"});
+  endtask
+
+  // clear of reset windows
+  task automatic wait_unexcused();
+    while (excused($realtime - 10.0, $realtime)) #10;
+  endtask
+
+  // A failed trial may leave the head source stuck or a frame open, which
+  // only a core reset clears, so the next trial starts from one.
+  task automatic end_trial(input int errors_before);
+    if (errors == errors_before) return;
+    failed_trials++;
+    core_reset(64.0);
+    wait_ready();
+    wait_unexcused();
+  endtask
+
+  // HEAD cleared inside a slow frame. Its last group and the next frame
+  // come at the link rate, so that the unpacker puts the end marker on the
+  // next frame's first beat.
+  task automatic clear_in_frame(input real delay, output int result);
+    int    fid;
+    int    g0;
+    int    fid_next;
+    int    g_next;
+    int    from;
+    int    seen;
+    int    seen_next;
+    int    errors_before;
+    real   t_sof;
+    real   t_cleared;
+    real   limit;
+    string where;
+    errors_before = errors;
+    where = $sformatf("HEAD cleared %0.1f ns after the SOF", delay);
+    from = nblocks;
+
+    // slow frame, next frame back to back
+    spaced_frame(6, SLOW_WORD, 1 + 5 * GROUP_UNITS / 15, FK_GOOD, -1, fid, g0);
+    spaced_frame(2, 1, -1, FK_GOOD, -1, fid_next, g_next);
+
+    // switch
+    wait_sof(t_sof);
+    if (t_sof + delay > $realtime) #(t_sof + delay - $realtime);
+    configure(32'h0000_0260);
+    t_cleared = $realtime;
+
+    // A frame being forwarded has its first groups at tx_data by the time
+    // the next frame arrives.
+    limit = $realtime + 2000.0;
+    while (up_t[g_next] < 0.0 && $realtime < limit) #2;
+    if (frame_shown(fid) == 0) pass_over(fid);
+    wait_drained(100.0);
+    pass_over(fid);
+    pass_over(fid_next);
+
+    // whole or not at all
+    seen = frame_seen(fid);
+    seen_next = frame_seen(fid_next);
+    note($sformatf("%s: RX frame %0d %s, next frame %s", where, fid, outcome(seen, 6), outcome(seen_next, 2)));
+    whole_or_none(fid, seen, where);
+    whole_or_none(fid_next, seen_next, where);
+
+    // next frame after the commit
+    if (t_cleared < up_t[g0 + 5]) begin
+      chk_misc++;
+      if (seen_next != 2) fail($sformatf("%s: RX frame %0d began after the commit and was not forwarded", where, fid_next));
+    end
+
+    head_again(from, where);
+    result = (seen == 0) ? 0 : (seen == 6) ? 1 : 2;
+    end_trial(errors_before);
+  endtask
+
+  // head frame of GROUPS 4 open after one block, then HEAD cleared
+  task automatic clear_head_frame(output int from, output int boundary);
+    int first;
+    int last;
+    from = nblocks;
+    configure(32'h0000_0461);
+    groups_lo = 1;
+    groups_hi = 4;
+    open_head_window();
+    send_blocks(1, 12, first, last);
+    #(100.0);
+    configure(32'h0000_0260);
+    close_head_window();
+    boundary = nblocks;
+  endtask
+
+  function automatic void head_frame_closed(input int from, input string where);
+    chk_misc++;
+    if (last_head_block < from) fail($sformatf("%s: the head frame is still open 200 ns after the commit", where));
+  endfunction
+
+  function automatic void no_late_head_group(input int boundary, input string where);
+    chk_misc++;
+    if (last_head_block >= boundary) begin
+      fail($sformatf("%s: local block %0d, completed after the commit, left as a head group", where, last_head_block));
+    end
+  endfunction
+
+  // then a slow frame and three blocks
+  task automatic clear_before_frame(input real delay);
+    int    from;
+    int    boundary;
+    int    fid;
+    int    g0;
+    int    first;
+    int    last;
+    int    seen;
+    int    errors_before;
+    string where;
+    errors_before = errors;
+    where = $sformatf("head frame open, blocks %0.0f ns after the RX frame", delay);
+    clear_head_frame(from, boundary);
+
+    // head frame closed, frame forwarded, blocks held
+    fork
+      begin
+        wait_head_group(from, 200.0);
+        head_frame_closed(from, where);
+      end
+      begin
+        #(20.0);
+        spaced_frame(6, SLOW_WORD, -1, FK_GOOD, -1, fid, g0);
+        #(delay);
+        send_blocks(3, 12, first, last);
+      end
+    join
+    wait_drained(100.0);
+
+    seen = frame_seen(fid);
+    pass_over(fid);
+    note($sformatf("%s: RX frame %0d %s, last head block %0d of %0d to %0d", where, fid, outcome(seen, 6),
+                   last_head_block, from, last));
+    chk_misc++;
+    if (seen != 6) fail($sformatf("%s: RX frame %0d began after the commit and is %s", where, fid, outcome(seen, 6)));
+    no_late_head_group(boundary, where);
+
+    head_again(from, where);
+    end_trial(errors_before);
+  endtask
+
+  // then three short frames with no local sample
+  task automatic clear_quiet_local();
+    int    from;
+    int    boundary;
+    int    fids [3];
+    int    g;
+    int    first;
+    int    last;
+    int    errors_before;
+    string where;
+    errors_before = errors;
+    where = "head frame open, no local sample";
+    clear_head_frame(from, boundary);
+
+    // head frame closed, frames forwarded
+    fork
+      begin
+        wait_head_group(from, 200.0);
+        head_frame_closed(from, where);
+      end
+      for (int f = 0; f < 3; f++) begin
+        #((f == 0) ? 300.0 : 400.0);
+        spaced_frame(2, 1, -1, FK_GOOD, -1, fids[f], g);
+      end
+    join
+    #(200.0);
+    send_blocks(5, 12, first, last);
+    wait_drained(100.0);
+
+    note($sformatf("%s: last head block %0d of %0d to %0d", where, last_head_block, from, last));
+    for (int f = 0; f < 3; f++) begin
+      int seen;
+      seen = frame_seen(fids[f]);
+      pass_over(fids[f]);
+      chk_misc++;
+      if (seen != 2) fail($sformatf("%s: RX frame %0d began after the commit and is %s", where, fids[f], outcome(seen, 2)));
+    end
+    no_late_head_group(boundary, where);
+
+    head_again(from, where);
+    end_trial(errors_before);
+  endtask
+
+  // head frame of GROUPS 255 at full rate, then HEAD cleared
+  task automatic clear_full_rate();
+    int    first;
+    int    last;
+    int    boundary;
+    int    fids [8];
+    int    g;
+    real   limit;
+    string where;
+    where = "head frame of GROUPS 255 at full rate";
+    configure(32'h0000_FF61);
+    groups_lo = 1;
+    groups_hi = 255;
+    open_head_window();
+    send_blocks(150, 12, first, last);
+    limit = $realtime + 1000.0;
+    while (nblocks < first + 10 && $realtime < limit) #2;
+    configure(32'h0000_0260);
+    close_head_window();
+    boundary = nblocks;
+
+    // head frame closed, later frames forwarded
+    fork
+      begin
+        wait_head_group(first, 200.0);
+        head_frame_closed(first, where);
+      end
+      for (int f = 0; f < 8; f++) begin
+        #((f == 0) ? 100.0 : 250.0);
+        spaced_frame(2, 1, -1, FK_GOOD, -1, fids[f], g);
+      end
+    join
+    wait_drained(100.0);
+
+    note($sformatf("%s: HEAD cleared at block %0d, last head block %0d", where, boundary - first, last_head_block - first));
+    for (int f = 0; f < 8; f++) begin
+      int seen;
+      seen = frame_seen(fids[f]);
+      pass_over(fids[f]);
+      chk_misc++;
+      if (seen != 2) fail($sformatf("%s: RX frame %0d began after the commit and is %s", where, fids[f], outcome(seen, 2)));
+    end
+    no_late_head_group(boundary, where);
+  endtask
+
+  // HEAD cleared amid upstream frames and open head frames (interface
+  // specification, Configuration commit and Head chip)
+  task automatic test_headclear();
+    int  result;
+    int  tally [3];
+    real step;
+    tally = '{0, 0, 0};
+    wait_unexcused();
+    configure(32'h0000_0261);
+    groups_lo = 2;
+    groups_hi = 2;
+
+    // eight switch times around the first group's arrival, 16 up to the last
+    // group
+    failed_trials = 0;
+    step = (real'((1 + 5 * GROUP_UNITS / 15) * SLOW_WORD) * LINK_NS - 80.0) / 15.0;
+    for (int k = 0; k < 24; k++) begin
+      clear_in_frame(((k < 8) ? 8.0 * real'(k) : 80.0 + step * real'(k - 8)) + real'(seed % 8), result);
+      tally[result]++;
+    end
+    note($sformatf("headclear: of 24 switch times, %0d forwarded, %0d ignored, %0d in part; %0d trials failed",
+                   tally[1], tally[0], tally[2], failed_trials));
+
+    // open head frames
+    failed_trials = 0;
+    for (int k = 0; k < 9; k++) clear_before_frame(50.0 + 125.0 * real'(k));
+    clear_quiet_local();
+    note($sformatf("headclear: %0d of 10 trials with an open head frame failed", failed_trials));
+    clear_full_rate();
+    counters_loose = 1'b1;
+    counters_what = "headclear";
+  endtask
+
+  // HEAD set in an upstream stall; a negative resume means the frame never
+  // ends
+  task automatic set_in_stall(input int n, input real stall, input real resume);
+    int    fid;
+    int    g0;
+    int    fid_late;
+    int    g_late;
+    int    first;
+    int    last;
+    int    seen;
+    int    errors_before;
+    real   t_set;
+    real   t_head;
+    string where;
+    errors_before = errors;
+    if (resume < 0.0) where = $sformatf("HEAD set %0.0f ns into a stall of a %0d-group frame", stall, n);
+    else where = $sformatf("HEAD set %0.0f ns into a stall of a %0d-group frame that resumes %0.0f ns later", stall, n,
+                           resume);
+
+    // half a frame, then the stall
+    spaced_frame(n, 1, -1, (resume < 0.0) ? FK_CUT : FK_GOOD, (resume < 0.0) ? -1 : 1 + (n * GROUP_UNITS + 14) / 15 / 2,
+                 fid, g0);
+    while (up_q.size() > 0 && up_q[0].ready != HELD_WORD) #5;
+    #(stall);
+
+    // HEAD set, blocks arriving
+    configure(32'h0000_0261);
+    t_set = $realtime;
+    groups_lo = 2;
+    groups_hi = 2;
+    open_head_window();
+    send_blocks(16, 90, first, last);
+    fork
+      if (resume >= 0.0) begin
+        #(resume);
+        release_words();
+      end
+      begin
+        wait_head_group(first, HEAD_BOUND * period_ns + 150.0);
+        t_head = $realtime - t_set;
+      end
+    join
+
+    // bound, stalled frame closed
+    note($sformatf("%s: first head frame %0.1f ns after the commit", where, t_head));
+    chk_misc++;
+    if (last_head_block < first) fail($sformatf("%s: no head frame within %0.0f ns of the commit", where, t_head));
+    chk_misc++;
+    if (!up_seen[g0]) fail($sformatf("%s: the TX frame of RX frame %0d is still open", where, fid));
+    seen = frame_seen(fid);
+    pass_over(fid);
+    if (resume >= 0.0) begin
+      chk_misc++;
+      if (seen != n) fail($sformatf("%s: RX frame %0d is %s", where, fid, outcome(seen, n)));
+    end
+
+    // frames ignored in head mode, with the head source busy and then idle
+    for (int f = 0; f < 2; f++) begin
+      spaced_frame(2, 1, -1, FK_GOOD, -1, fid_late, g_late);
+      wait_drained(100.0);
+      seen = frame_seen(fid_late);
+      pass_over(fid_late);
+      chk_misc++;
+      if (seen != 0) fail($sformatf("%s: RX frame %0d arrived in head mode and is %s", where, fid_late, outcome(seen, 2)));
+    end
+    blocks_made_groups(first, last, where);
+
+    // a cut frame counts as a CRC failure only
+    take_snapshot();
+    expect_range("RX frames", int'(snap[0][15:0]), (resume < 0.0) ? 2 : 3, (resume < 0.0) ? 2 : 3);
+    expect_range("CRC failures", int'(snap[1][15:0]), (resume < 0.0) ? 1 : 0, (resume < 0.0) ? 1 : 0);
+
+    configure(32'h0000_0260);
+    close_head_window();
+    end_trial(errors_before);
+  endtask
+
+  // HEAD set while an upstream frame is open and the upstream stalls
+  // (interface specification, Configuration commit)
+  task automatic test_headset();
+    wait_unexcused();
+    configure(32'h0000_0260);
+    take_snapshot();
+
+    // frames that never end, then frames that end within the bound
+    failed_trials = 0;
+    for (int k = 0; k < 8; k++) set_in_stall(1 + k % 4, (k < 4) ? 300.0 : 100.0 + 100.0 * real'(k), -1.0);
+    note($sformatf("headset: %0d of 8 trials with a frame that never ends failed", failed_trials));
+    failed_trials = 0;
+    set_in_stall(3, 300.0, 100.0);
+    set_in_stall(2, 300.0, 400.0);
+    set_in_stall(3, 150.0, 650.0);
+    set_in_stall(4, 500.0, 700.0);
+    note($sformatf("headset: %0d of 4 trials with a frame that ends within the bound failed", failed_trials));
+    counters_loose = 1'b1;
+    counters_what = "headset";
+  endtask
+
+  // HEAD set in a stall that ends at the bound. The stalled frame is either
+  // finished whole or cut, and a good frame right behind it is ignored and
+  // counted as a received frame in both cases.
+  task automatic set_at_bound(input real resume);
+    int    fid;
+    int    g0;
+    int    fid_next;
+    int    g_next;
+    int    good_before;
+    int    failed_before;
+    int    good;
+    int    failed;
+    int    seen;
+    int    errors_before;
+    string where;
+    string fate;
+    errors_before = errors;
+    wait_unexcused();
+    where = $sformatf("HEAD set, stalled frame resumes %0.1f ns after the commit", resume);
+    good_before = chk_frames_good;
+    failed_before = chk_frames_failed;
+
+    // half a frame, the stall, the rest and a second frame back to back
+    spaced_frame(3, 1, -1, FK_GOOD, 1 + (3 * GROUP_UNITS + 14) / 15 / 2, fid, g0);
+    spaced_frame(2, 1, -1, FK_GOOD, 0, fid_next, g_next);
+    while (up_q.size() > 0 && up_q[0].ready != HELD_WORD) #5;
+    #(100.0);
+    configure(32'h0000_0261);
+
+    // A frame that ends this close to the bound may be finished or cut. The
+    // window lets the frame checks take either; the checks below tell them
+    // apart.
+    excuse($realtime, $realtime + resume + 300.0);
+    #(resume);
+    release_words();
+    wait_drained(200.0);
+
+    // stalled frame whole and good, or failed
+    good = chk_frames_good - good_before;
+    failed = chk_frames_failed - failed_before;
+    seen = frame_seen(fid);
+    pass_over(fid);
+    pass_over(fid_next);
+    note($sformatf("%s: %0d good and %0d failed TX frames, %0d of 3 groups", where, good, failed, seen));
+    chk_misc++;
+    if (!((good == 1 && failed == 0 && seen == 3) || (good == 0 && failed == 1))) begin
+      fail($sformatf("%s: RX frame %0d left as %0d good and %0d failed TX frames with %0d of 3 groups", where, fid,
+                     good, failed, seen));
+    end
+    chk_misc++;
+    if (frame_seen(fid_next) != 0) fail($sformatf("%s: RX frame %0d arrived in head mode and was forwarded", where,
+                                                  fid_next));
+
+    // the frame behind is a received frame, whatever became of the first
+    take_snapshot();
+    if (good == 1) fate = "finished";
+    else fate = "cut";
+    chk_counters++;
+    if (int'(snap[0][15:0]) != good + 1 || int'(snap[1][15:0]) != 1 - good) begin
+      fail($sformatf("%s: RX frame %0d %s, RX frames %0d and CRC failures %0d, expected %0d and %0d", where, fid, fate,
+                     snap[0][15:0], snap[1][15:0], good + 1, 1 - good));
+    end
+
+    configure(32'h0000_0260);
+    end_trial(errors_before);
+  endtask
+
+  // HEAD set while the upstream resumes a stalled frame just at the bound
+  // (interface specification, Configuration commit and Frames)
+  task automatic test_headbound();
+    wait_unexcused();
+    configure(32'h0000_0260);
+    take_snapshot();
+    failed_trials = 0;
+    for (int k = 0; k < 24; k++) set_at_bound(842.0 + real'(k) + 0.25 * real'(seed % 4));
+    note($sformatf("headbound: %0d of 24 trials failed", failed_trials));
+    counters_loose = 1'b1;
+    counters_what = "headbound";
+  endtask
+
   // registers against hardware updates
   task automatic test_regs();
     logic [31:0] v;
@@ -3343,6 +3968,483 @@ module organza_psl_tb;
     wait_drained(300.0);
   endtask
 
+  // ---------------------------------------------------------------------
+  // RX FIFO overflow inside a matched group
+
+  // The RX FIFO holds 64 words, which the core reads in 160 cycles or less,
+  // so the failed EOF of the cut frame is due well within this time after
+  // the frame's last word at rx_data.
+  localparam real CUT_CLOSE_NS = 200.0;
+
+  real overflow_close_t;
+
+  // one overflow round, quiet_ns of FILL before the late frame
+  task automatic overflow_round(input int round, input real quiet_ns);
+    int    c;
+    int    g;
+    int    b0;
+    int    b_late;
+    int    g_burst;
+    int    g_late;
+    int    nblk;
+    int    held_lo;
+    int    held_hi;
+    int    taken;
+    int    closed0;
+    int    failed0;
+    real   t_last;
+    string what;
+
+    what = $sformatf("overflow cut, %0.0f ns quiet", quiet_ns);
+    wait_drained(200.0);
+    take_snapshot();
+
+    // blocks left held by the last round are dropped in this one
+    held_lo = 0;
+    held_hi = 0;
+    for (int b = 0; b < nblocks; b++) begin
+      if (lb_epoch[b] == core_epoch && (lb_state[b] == LB_HELD || lb_state[b] == LB_UNKNOWN)) begin
+        if (nsamples - lb_first[b] < HOLD_SURE) held_lo++;
+        if (nsamples - lb_first[b] < HOLD_GONE) held_hi++;
+      end
+    end
+
+    // local blocks, on past the late frame
+    b0 = nblocks;
+    nblk = 80 + int'((quiet_ns + 1000.0) / (12.0 * period_ns));
+    c = (local_cyc > int'(core_cyc) + 10) ? local_cyc : int'(core_cyc) + 10;
+    for (int i = 0; i < nblk; i++) begin
+      block_srv(c, {4'(round + 1), 12'(i)}, c, 1, 0, 12);
+      // let the scheduler settle between helper calls
+      #0.001;
+    end
+    local_cyc = c;
+
+    // groups of the 70 latest blocks, one word a link cycle
+    wait (nblocks >= b0 + 80);
+    @(posedge core_clk);
+    for (int i = 10; i < 80; i++) begin
+      logic [15:0] tag;
+      tag = lb_tag[b0 + i];
+      group_srv(g, tag, int'(core_cyc), {crc8(tag), 8'h00}, gen_exps(int'(tag[11:0]), 0), gen_rows(127));
+      if (i == 10) g_burst = g;
+      #0.001;
+    end
+    closed0 = tx_frames_closed;
+    failed0 = chk_frames_failed;
+    frame_srv(g_burst, 70, FK_BURST);
+    overflow_close_t = -1.0;
+    fork
+      begin
+        int n;
+        n = tx_frames_closed;
+        while (tx_frames_closed == n) @(posedge link_clk);
+        overflow_close_t = $realtime;
+      end
+    join_none
+    wait (up_q.size() == 0);
+    t_last = $realtime;
+
+    // the cut frame closes at the overflow, not at the next SOF
+    #(CUT_CLOSE_NS);
+    chk_misc++;
+    if (tx_frames_closed == closed0) begin
+      fail($sformatf("%s: the TX frame of the overflowed RX frame is still open %0.0f ns after its last word",
+                     what, CUT_CLOSE_NS));
+    end else if (tx_frames_closed != closed0 + 1 || chk_frames_failed != failed0 + 1) begin
+      fail($sformatf("%s: %0d TX frames closed, %0d failed, after the overflowed RX frame, expected one failed",
+                     what, tx_frames_closed - closed0, chk_frames_failed - failed0));
+    end
+
+    // late frame, blocks 20 to 30 back
+    #(t_last + quiet_ns - $realtime);
+    b_late = nblocks - 30;
+    @(posedge core_clk);
+    for (int i = 0; i < 10; i++) begin
+      logic [15:0] tag;
+      tag = lb_tag[b_late + i];
+      group_srv(g, tag, int'(core_cyc) + 2 + 12 * i, {crc8(tag), 8'h00}, gen_exps(int'(tag[11:0]), 0),
+                gen_rows(127));
+      if (i == 0) g_late = g;
+      #0.001;
+    end
+    frame_srv(g_late, 10, FK_GOOD);
+    wait_drained(400.0);
+
+    // The burst groups that left tx_data, the cut one among them, took
+    // their blocks. Every other block of the round before the late frame's
+    // first one is dropped.
+    taken = 0;
+    for (int i = 0; i < 70; i++) begin
+      if (up_seen[g_burst + i]) begin
+        taken++;
+        chk_match++;
+        if (up_nomatch_obs[g_burst + i]) fail($sformatf("%s: burst group tag %h found no block", what, lb_tag[b0 + 10 + i]));
+      end
+    end
+    chk_misc++;
+    if (taken == 70) fail($sformatf("%s: all 70 burst groups left tx_data, the RX FIFO did not overflow", what));
+    for (int i = 0; i < 10; i++) begin
+      chk_match++;
+      if (!up_seen[g_late + i]) begin
+        fail($sformatf("%s: late group tag %h never left tx_data", what, lb_tag[b_late + i]));
+      end else if (up_nomatch_obs[g_late + i]) begin
+        fail($sformatf("%s: late group tag %h found no block (block %0d of the round, %0d groups of the burst left)",
+                       what, lb_tag[b_late + i], b_late + i - b0, taken));
+      end
+    end
+
+    // counters of the round
+    take_snapshot();
+    note($sformatf("%s: %0d of 70 burst groups left, late frame from block %0d of %0d", what, taken, b_late - b0, nblk));
+    note($sformatf("%s: cut TX frame closed %0.1f ns from the burst's last word at rx_data", what,
+                   overflow_close_t - t_last));
+    expect_range({what, ": RX frames"}, int'(snap[0][15:0]), 1, 1);
+    expect_range({what, ": TX frames"}, int'(snap[0][31:16]), 2, 2);
+    expect_range({what, ": CRC failures"}, int'(snap[1][15:0]), 1, 1);
+    expect_range({what, ": RX overflows"}, int'(snap[1][31:16]), 1, 1);
+    expect_range({what, ": unmatched groups"}, int'(snap[2][15:0]), 0, 0);
+    expect_range({what, ": dropped blocks"}, int'(snap[2][31:16]), held_lo + b_late - b0 - taken,
+                 held_hi + b_late - b0 - taken);
+    expect_range({what, ": partial blocks"}, int'(snap[3][15:0]), 0, 0);
+    expect_range({what, ": tag errors"}, int'(snap[3][31:16]), 0, 0);
+  endtask
+
+  task automatic test_overflowcut();
+    real quiet [4];
+    quiet = '{300.0, 600.0, 1000.0, 2000.0};
+    configure(32'h0000_0262);
+    foreach (quiet[i]) overflow_round(i, quiet[i]);
+  endtask
+
+  // ---------------------------------------------------------------------
+  // counter interrupts around a snapshot copy
+
+  // Bits 0 to 5 are due 10 hclk cycles after their counter leaves zero. A
+  // local sample reaches its counter within 4 core cycles, and a read shows
+  // the status of the edge before the one that ends it.
+  localparam real IRQ_SET_NS = 40.0;
+
+  real partial_t [$];
+  bit  partial_watch = 1'b0;
+  real single_tx_t;
+
+  function automatic real irq_due(input real t_event);
+    return t_event + IRQ_SET_NS + 4.0 + 4.0 * period_ns;
+  endfunction
+
+  // partial block times at the combiner port
+  task automatic watch_partials();
+    if (partial_watch) return;
+    partial_watch = 1'b1;
+    fork
+      forever begin
+        @(partial_events);
+        partial_t.push_back($realtime);
+      end
+    join_none
+  endtask
+
+  // IRQ_STATUS in 32 back-to-back reads, transfer snap_at a SNAPSHOT write.
+  // irq_first is the time of the first read that shows each bit, or -1.
+  real irq_first [6];
+  bit  irq_early [6];
+
+  task automatic irq_watch(input int snap_at);
+    foreach (irq_first[k]) begin
+      irq_first[k] = -1.0;
+      irq_early[k] = 1'b0;
+    end
+    for (int run = 0; run < 2; run++) begin
+      real t_end;
+      for (int i = 0; i < 16; i++) begin
+        ax_write[i] = (run == 0 && i == snap_at);
+        ax_addr[i] = ax_write[i] ? A_SNAPSHOT : A_IRQ_ST;
+        ax_wdata[i] = 32'h1;
+        ax_size[i] = 3'd2;
+      end
+      ahb_run(16);
+      t_end = $realtime - DRIVE_NS;
+      for (int i = 0; i < 16; i++) begin
+        for (int k = 0; k < 6; k++) begin
+          if (!ax_write[i] && ax_rdata[i][k] === 1'b1 && irq_first[k] < 0.0) begin
+            irq_first[k] = t_end - 4.0 * real'(15 - i);
+            irq_early[k] = (run == 0 && i < snap_at);
+          end
+        end
+      end
+    end
+    if (snap_at >= 0) done_want[1] = 1'b1;
+  endtask
+
+  task automatic read_copies();
+    ahb_read(A_FRAMES, snap[0]);
+    ahb_read(A_ERRORS, snap[1]);
+    ahb_read(A_MATCHING, snap[2]);
+    ahb_read(A_LOCAL, snap[3]);
+  endtask
+
+  // PARTIAL against snapshots, a partial block every n core cycles
+  task automatic irqsnap_stream(input int n, input int rounds, inout int tag_n);
+    int          c;
+    int          base;
+    int          counted;
+    int          late;
+    logic [31:0] v;
+    string       what;
+
+    wait_drained(100.0);
+    take_snapshot();
+    base = partial_t.size();
+    counted = 0;
+    late = 0;
+    c = int'(core_cyc) + 10;
+    for (int r = 0; r < rounds; r++) begin
+      real t_set;
+      real t_poll;
+      real t_first;
+
+      // samples for the next 600 ns
+      while (c < int'(core_cyc) + int'(600.0 / period_ns)) begin
+        block_srv(c, {4'd13, 12'(tag_n)}, c, 1, 0, 1);
+        c += n - 1;
+        tag_n++;
+        #0.001;
+      end
+      // the counter leaves zero once before the first clear
+      if (r == 0) #(100.0);
+
+      // clear, then a snapshot at a random moment
+      what = $sformatf("PARTIAL, a partial block every %0d core cycles, round %0d", n, r);
+      ahb_write(A_IRQ_ST, 32'h10);
+      #(real'(rnd_range(0, 40000)) / 1000.0);
+      irq_watch(2);
+      t_set = irq_first[4];
+      wait_not_busy(A_SNAPSHOT);
+      t_poll = $realtime;
+      read_copies();
+      chk_regs++;
+      if (irq_early[4]) fail($sformatf("%s: set after its clear and before the snapshot", what));
+
+      // set by the first event of the new period
+      counted += int'(snap[3][15:0]);
+      chk_regs++;
+      if (base + counted >= partial_t.size()) begin
+        fail($sformatf("%s: no partial block after the snapshot", what));
+      end else begin
+        t_first = partial_t[base + counted];
+        if (t_set < 0.0) begin
+          fail($sformatf("%s: not set in the 32 reads around the snapshot", what));
+        end else if (t_set > irq_due(t_first)) begin
+          fail($sformatf("%s: set %0.1f ns after the period's first partial block", what, t_set - t_first));
+        end else if (t_set - t_first > late) begin
+          late = int'(t_set - t_first);
+        end
+      end
+
+      #(t_poll + 150.0 + real'(n) * period_ns - $realtime);
+      ahb_read(A_IRQ_ST, v);
+      chk_regs++;
+      if (v[4] !== 1'b1) fail($sformatf("%s: IRQ_STATUS %h 150 ns after the snapshot", what, v));
+    end
+
+    // A whole block ends the last partial one. Every partial block is
+    // counted once.
+    block_srv(c, {4'd13, 12'(tag_n)}, c, 1, 0, 12);
+    tag_n++;
+    wait_drained(100.0);
+    take_snapshot();
+    counted += int'(snap[3][15:0]);
+    expect_range($sformatf("partial blocks every %0d cycles, over the snapshots,", n), counted,
+                 partial_t.size() - base, partial_t.size() - base);
+    note($sformatf("PARTIAL every %0d cycles: %0d rounds, set at most %0d ns after the period's first event", n,
+                   rounds, late));
+  endtask
+
+  // one event swept over a snapshot, a core cycle a step
+  task automatic irqsnap_single(input bit unmatched, input int steps, input int first);
+    int          k;
+    int          copy_at;
+    int          got [$];
+    int          last;
+    int          late;
+    logic [31:0] v;
+    string       name;
+    string       event_name;
+    string       what;
+
+    if (unmatched) begin
+      k = 2;
+      copy_at = 2;
+      name = "UNMATCHED";
+      event_name = "the group left tx_data";
+    end else begin
+      k = 4;
+      copy_at = 3;
+      name = "PARTIAL";
+      event_name = "the partial block";
+    end
+    last = 0;
+    late = 0;
+    for (int s = 0; s < steps; s++) begin
+      int          c;
+      int          base;
+      int          g;
+      real         t_set;
+      real         t_event;
+      logic [15:0] tag;
+
+      // all counters and bits at zero
+      what = $sformatf("%s, single event at step %0d", name, s);
+      wait_drained(50.0);
+      take_snapshot();
+      if (s > 0) begin
+        last += int'(snap[copy_at][15:0]);
+        expect_range({what, ": events in the two copies of the step before"}, last, 1, 1);
+      end
+      ahb_write(A_IRQ_ST, 32'h3F);
+      ahb_read(A_IRQ_ST, v);
+      chk_regs++;
+      if (v[5:0] !== 6'h0) fail($sformatf("%s: IRQ_STATUS %h after its clear, with all counters at zero", what, v));
+
+      // a group with no block, or three samples and a new tag
+      base = partial_t.size();
+      t_event = -1.0;
+      @(posedge hclk);
+      c = int'(core_cyc) + first + s;
+      if (unmatched) begin
+        tag = {4'd14, 12'(s)};
+        group_srv(g, tag, c, {crc8(tag), 8'h00}, gen_exps(s, 0), gen_rows(60));
+        frame_srv(g, 1, FK_GOOD);
+        // The group leaves tx_data after its match decision, so that time
+        // bounds the event.
+        single_tx_t = -1.0;
+        fork
+          begin
+            real t_stop;
+            t_stop = $realtime + 1000.0;
+            while (single_tx_t < 0.0 && $realtime < t_stop) begin
+              @(posedge link_clk);
+              #(DRIVE_NS);
+              if (tf_n > 0 && tf_g[tf_n-1][15:0] == tag) single_tx_t = tf_t[tf_n-1];
+            end
+          end
+        join_none
+      end else begin
+        block_srv(c, {4'd12, 12'(2 * s)}, c, 1, 0, 3);
+        block_srv(c, {4'd12, 12'(2 * s + 1)}, c, 1, 0, 12);
+      end
+      irq_watch(4);
+      t_set = irq_first[k];
+      wait_not_busy(A_SNAPSHOT);
+      read_copies();
+      last = int'(snap[copy_at][15:0]);
+      got.push_back(last);
+      #(150.0);
+      ahb_read(A_IRQ_ST, v);
+      chk_regs++;
+      if (v[k] !== 1'b1) fail($sformatf("%s: IRQ_STATUS %h 150 ns after the snapshot, copy %0d", what, v, last));
+
+      // set within the bound of the event
+      if (unmatched) t_event = single_tx_t;
+      else if (partial_t.size() > base) t_event = partial_t[base];
+      chk_regs++;
+      if (t_event < 0.0) begin
+        fail($sformatf("%s: no event seen", what));
+      end else if (t_set < 0.0) begin
+        fail($sformatf("%s: bit %0d not set in the 32 reads around the snapshot, copy %0d", what, k, last));
+      end else if (t_set > irq_due(t_event)) begin
+        fail($sformatf("%s: bit %0d set %0.1f ns after %s, copy %0d", what, k, t_set - t_event, event_name, last));
+      end else if (t_set - t_event > late) begin
+        late = int'(t_set - t_event);
+      end
+    end
+    wait_drained(50.0);
+    take_snapshot();
+    last += int'(snap[copy_at][15:0]);
+    expect_range({name, ", last step: events in the two copies"}, last, 1, 1);
+
+    $write("%s single event, copy shows it, steps 0..%0d:", name, steps - 1);
+    foreach (got[i]) $write(" %0d", got[i]);
+    $write("\n");
+    note($sformatf("%s single event: set at most %0d ns after %s", name, late, event_name));
+  endtask
+
+  // PARTIAL swept over the UNMATCHED event of a group with no block
+  task automatic irqsnap_inflight(input int steps, input int first);
+    int          waited;
+    int          late;
+    logic [31:0] v;
+
+    waited = 0;
+    late = 0;
+    for (int s = 0; s <= steps; s++) begin
+      int          c;
+      int          g;
+      int          base;
+      real         t_partial;
+      logic [15:0] tag;
+      string       what;
+
+      // both events counted in the step before
+      what = $sformatf("PARTIAL after UNMATCHED, step %0d", s);
+      wait_drained(50.0);
+      take_snapshot();
+      if (s > 0) begin
+        expect_range({what, ": unmatched groups of the step before"}, int'(snap[2][15:0]), 1, 1);
+        expect_range({what, ": partial blocks of the step before"}, int'(snap[3][15:0]), 1, 1);
+      end
+      if (s == steps) break;
+      ahb_write(A_IRQ_ST, 32'h3F);
+
+      base = partial_t.size();
+      @(posedge hclk);
+      c = int'(core_cyc);
+      tag = {4'd11, 12'(s)};
+      group_srv(g, tag, c + 10, {crc8(tag), 8'h00}, gen_exps(s, 0), gen_rows(60));
+      frame_srv(g, 1, FK_GOOD);
+      c += first + s;
+      block_srv(c, {4'd10, 12'(2 * s)}, c, 1, 0, 3);
+      block_srv(c, {4'd10, 12'(2 * s + 1)}, c, 1, 0, 12);
+      irq_watch(-1);
+
+      chk_regs++;
+      if (partial_t.size() <= base) begin
+        fail($sformatf("%s: no partial block", what));
+      end else if (irq_first[2] < 0.0 || irq_first[4] < 0.0) begin
+        fail($sformatf("%s: IRQ_STATUS bits 2 and 4 first seen at %0.1f and %0.1f ns", what, irq_first[2],
+                       irq_first[4]));
+      end else begin
+        t_partial = partial_t[base];
+        if (irq_first[4] > irq_due(t_partial)) begin
+          fail($sformatf("%s: bit 4 set %0.1f ns after the partial block, %0.1f ns after bit 2", what,
+                         irq_first[4] - t_partial, irq_first[4] - irq_first[2]));
+        end else if (irq_first[4] - t_partial > late) begin
+          late = int'(irq_first[4] - t_partial);
+        end
+        // a partial block counted before bit 2 showed, whose bit came later
+        if (t_partial < irq_first[2] && irq_first[4] > irq_first[2]) waited++;
+      end
+    end
+    note($sformatf("PARTIAL after UNMATCHED: %0d of %0d partial blocks waited for a transfer, set at most %0d ns after",
+                   waited, steps, late));
+    chk_regs++;
+    if (waited == 0) fail("PARTIAL after UNMATCHED: no partial block met a transfer in flight");
+  endtask
+
+  task automatic test_irqsnap();
+    int tag_n;
+    int every [6];
+    every = '{1, 2, 3, 4, 6, 13};
+    tag_n = 0;
+    watch_partials();
+    foreach (every[i]) irqsnap_stream(every[i], 6, tag_n);
+    irqsnap_single(1'b0, 24, 14);
+    irqsnap_single(1'b1, 24, 8);
+    irqsnap_inflight(16, 16);
+    ahb_write(A_IRQ_ST, 32'hFF);
+  endtask
+
   // ---------------------------------------------------------------------
   // main
 
@@ -3384,6 +4486,9 @@ module organza_psl_tb;
           "link":      test_link();
           "lagsweep":  test_lagsweep();
           "head":      test_head();
+          "headclear": test_headclear();
+          "headset":   test_headset();
+          "headbound": test_headbound();
           "regs":      test_regs();
           "resets":    test_resets();
           "minreset":  test_minreset();
@@ -3391,6 +4496,8 @@ module organza_psl_tb;
           "coreload":  test_core_workload();
           "irqdone":   test_irqdone();
           "resetwindow": test_resetwindow();
+          "overflowcut": test_overflowcut();
+          "irqsnap":   test_irqsnap();
           default: fail($sformatf("unknown test %s", names[n]));
         endcase
       end
diff --git a/tests/unit/link/tb_link.sv b/tests/unit/link/tb_link.sv
index 6db221b..f1bf538 100644
--- a/tests/unit/link/tb_link.sv
+++ b/tests/unit/link/tb_link.sv
@@ -109,6 +109,7 @@ module tb_link;
     .up_exp          (up_exp),
     .up_row          (up_row),
     .up_hold         (up_hold),
+    .head_wait       (1'b0),
     .ev_rx_frame     (ev_rx_frame),
     .ev_crc_error    (ev_crc_error),
     .ev_rx_overflow  (ev_rx_overflow)
diff --git a/tests/unit/regs/regs_tb.sv b/tests/unit/regs/regs_tb.sv
index b291c5c..391d35b 100644
--- a/tests/unit/regs/regs_tb.sv
+++ b/tests/unit/regs/regs_tb.sv
@@ -90,11 +90,20 @@ module regs_tb;
   logic         snap_ack;
   logic [127:0] snap_data;
   logic [5:0]   event_flags;
-  logic [5:0]   event_flags_seen;
-  logic         flags_forced = 1'b0;
-  logic [5:0]   flags_value = '0;
-
-  assign event_flags_seen = flags_forced ? flags_value : event_flags;
+  logic         event_req;
+  logic [5:0]   event_bits;
+  logic         event_ack;
+  logic         event_req_seen;
+  logic [5:0]   event_bits_seen;
+  logic         event_ack_core;
+  logic         events_forced = 1'b0;
+  logic         forced_req = 1'b0;
+  logic [5:0]   forced_bits = '0;
+
+  // while forced, the bench drives the request side of the event crossing
+  assign event_req_seen  = events_forced ? forced_req : event_req;
+  assign event_bits_seen = events_forced ? forced_bits : event_bits;
+  assign event_ack_core  = events_forced ? 1'b0 : event_ack;
 
   // core side
   logic       dp_rst_n;
@@ -137,7 +146,10 @@ module regs_tb;
     .snap_req      (snap_req),
     .snap_ack      (snap_ack),
     .snap_data     (snap_data),
-    .event_flags   (event_flags_seen)
+    .event_flags   (event_flags),
+    .event_req     (event_req_seen),
+    .event_bits    (event_bits_seen),
+    .event_ack     (event_ack)
   );
 
   psl_core_regs u_core (
@@ -151,6 +163,9 @@ module regs_tb;
     .snap_ack       (snap_ack),
     .snap_data      (snap_data),
     .event_flags    (event_flags),
+    .event_req      (event_req),
+    .event_bits     (event_bits),
+    .event_ack      (event_ack_core),
     .dp_rst_n       (dp_rst_n),
     .cmb_ready      (cmb_ready),
     .cfg_head       (cfg_head),
@@ -680,14 +695,15 @@ module regs_tb;
     driven = 1'b1;
 
     // a set and a clear in the same cycle, over a sweep of offsets
-    flags_forced = 1'b1;
-    flags_value = 6'd0;
+    events_forced = 1'b1;
+    forced_req = 1'b0;
+    forced_bits = 6'h01;
     for (int offset = 0; offset < 6; offset++) begin
       #40;
       write_reg(A_IRQ_STATUS, 32'h3F);
       @(posedge hclk);
       #0.2;
-      flags_value = 6'h01;
+      forced_req = 1'b1;
       repeat (offset) begin
         @(posedge hclk);
         #0.2;
@@ -695,10 +711,10 @@ module regs_tb;
       write_reg(A_IRQ_STATUS, 32'h01);
       read_reg(A_IRQ_STATUS, data);
       check(data[0] === (offset < 2 ? 1'b1 : 1'b0), $sformatf("offset %0d: IRQ_STATUS %08h", offset, data));
-      flags_value = 6'd0;
+      forced_req = 1'b0;
     end
     check(meets == 1, $sformatf("%0d set and clear meetings, expected 1", meets));
-    flags_forced = 1'b0;
+    events_forced = 1'b0;
     #40;
     write_reg(A_IRQ_STATUS, 32'h3F);
 
