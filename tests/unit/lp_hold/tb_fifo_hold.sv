// RX FIFO and deframer testbench: head words held behind stopped read clocks
`timescale 1ns/1ps
module tb_fifo_hold;

  localparam int FRAMES = 600;

  localparam logic [3:0] TYPE_SOF  = 4'h5;
  localparam logic [3:0] TYPE_DATA = 4'hA;
  localparam logic [3:0] TYPE_EOF  = 4'hF;

  logic link_clk = 1'b0;
  logic core_clk = 1'b0;
  logic link_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  bit   done;

  always #0.64 if (!done) link_clk = ~link_clk;
  always #0.452 if (!done) core_clk = ~core_clk;

  // design under test
  logic         w_en;
  logic [255:0] w_data = '0;
  logic         w_full;
  logic         r_en;
  logic [255:0] r_data;
  logic         r_empty;

  psl_async_fifo u_fifo (
    .test_enable (1'b0),
    .wclk        (link_clk),
    .wrst_n      (link_rst_n),
    .w_en        (w_en),
    .w_data      (w_data),
    .w_full      (w_full),
    .w_level     (),
    .rclk        (core_clk),
    .rrst_n      (core_rst_n),
    .r_en        (r_en),
    .r_data      (r_data),
    .r_empty     (r_empty)
  );

  logic         item_valid;
  logic         item_end;
  logic         item_sof;
  logic         item_ok;
  logic [3:0]   item_count;
  logic [239:0] item_units;
  logic         item_take = 1'b0;
  logic         ev_rx_frame;

  psl_deframer u_deframer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .fifo_rst_n  (core_rst_n),
    .fifo_data   (r_data),
    .fifo_empty  (r_empty),
    .fifo_read   (r_en),
    .item_valid  (item_valid),
    .item_end    (item_end),
    .item_sof    (item_sof),
    .item_ok     (item_ok),
    .item_count  (item_count),
    .item_units  (item_units),
    .item_take   (item_take),
    .ev_rx_frame (ev_rx_frame)
  );

  int errors;
  int cycle;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  function automatic logic [239:0] random_payload();
    logic [239:0] payload;
    for (int i = 0; i < 240; i += 16) payload[i +: 16] = 16'($urandom);
    return payload;
  endfunction

  function automatic logic [255:0] word(logic [3:0] kind, logic [3:0] count, logic [239:0] payload);
    return {kind, ~kind, 4'h0, count, payload};
  endfunction

  // Frames and expected items. The payloads are random, so item_ok (the CRC)
  // is not checked.
  typedef struct {
    bit           last;
    bit           sof;
    bit [3:0]     count;
    bit [239:0]   units;
  } item_t;

  logic [255:0] words [$];
  item_t        expected [$];

  initial begin
    for (int f = 0; f < FRAMES; f++) begin
      int data_words;
      item_t item;
      data_words = $urandom_range(5, 0);
      words.push_back(word(TYPE_SOF, 4'h0, random_payload()));
      for (int d = 0; d <= data_words; d++) begin
        item.last  = (d == data_words);
        item.sof   = (d == 0);
        item.count = item.last ? 4'h0 : 4'($urandom_range(15, 1));
        item.units = random_payload();
        words.push_back(word(item.last ? TYPE_EOF : TYPE_DATA, item.count, item.units));
        expected.push_back(item);
      end
    end
  end

  // writer on link_clk
  logic word_ready = 1'b0;
  int   words_written;

  assign w_en = link_rst_n && word_ready && !w_full;

  always @(posedge link_clk) begin
    if (w_en) words_written++;
    if (!word_ready || w_en) begin
      word_ready <= 1'b0;
      if (link_rst_n && words.size() > 0 && $urandom_range(9, 0) < 8) begin
        word_ready <= 1'b1;
        w_data     <= words.pop_front();
      end
    end
  end

  // Long stalls of item_take keep the word stage full, so the next word
  // waits at the FIFO output.
  int stall_left;
  int items_checked;

  always @(posedge core_clk) begin
    item_t want;
    if (core_rst_n && item_valid && item_take) begin
      if (expected.size() == 0) begin
        fail("item with none expected");
      end else begin
        items_checked++;
        want = expected.pop_front();
        if (item_end !== want.last || item_sof !== want.sof || item_count !== want.count) begin
          fail($sformatf("item end %b sof %b count %0d, expected %b %b %0d", item_end, item_sof, item_count,
                         want.last, want.sof, want.count));
        end
        if (item_units !== want.units) begin
          fail($sformatf("item units %h..., expected %h...", item_units[239 -: 48], want.units[239 -: 48]));
        end
      end
    end
    if (stall_left > 0) begin
      stall_left--;
      item_take <= 1'b0;
    end else if ($urandom_range(9, 0) < 2) begin
      stall_left = $urandom_range(24, 2);
      item_take <= 1'b0;
    end else begin
      item_take <= 1'b1;
    end
  end

  // waits of the pending word
  int wait_cycles;
  int held_loads;
  int longest_wait;

  always @(posedge core_clk) begin
    if (core_rst_n && u_deframer.read_pending) begin
      if (u_deframer.word_load) begin
        if (wait_cycles >= 2) held_loads++;
        wait_cycles = 0;
      end else begin
        if (r_en) fail("FIFO read while a word is pending");
        wait_cycles++;
        if (wait_cycles > longest_wait) longest_wait = wait_cycles;
      end
    end
  end

  // register file clocks against the enables
  int read_clock_errors [4];
  int write_clock_errors [4];

  for (genvar m = 0; m < 4; m++) begin : g_clock
    gated_clock_check #(.KIND("read clock of register file"), .INDEX(m)) u_read_check (
      .clk       (core_clk),
      .active    (core_rst_n),
      .enable    (r_en),
      .gated_clk (u_fifo.g_bank[m].u_regfile.read_clk),
      .errors    (read_clock_errors[m])
    );
    gated_clock_check #(.KIND("write clock of register file"), .INDEX(m)) u_write_check (
      .clk       (link_clk),
      .active    (link_rst_n),
      .enable    (w_en),
      .gated_clk (u_fifo.g_bank[m].u_regfile.write_clk),
      .errors    (write_clock_errors[m])
    );
  end

  initial begin
    repeat (4) @(posedge link_clk);
    link_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait (words.size() == 0 && !word_ready && expected.size() == 0);
    repeat (10) @(posedge core_clk);
    done = 1'b1;
    errors += read_clock_errors.sum() + write_clock_errors.sum();
    $display("words written %0d, items checked %0d", words_written, items_checked);
    $display("words taken after a wait with the read clock stopped %0d, longest wait %0d cycles", held_loads,
             longest_wait);
    if (errors == 0 && held_loads > 300 && longest_wait >= 20) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("watchdog: no end after 100 us, %0d items left", expected.size());
    $display("BENCH FAIL");
    $finish;
  end

endmodule
