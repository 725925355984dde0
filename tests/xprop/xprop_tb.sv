// Four-state check that no control signal is unknown after the resets
module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HALF  = 0.452112ns;
  localparam realtime LINK_HALF  = 0.64ns;
  localparam realtime HCLK_HALF  = 2.0ns;
  localparam realtime SCAN_HALF  = 5.0ns;
  localparam realtime RESET_LEN  = 64ns;
  localparam realtime CHECK_LEN  = 400ns;
  localparam logic [15:0] FILL_HEADER = 16'h0F00;

  // ports
  logic         link_clk = 1'b0;
  logic         link_rst_n = 1'b0;
  logic [255:0] rx_data = {FILL_HEADER, 240'h0};
  logic [255:0] tx_data;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cmb_valid = 1'b0;
  logic [15:0]  cmb_tag = '0;
  logic [255:0] cmb_sum = '0;
  logic         cmb_ready;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = 3'd0;
  logic [3:0]   hprot = 4'b0011;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // single slave on the bus
  assign hready = hreadyout;

  organza_psl dut (
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .rx_data    (rx_data),
    .tx_data    (tx_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmb_valid  (cmb_valid),
    .cmb_tag    (cmb_tag),
    .cmb_sum    (cmb_sum),
    .cmb_ready  (cmb_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LINK_HALF) link_clk = ~link_clk;
  always #(HCLK_HALF) hclk = ~hclk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // unknown-value checks
  // Each signal is reported once, at the first time it is seen unknown.
  string phase = "";
  bit    checking = 1'b0;
  int    errors = 0;
  int    samples = 0;
  int    seen [string];

  function automatic void report(string name, string domain);
    errors++;
    if (!seen.exists(name)) begin
      seen[name] = 1;
      $display("ERROR %t %s: %s is unknown (%s domain)", $realtime, phase, name, domain);
    end
  endfunction

`define XCHECK(NAME, DOMAIN) if ($isunknown(NAME)) report(`"NAME`", DOMAIN);

  // core_clk domain
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      `XCHECK(cmb_ready, "core")
      `XCHECK(dut.dp_rst_n, "core")
      `XCHECK(dut.cfg_ack, "core")
      `XCHECK(dut.cfg_need, "core")
      `XCHECK(dut.snap_ack, "core")
      `XCHECK(dut.event_flags, "core")
      `XCHECK(dut.up_valid, "core")
      `XCHECK(dut.up_hold, "core")
      `XCHECK(dut.al_valid, "core")
      `XCHECK(dut.dc_valid, "core")
      `XCHECK(dut.ad_valid, "core")
      `XCHECK(dut.rq_valid, "core")
      `XCHECK(dut.ev_rx_frame, "core")
      `XCHECK(dut.ev_tx_frame, "core")
      `XCHECK(dut.ev_crc_error, "core")
      `XCHECK(dut.ev_rx_overflow, "core")
      `XCHECK(dut.ev_nomatch, "core")
      `XCHECK(dut.ev_dropped, "core")
      `XCHECK(dut.ev_partial, "core")
      `XCHECK(dut.ev_tag_error, "core")
      `XCHECK(dut.u_link_rx.fifo_read, "core")
      `XCHECK(dut.u_link_rx.u_fifo.r_empty, "core")
      `XCHECK(dut.u_link_rx.item_valid, "core")
      `XCHECK(dut.u_link_rx.item_take, "core")
      `XCHECK(dut.u_link_tx.fifo_write, "core")
      `XCHECK(dut.u_link_tx.u_fifo.w_full, "core")
      `XCHECK(dut.u_link_tx.u_fifo.w_level, "core")
      `XCHECK(dut.u_link_rx.u_deframer.read_pending, "core")
      `XCHECK(dut.u_link_rx.u_deframer.word_valid, "core")
      `XCHECK(dut.u_link_rx.u_deframer.frame_open, "core")
      `XCHECK(dut.u_align.inflight, "core")
      `XCHECK(dut.u_align.u_tags.valid, "core")
      `XCHECK(dut.u_align.u_tags.count, "core")
      `XCHECK(dut.u_requant.valid_1, "core")
      `XCHECK(dut.u_requant.valid_2, "core")
      `XCHECK(dut.u_requant.buffer_valid, "core")
      `XCHECK(dut.u_requant.buffer_pending, "core")
      `XCHECK(dut.u_link_tx.u_packer.ready, "core")
      `XCHECK(dut.u_link_tx.u_packer.frame_open, "core")
      `XCHECK(dut.u_link_tx.u_packer.word_valid, "core")
      `XCHECK(dut.u_link_tx.u_packer.tx_fail, "core")
    end
  end

  // link_clk domain
  always @(negedge link_clk) begin
    if (checking) begin
      `XCHECK(tx_data[255:240], "link")
      `XCHECK(dut.u_link_rx.rx_live, "link")
      `XCHECK(dut.u_link_rx.fifo_write, "link")
      `XCHECK(dut.u_link_rx.dropping, "link")
      `XCHECK(dut.u_link_rx.u_fifo.w_full, "link")
      `XCHECK(dut.u_link_tx.fifo_read, "link")
      `XCHECK(dut.u_link_tx.read_done, "link")
      `XCHECK(dut.u_link_tx.u_fifo.r_empty, "link")
    end
  end

  // hclk domain
  always @(negedge hclk) begin
    if (checking) begin
      `XCHECK(hreadyout, "hclk")
      `XCHECK(hresp, "hclk")
      `XCHECK(irq, "hclk")
      `XCHECK(dut.cfg_req, "hclk")
      `XCHECK(dut.snap_req, "hclk")
    end
  end

  // test outputs, on any clock
  always @(negedge core_clk or negedge link_clk or negedge hclk) begin
    if (checking) begin
      `XCHECK(scan_out, "scan")
    end
  end

`undef XCHECK

  // The bench should also see the block come out of reset, or an idle design
  // that never leaves it would pass the checks above.
  task automatic expect_running();
    if (cmb_ready !== 1'b1) begin
      errors++;
      $display("ERROR %t %s: cmb_ready is %b, not high after the configuration load", $realtime, phase, cmb_ready);
    end
    if (hreadyout !== 1'b1) begin
      errors++;
      $display("ERROR %t %s: hreadyout is %b, not high", $realtime, phase, hreadyout);
    end
    if (tx_data[255:240] !== FILL_HEADER) begin
      errors++;
      $display("ERROR %t %s: tx_data header is %h, not FILL", $realtime, phase, tx_data[255:240]);
    end
  endtask

  // The data path's assertions are disabled by dp_rst_n, itself a flop that
  // is X until the first core_clk edge, so they are held off until it is known.
  initial begin
    $assertoff(0, dut);
    wait (!$isunknown(dut.dp_rst_n));
    @(negedge core_clk);
    $asserton(0, dut);
    $display("%t: assertions on", $realtime);
  end

  // all three resets from an all-X start, then core_rst_n alone
  initial begin
    $timeformat(-9, 3, " ns", 0);
    phase = "all resets";
    #(RESET_LEN);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    hresetn    = 1'b1;
    checking   = 1'b1;
    $display("%t: all resets released, checking for %0.0f ns", $realtime, CHECK_LEN);
    #(CHECK_LEN);
    expect_running();

    // core reset alone, the other domains running
    phase = "core reset";
    core_rst_n = 1'b0;
    $display("%t: core_rst_n asserted", $realtime);
    #(RESET_LEN);
    core_rst_n = 1'b1;
    $display("%t: core_rst_n released, checking for %0.0f ns", $realtime, CHECK_LEN);
    #(CHECK_LEN);
    expect_running();

    checking = 1'b0;
    $display("%0d core-cycle samples, %0d unknown values on %0d signals", samples, errors, seen.num());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
