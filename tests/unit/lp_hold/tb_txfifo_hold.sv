// TX FIFO testbench: head words loaded into tx_data behind a stopped read clock
`timescale 1ns/1ps
module tb_txfifo_hold;

  localparam int LANES  = 6;
  localparam int FRAMES = 160;

  localparam logic [255:0] FILL_WORD = {16'h0F00, 240'h0};

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  bit   done;

  always #0.452 if (!done) core_clk = ~core_clk;
  always #0.64 if (!done) link_clk = ~link_clk;

  // design under test
  logic                in_valid = 1'b0;
  logic                in_first = 1'b0;
  logic                in_last = 1'b0;
  logic                in_sof = 1'b0;
  logic                in_eof = 1'b0;
  logic                in_ok = 1'b0;
  logic [15:0]         in_tag = '0;
  logic [15:0]         in_flags = '0;
  logic [4*LANES-1:0]  in_exp = '0;
  logic [16*LANES-1:0] in_row = '0;
  logic [255:0]        tx_data;
  logic                ev_tx_frame;

  psl_link_tx #(
    .LANES (LANES)
  ) u_tx (
    .test_enable     (1'b0),
    .core_clk        (core_clk),
    .core_fifo_rst_n (core_rst_n),
    .dp_rst_n        (core_rst_n),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_sof          (in_sof),
    .in_eof          (in_eof),
    .in_ok           (in_ok),
    .in_tag          (in_tag),
    .in_flags        (in_flags),
    .in_exp          (in_exp),
    .in_row          (in_row),
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .link_fifo_rst_n (link_rst_n),
    .tx_data         (tx_data),
    .ev_tx_frame     (ev_tx_frame)
  );

  int errors;
  int cycle;

  always @(posedge link_clk) cycle <= cycle + 1;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  // group stream
  bit marker_due;
  bit marker_ok;
  bit stimulus_done;
  int frames_sent;

  task automatic beat(bit first, bit last, bit sof, bit eof, bit ok, logic [16*LANES-1:0] row);
    in_valid <= 1'b1;
    in_first <= first;
    in_last  <= last;
    in_sof   <= sof;
    in_eof   <= eof;
    in_ok    <= ok;
    in_row   <= row;
    @(posedge core_clk);
    in_valid <= 1'b0;
    in_first <= 1'b0;
    in_last  <= 1'b0;
    in_sof   <= 1'b0;
    in_eof   <= 1'b0;
    in_ok    <= 1'b0;
  endtask

  task automatic send_marker();
    beat(1'b0, 1'b0, 1'b0, 1'b1, marker_ok, '0);
    marker_due = 1'b0;
  endtask

  task automatic idle(int cycles);
    if (cycles > 0 && marker_due) begin
      send_marker();
      cycles--;
    end
    repeat (cycles) @(posedge core_clk);
  endtask

  // Most gaps are short. Some run long enough for the FIFO to go empty
  // after every word, which is where the read clock stops.
  function automatic int random_gap();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 55) return 0;
    if (pick < 90) return $urandom_range(6, 1);
    return $urandom_range(40, 8);
  endfunction

  function automatic logic [16*LANES-1:0] random_row();
    logic [16*LANES-1:0] row;
    for (int i = 0; i < 16 * LANES; i += 32) row[i +: 32] = $urandom;
    return row;
  endfunction

  // The EOF marker rides on the next frame's first beat, or goes alone when
  // a gap comes first.
  task automatic send_frame(bit dense);
    int groups;
    groups = $urandom_range(4, 2);
    for (int g = 0; g < groups; g++) begin
      in_tag   <= 16'($urandom);
      in_flags <= 16'($urandom);
      in_exp   <= (4*LANES)'($urandom);
      for (int r = 0; r < 12; r++) begin
        bit sof;
        bit ride;
        sof  = (g == 0) && (r == 0);
        ride = sof && marker_due;
        if (marker_due && !ride) send_marker();
        beat(r == 0, r == 11, sof, ride, ride && marker_ok, random_row());
        if (ride) marker_due = 1'b0;
        if (!dense && !(g == groups - 1 && r == 11)) idle(random_gap());
      end
    end
    marker_due = 1'b1;
    marker_ok  = $urandom_range(3, 0) != 0;
    frames_sent++;
    if (!dense) idle(random_gap());
  endtask

  initial begin
    wait (core_rst_n);
    @(posedge core_clk);
    for (int f = 0; f < FRAMES; f++) begin
      send_frame($urandom_range(99, 0) < 40);
      if ($urandom_range(99, 0) < 10) idle($urandom_range(300, 50));
    end
    if (marker_due) send_marker();
    stimulus_done = 1'b1;
  end

  // expected words from the FIFO's write side
  logic [255:0] expected [$];
  int           words_written;
  int           level_max;

  always @(posedge core_clk) begin
    if (core_rst_n && u_tx.u_fifo.w_en) begin
      if (u_tx.u_fifo.w_data === FILL_WORD) fail("FILL word written into the FIFO");
      expected.push_back(u_tx.u_fifo.w_data);
      words_written++;
    end
    if (core_rst_n && int'(u_tx.u_fifo.w_level) > level_max) level_max = int'(u_tx.u_fifo.w_level);
  end

  // tx_data against the reads. A word read at one edge is in the port
  // register after the second edge, so every cycle is either due a word or
  // must carry FILL.
  bit check_on;
  bit read_1;
  bit read_2;
  int words_checked;
  int words_held;
  int reads;
  int bursts;
  int burst_run;
  int longest_burst;
  int stop_run;
  int longest_stop;

  always @(posedge link_clk) begin
    logic [255:0] want;
    bit           read_now;
    string        note;

    read_now = link_rst_n && u_tx.u_fifo.r_en;

    if (check_on) begin
      if (read_2) begin
        if (expected.size() == 0) begin
          fail($sformatf("word %h... on tx_data with none expected", tx_data[255 -: 48]));
        end else begin
          want = expected.pop_front();
          words_checked++;
          if (!read_1) words_held++;
          if (tx_data !== want) begin
            note = read_1 ? "" : " (read clock stopped)";
            fail($sformatf("tx_data %h..., expected %h...%s", tx_data[255 -: 48], want[255 -: 48], note));
          end
        end
      end else if (tx_data !== FILL_WORD) begin
        fail($sformatf("tx_data %h... where FILL was due", tx_data[255 -: 48]));
      end
    end

    // bursts of reads and stops between them
    if (read_now) begin
      reads++;
      burst_run++;
      if (burst_run > longest_burst) longest_burst = burst_run;
      stop_run = 0;
    end else begin
      if (burst_run > 0) bursts++;
      burst_run = 0;
      if (check_on) stop_run++;
      if (stop_run > longest_stop) longest_stop = stop_run;
    end

    read_2 = read_1;
    read_1 = read_now;
  end

  // register file clocks against the enables
  int read_clock_errors [4];
  int write_clock_errors [4];

  for (genvar m = 0; m < 4; m++) begin : g_clock
    gated_clock_check #(.KIND("read clock of register file"), .INDEX(m)) u_read_check (
      .clk       (link_clk),
      .active    (link_rst_n),
      .enable    (u_tx.u_fifo.r_en),
      .gated_clk (u_tx.u_fifo.g_bank[m].u_regfile.read_clk),
      .errors    (read_clock_errors[m])
    );
    gated_clock_check #(.KIND("write clock of register file"), .INDEX(m)) u_write_check (
      .clk       (core_clk),
      .active    (core_rst_n),
      .enable    (u_tx.u_fifo.w_en),
      .gated_clk (u_tx.u_fifo.g_bank[m].u_regfile.write_clk),
      .errors    (write_clock_errors[m])
    );
  end

  // reset, run and drain
  initial begin
    int drain;
    repeat (4) @(posedge link_clk);
    link_rst_n <= 1'b1;
    repeat (2) @(posedge link_clk);
    check_on <= 1'b1;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;

    // The packer sends the last EOF a few cycles after its marker.
    wait (stimulus_done);
    repeat (20) @(posedge core_clk);
    while (drain < 400 && (expected.size() > 0 || read_1 || read_2)) begin
      @(posedge link_clk);
      drain++;
    end
    repeat (10) @(posedge link_clk);
    done = 1'b1;

    errors += read_clock_errors.sum() + write_clock_errors.sum();
    if (expected.size() > 0) fail($sformatf("%0d written words never reached tx_data", expected.size()));
    if (words_checked != words_written) fail($sformatf("%0d words on tx_data for %0d written", words_checked,
                                                       words_written));
    $display("words written %0d in %0d frames, words checked %0d, %0d of them held behind a stopped read clock",
             words_written, frames_sent, words_checked, words_held);
    $display("reads %0d in %0d bursts, longest burst %0d, longest stop %0d cycles, FIFO level at most %0d", reads,
             bursts, longest_burst, longest_stop, level_max);
    if (errors == 0 && words_checked > 2000 && words_held > 1000 && longest_burst >= 5 && longest_stop >= 50) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("watchdog: no end after 200 us, %0d words left", expected.size());
    $display("BENCH FAIL");
    $finish;
  end

endmodule
