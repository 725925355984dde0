// Capture protocol on the routed clock controllers with annotated cell and wire delays
`timescale 1ns/1ps

module occ_sdf_tb;

  localparam real CORE_PERIOD = 0.904224;
  localparam real LINK_PERIOD = 1.280;
  localparam real HCLK_PERIOD = 4.0;
  localparam real SCAN_PERIOD = 10.0;

  // A phase at an output may differ from the same phase at the clock port by
  // the difference of the rise and fall delays on its way. 30 ps covers SS
  // and FF with room, and a cut pulse is far shorter.
  localparam real TOLERANCE = 0.030;

  localparam int CAPTURES = 64;
  localparam int PHASE_BINS = 8;

  // clocks and tester pins
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire  core_out;
  wire  link_out;
  wire  hclk_out;

  initial begin
    #0.123;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.457;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #1.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  organza_psl dut (
    .core_clk     (core_clk),
    .hclk         (hclk),
    .link_clk     (link_clk),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .core_clk_out (core_out),
    .link_clk_out (link_out),
    .hclk_out     (hclk_out)
  );

  logic armed = 1'b0;

  occ_pulse_monitor #(
    .FUNC_PERIOD (CORE_PERIOD),
    .SCAN_PERIOD (SCAN_PERIOD),
    .TOLERANCE   (TOLERANCE)
  ) u_core_monitor (
    .armed     (armed),
    .test_mode (test_mode),
    .func_clk  (core_clk),
    .clk_out   (core_out)
  );

  occ_pulse_monitor #(
    .FUNC_PERIOD (LINK_PERIOD),
    .SCAN_PERIOD (SCAN_PERIOD),
    .TOLERANCE   (TOLERANCE)
  ) u_link_monitor (
    .armed     (armed),
    .test_mode (test_mode),
    .func_clk  (link_clk),
    .clk_out   (link_out)
  );

  occ_pulse_monitor #(
    .FUNC_PERIOD (HCLK_PERIOD),
    .SCAN_PERIOD (SCAN_PERIOD),
    .TOLERANCE   (TOLERANCE)
  ) u_hclk_monitor (
    .armed     (armed),
    .test_mode (test_mode),
    .func_clk  (hclk),
    .clk_out   (hclk_out)
  );

  int errors = 0;

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0.3f ns: %s", $realtime, what);
    end
  endtask

  // tester steps
  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2.0);
  endtask

  // Phase of the moment the scan leg closes, in bins of a functional period
  int core_bins [PHASE_BINS];
  int link_bins [PHASE_BINS];
  realtime core_last_rise = 0.0;
  realtime link_last_rise = 0.0;

  always @(posedge core_clk) core_last_rise = $realtime;
  always @(posedge link_clk) link_last_rise = $realtime;

  task automatic mark_phase(input realtime now);
    core_bins[int'($floor((now - core_last_rise) / CORE_PERIOD * PHASE_BINS)) % PHASE_BINS]++;
    link_bins[int'($floor((now - link_last_rise) / LINK_PERIOD * PHASE_BINS)) % PHASE_BINS]++;
  endtask

  // scan_en from its pin to each scan gate and scan leg latch
  realtime scan_en_change = 0.0;
  real     scan_en_delay_max = 0.0;

  always @(scan_en) scan_en_change = $realtime;

  always @(dut.\u_core_occ.u_scan_gate.u_icg .ENA or dut.\u_link_occ.u_scan_gate.u_icg .ENA
           or dut.\u_core_occ.scan_open$_DLATCH_N_ .D or dut.\u_link_occ.scan_open$_DLATCH_N_ .D) begin
    if (armed && test_mode && $realtime - scan_en_change > scan_en_delay_max) begin
      scan_en_delay_max = $realtime - scan_en_change;
    end
  end

  real core_latency_max = 0.0;
  real link_latency_max = 0.0;

  // One capture as the tester runs it. scan_en falls `offset` ns after the
  // rise of the last shift pulse, and rises the same time after the rise of
  // the capture pulse. One scan_clk cycle stays empty between the two pulses.
  task automatic capture(input real offset, input real lead);
    int      core_before;
    int      link_before;
    int      hclk_before;
    int      scan_before;
    realtime last_shift_rise;
    realtime leg_closed;
    realtime capture_rise;

    core_before = u_core_monitor.func_pulses;
    link_before = u_link_monitor.func_pulses;
    scan_before = u_core_monitor.scan_pulses;
    #(lead);
    repeat (3) begin
      scan_pulse();
    end

    last_shift_rise = $realtime;
    scan_clk = 1'b1;
    if (offset < SCAN_PERIOD / 2.0) begin
      #(offset);
      scan_en = 1'b0;
      #(SCAN_PERIOD / 2.0 - offset);
      scan_clk = 1'b0;
      leg_closed = $realtime;
      mark_phase(leg_closed);
      #(SCAN_PERIOD / 2.0);
    end else begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(offset - SCAN_PERIOD / 2.0);
      scan_en = 1'b0;
      leg_closed = $realtime;
      mark_phase(leg_closed);
      #(SCAN_PERIOD - offset);
    end

    // empty cycle
    #(SCAN_PERIOD);

    hclk_before = u_hclk_monitor.scan_pulses;
    capture_rise = $realtime;
    scan_clk = 1'b1;
    if (offset < SCAN_PERIOD / 2.0) begin
      #(offset);
      scan_en = 1'b1;
      #(SCAN_PERIOD / 2.0 - offset);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end else begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(offset - SCAN_PERIOD / 2.0);
      scan_en = 1'b1;
      #(SCAN_PERIOD - offset);
    end
    check(u_hclk_monitor.scan_pulses - hclk_before == 1,
          $sformatf("hclk: %0d scan pulses for the capture pulse", u_hclk_monitor.scan_pulses - hclk_before));
    repeat (2) begin
      scan_pulse();
    end

    check(u_core_monitor.func_pulses - core_before == 2,
          $sformatf("core: %0d functional pulses in a capture (offset %0.1f)", u_core_monitor.func_pulses - core_before, offset));
    check(u_link_monitor.func_pulses - link_before == 2,
          $sformatf("link: %0d functional pulses in a capture (offset %0.1f)", u_link_monitor.func_pulses - link_before, offset));
    check(u_core_monitor.scan_pulses - scan_before == 6, "core: shift pulses lost or added around the capture");
    check(u_link_monitor.scan_pulses - scan_before == 6, "link: shift pulses lost or added around the capture");
    check(u_core_monitor.first_func_rise > leg_closed, "core: functional pulse before the scan leg closed");
    check(u_link_monitor.first_func_rise > leg_closed, "link: functional pulse before the scan leg closed");
    check(u_core_monitor.last_func_fall < capture_rise, "core: functional pulses not done before the capture pulse");
    check(u_link_monitor.last_func_fall < capture_rise, "link: functional pulses not done before the capture pulse");
    check(u_core_monitor.last_pair_gap > CORE_PERIOD - TOLERANCE && u_core_monitor.last_pair_gap < CORE_PERIOD + TOLERANCE,
          $sformatf("core: functional pulses %0.3f ns apart", u_core_monitor.last_pair_gap));
    check(u_link_monitor.last_pair_gap > LINK_PERIOD - TOLERANCE && u_link_monitor.last_pair_gap < LINK_PERIOD + TOLERANCE,
          $sformatf("link: functional pulses %0.3f ns apart", u_link_monitor.last_pair_gap));
    if (u_core_monitor.last_func_fall - leg_closed > core_latency_max) begin
      core_latency_max = u_core_monitor.last_func_fall - leg_closed;
    end
    if (u_link_monitor.last_func_fall - leg_closed > link_latency_max) begin
      link_latency_max = u_link_monitor.last_func_fall - leg_closed;
    end
  endtask

  // watchdog
  initial begin
    #100us;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin : main
    real   offsets [4];
    int    covered;
    string histogram;

    offsets[0] = 0.5;
    offsets[1] = 4.0;
    offsets[2] = 6.0;
    offsets[3] = 8.0;
    // A tester that moves scan_en 0.1 ns before a rise of scan_clk, which
    // the protocol does not allow. Every layout's scan_en tree is slower than
    // that, so the change misses the rise.
    if ($test$plusargs("late_scan_en")) begin
      offsets[3] = 9.9;
    end

    // functional mode, with the scan inputs moving
    #5;
    armed = 1'b1;
    repeat (10) begin
      scan_en = ~scan_en;
      #3.7;
      scan_pulse();
    end
    scan_en = 1'b0;
    #20;
    check(u_core_monitor.func_mode_pulses > 50, "core: functional mode not checked");
    check(u_link_monitor.func_mode_pulses > 50, "link: functional mode not checked");
    check(u_hclk_monitor.func_mode_pulses > 10, "hclk: functional mode not checked");
    check(u_core_monitor.insertion > 0.010, $sformatf("core: %0.3f ns from port to output, no delays annotated", u_core_monitor.insertion));
    check(u_link_monitor.insertion > 0.010, $sformatf("link: %0.3f ns from port to output, no delays annotated", u_link_monitor.insertion));

    // Test mode is entered with scan_en high and scan_clk low. The
    // controllers' flops have no reset and clear within a few functional
    // cycles.
    armed = 1'b0;
    scan_en = 1'b1;
    #10;
    test_mode = 1'b1;
    #20;
    armed = 1'b1;
    repeat (8) begin
      scan_pulse();
    end
    check(u_core_monitor.func_pulses == 0, "core: functional pulse in shift");
    check(u_link_monitor.func_pulses == 0, "link: functional pulse in shift");
    check(u_core_monitor.scan_pulses == 8, $sformatf("core: %0d of 8 shift pulses", u_core_monitor.scan_pulses));
    check(u_link_monitor.scan_pulses == 8, $sformatf("link: %0d of 8 shift pulses", u_link_monitor.scan_pulses));

    // captures, each from its own phase of the functional clocks
    for (int index = 0; index < CAPTURES; index++) begin
      capture(offsets[index % 4], (index * 0.1137) - $floor(index * 0.1137 / 3.0) * 3.0);
    end

    check(u_core_monitor.func_pulses == 2 * CAPTURES, $sformatf("core: %0d functional pulses in %0d captures", u_core_monitor.func_pulses, CAPTURES));
    check(u_link_monitor.func_pulses == 2 * CAPTURES, $sformatf("link: %0d functional pulses in %0d captures", u_link_monitor.func_pulses, CAPTURES));
    check(u_hclk_monitor.func_pulses == 0, "hclk: functional pulse in test mode");
    check(u_core_monitor.bad == 0, $sformatf("core: %0d partial pulses or unknown levels", u_core_monitor.bad));
    check(u_link_monitor.bad == 0, $sformatf("link: %0d partial pulses or unknown levels", u_link_monitor.bad));
    check(u_hclk_monitor.bad == 0, $sformatf("hclk: %0d partial pulses or unknown levels", u_hclk_monitor.bad));
    covered = 0;
    foreach (core_bins[bin]) begin
      covered += (core_bins[bin] > 0) + (link_bins[bin] > 0);
    end
    check(covered == 2 * PHASE_BINS, $sformatf("%0d of %0d phase bins reached", covered, 2 * PHASE_BINS));

    $display("core: %0d scan and %0d functional pulses, port to output %0.3f ns, high %0.3f to %0.3f ns, narrowest low %0.3f ns, leg closed to last fall %0.3f ns at most",
             u_core_monitor.scan_pulses, u_core_monitor.func_pulses, u_core_monitor.insertion,
             u_core_monitor.min_high, u_core_monitor.max_high, u_core_monitor.min_low, core_latency_max);
    $display("link: %0d scan and %0d functional pulses, port to output %0.3f ns, high %0.3f to %0.3f ns, narrowest low %0.3f ns, leg closed to last fall %0.3f ns at most",
             u_link_monitor.scan_pulses, u_link_monitor.func_pulses, u_link_monitor.insertion,
             u_link_monitor.min_high, u_link_monitor.max_high, u_link_monitor.min_low, link_latency_max);
    $display("hclk: %0d scan pulses in test mode", u_hclk_monitor.scan_pulses);
    $display("scan_en: %0.3f ns at most from its pin to a scan gate or latch", scan_en_delay_max);
    histogram = "";
    foreach (core_bins[bin]) begin
      histogram = {histogram, $sformatf(" %0d/%0d", core_bins[bin], link_bins[bin])};
    end
    $display("phase bins (core/link captures in each eighth of a period):%s", histogram);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule

// Pulse classifier for one clock output
// In test mode every high phase must be a whole scan_clk or functional high
// phase and no low phase may be shorter than the functional one, each within
// TOLERANCE. In functional mode the output follows its clock.
module occ_pulse_monitor #(
  parameter real FUNC_PERIOD = 0.904224,
  parameter real SCAN_PERIOD = 10.0,
  parameter real TOLERANCE = 0.030
) (
  input logic armed,
  input logic test_mode,
  input logic func_clk,
  input wire  clk_out
);

  localparam real FUNC_HALF = FUNC_PERIOD / 2.0;
  localparam real SCAN_HALF = SCAN_PERIOD / 2.0;

  realtime rise_time = 0.0;
  realtime fall_time = 0.0;
  realtime port_rise = 0.0;
  realtime first_func_rise = 0.0;
  realtime last_func_rise = 0.0;
  realtime last_func_fall = 0.0;
  realtime last_pair_gap = 0.0;
  real     insertion = 0.0;
  real     min_high = 1.0e9;
  real     max_high = 0.0;
  real     min_low = 1.0e9;
  int      scan_pulses = 0;
  int      func_pulses = 0;
  int      func_mode_pulses = 0;
  int      bad = 0;

  always @(posedge func_clk) begin
    port_rise = $realtime;
  end

  always @(clk_out) begin
    if (armed && clk_out !== 1'b0 && clk_out !== 1'b1) begin
      bad++;
      $display("ERROR %0.3f ns: %m output is %b", $realtime, clk_out);
    end
  end

  always @(posedge clk_out) begin
    real low;
    low = $realtime - fall_time;
    if (armed && test_mode) begin
      if (low < min_low) begin
        min_low = low;
      end
      if (low < FUNC_HALF - TOLERANCE) begin
        bad++;
        $display("ERROR %0.3f ns: %m low phase of %0.3f ns", $realtime, low);
      end
    end
    if (armed && !test_mode) begin
      insertion = $realtime - port_rise;
    end
    rise_time = $realtime;
  end

  always @(negedge clk_out) begin
    real high;
    high = $realtime - rise_time;
    if (armed && test_mode) begin
      if (high > SCAN_HALF - TOLERANCE && high < SCAN_HALF + TOLERANCE) begin
        scan_pulses++;
      end else if (high > FUNC_HALF - TOLERANCE && high < FUNC_HALF + TOLERANCE) begin
        if (func_pulses % 2 == 0) begin
          first_func_rise = rise_time;
        end else begin
          last_pair_gap = rise_time - last_func_rise;
        end
        func_pulses++;
        last_func_rise = rise_time;
        last_func_fall = $realtime;
      end else begin
        bad++;
        $display("ERROR %0.3f ns: %m partial pulse of %0.3f ns", $realtime, high);
      end
    end
    if (armed && !test_mode) begin
      func_mode_pulses++;
      if (high < FUNC_HALF - TOLERANCE || high > FUNC_HALF + TOLERANCE) begin
        bad++;
        $display("ERROR %0.3f ns: %m functional high phase of %0.3f ns", $realtime, high);
      end
    end
    if (armed && (high < min_high)) begin
      min_high = high;
    end
    if (armed && (high > max_high) && high < SCAN_HALF - TOLERANCE) begin
      max_high = high;
    end
    fall_time = $realtime;
  end

endmodule
