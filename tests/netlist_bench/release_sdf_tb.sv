// hreadyout across the release of hresetn, on the routed cone with annotated cell and wire delays
`timescale 1ns/1ps

module release_sdf_tb;

  localparam real HCLK_PERIOD = 4.0;
  localparam real FIRST_EDGE = 1.3;
  localparam real DRIVE_NS = 0.1;

  // Releases relative to a rising edge of hclk at the port. The flops see
  // that edge some 100 to 150 ps later, so the offsets are dense on both
  // sides of the port edge and of the flops' edge.
  localparam int OFFSETS = 24;
  localparam real OFFSET [OFFSETS] = '{-2.0, -1.5, -1.0, -0.5, -0.3, -0.2, -0.1, -0.05, -0.02, -0.01, -0.005, 0.0,
                                       0.005, 0.01, 0.02, 0.05, 0.1, 0.15, 0.2, 0.3, 0.5, 1.0, 1.5, 1.9};

  logic       hclk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       hresetn = 1'b0;
  logic       hsel = 1'b0;
  logic [1:0] htrans = 2'b00;
  wire        hready;
  wire        hreadyout;

  initial begin
    #(FIRST_EDGE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // hready is the block's own hreadyout, as on a bus with this slave alone
  assign hready = hreadyout;

  organza_psl dut (
    .hclk      (hclk),
    .hready    (hready),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .htrans    (htrans),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .hreadyout (hreadyout)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, what);
  endtask

  // Every change of hreadyout while watched must leave it high.
  bit    watch = 1'b0;
  string phase = "";
  int    falls = 0;
  real   fall_time = 0.0;

  always @(hreadyout) begin
    if (hreadyout !== 1'b1) begin
      falls++;
      fall_time = $realtime;
      if (watch) fail($sformatf("hreadyout %b %s", hreadyout, phase));
    end
  end

  function automatic real next_edge();
    int count;
    count = int'($floor(($realtime - FIRST_EDGE) / HCLK_PERIOD)) + 1;
    return FIRST_EDGE + count * HCLK_PERIOD;
  endfunction

  initial begin
    real edge_time;
    int  passed;

    // power-on: the idle master and eight edges of reset set both flops to 0
    #(8 * HCLK_PERIOD);
    if (hreadyout !== 1'b1) fail($sformatf("hreadyout %b during hresetn after power-on", hreadyout));

    // the sweep: release, eight edges out of reset, assertion in mid-cycle
    passed = 0;
    for (int i = 0; i < OFFSETS; i++) begin
      int errors_before;
      errors_before = errors;
      edge_time = next_edge() + 2 * HCLK_PERIOD;
      phase = $sformatf("after the release at %+0.3f ns from an hclk edge", OFFSET[i]);
      #(edge_time + OFFSET[i] - 1.0 - $realtime);
      if (hreadyout !== 1'b1) fail($sformatf("hreadyout %b before the release at %+0.3f ns", hreadyout, OFFSET[i]));
      watch = 1'b1;
      #(1.0);
      hresetn = 1'b1;
      repeat (8) @(posedge hclk);
      #(HCLK_PERIOD / 2.0);
      phase = $sformatf("at the assertion after the release at %+0.3f ns", OFFSET[i]);
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      watch = 1'b0;
      if (errors == errors_before) passed++;
      $display("release at %+0.3f ns from an hclk edge: %s", OFFSET[i],
               errors == errors_before ? "hreadyout high throughout" : "hreadyout not high");
    end
    $display("releases with hreadyout high throughout: %0d of %0d", passed, OFFSETS);

    // A transfer taken at the first edge after the release must pull
    // hreadyout low until the ready flop is set, which shows that the watch
    // sees a fall of this cone.
    edge_time = next_edge() + 2 * HCLK_PERIOD;
    #(edge_time + 0.5 - $realtime);
    hresetn = 1'b1;
    falls = 0;
    #(DRIVE_NS);
    hsel = 1'b1;
    htrans = 2'b10;
    @(posedge hclk);
    edge_time = $realtime;
    #(DRIVE_NS);
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    if (hreadyout !== 1'b0 || falls != 1 || fall_time < edge_time) begin
      fail("hreadyout did not fall once after the edge that took a transfer in the reset window");
    end else begin
      $display("FIGURE hreadyout_fall_ns %0.3f after the hclk edge at the port", fall_time - edge_time);
    end
    @(posedge hclk);
    if (hreadyout !== 1'b0) fail("hreadyout high at the third edge of a held transfer");
    @(posedge hclk);
    if (hreadyout !== 1'b1) fail("hreadyout low at the fourth edge, where the held transfer ends");
    if (falls != 1) fail($sformatf("%0d falls of hreadyout for one held transfer", falls));

    $display("errors: %0d", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

endmodule
