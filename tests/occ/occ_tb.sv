// Clock controller testbench: pulse counts and widths at clk_out for core_clk and link_clk
`timescale 1ns/1ps

module occ_tb;

  localparam real CORE_HALF = 0.452;
  localparam real LINK_HALF = 0.640;
  localparam real SCAN_HALF = 5.0;

  // clocks
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_out;
  logic link_out;

  initial begin
    #($urandom_range(0, 903) * 0.001);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(0, 1279) * 0.001);
    forever #(LINK_HALF) link_clk = ~link_clk;
  end

  psl_occ u_core_occ (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_out)
  );

  psl_occ u_link_occ (
    .func_clk  (link_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (link_out)
  );

  logic armed = 1'b0;

  occ_checker #(
    .FUNC_HALF (CORE_HALF),
    .SCAN_HALF (SCAN_HALF)
  ) u_core_check (
    .armed     (armed),
    .test_mode (test_mode),
    .func_clk  (core_clk),
    .clk_out   (core_out)
  );

  occ_checker #(
    .FUNC_HALF (LINK_HALF),
    .SCAN_HALF (SCAN_HALF)
  ) u_link_check (
    .armed     (armed),
    .test_mode (test_mode),
    .func_clk  (link_clk),
    .clk_out   (link_out)
  );

  int errors = 0;

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  // expected scan pulses: every scan_clk rise with scan_en high in test mode
  int expected_scan = 0;

  always @(posedge scan_clk) begin
    if (armed && test_mode && scan_en) begin
      expected_scan++;
    end
  end

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(SCAN_HALF);
  endtask

  // One capture: shift pulses, scan_en falls `offset` ns after the rising or
  // falling edge of the last shift pulse, the capture pulse of scan_clk, and
  // scan_en rises `offset` ns after the same edge of the capture pulse. With
  // `running` scan_clk keeps toggling through the capture.
  task automatic capture(input logic on_fall, input real offset, input logic running);
    int      core_before;
    int      link_before;
    realtime last_shift_rise;
    realtime capture_rise;

    core_before = u_core_check.func_pulses;
    link_before = u_link_check.func_pulses;
    repeat (3) begin
      scan_pulse();
    end

    last_shift_rise = $realtime;
    scan_clk = 1'b1;
    if (!on_fall) begin
      #(offset);
      scan_en = 1'b0;
      #(SCAN_HALF - offset);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end else begin
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(offset);
      scan_en = 1'b0;
      #(SCAN_HALF - offset);
    end

    // The tester leaves one scan_clk cycle empty before the capture pulse.
    if (running) begin
      repeat (3) begin
        scan_pulse();
      end
    end else begin
      #(2.0 * SCAN_HALF);
    end

    capture_rise = $realtime;
    scan_clk = 1'b1;
    if (!on_fall) begin
      #(offset);
      scan_en = 1'b1;
      #(SCAN_HALF - offset);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end else begin
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(offset);
      scan_en = 1'b1;
      #(SCAN_HALF - offset);
    end
    repeat (2) begin
      scan_pulse();
    end

    check(u_core_check.func_pulses - core_before == 2,
          $sformatf("core: %0d functional pulses in capture (fall %0d, offset %0.1f, running %0d)",
                    u_core_check.func_pulses - core_before, on_fall, offset, running));
    check(u_link_check.func_pulses - link_before == 2,
          $sformatf("link: %0d functional pulses in capture (fall %0d, offset %0.1f, running %0d)",
                    u_link_check.func_pulses - link_before, on_fall, offset, running));
    check(u_core_check.first_func_rise > last_shift_rise + SCAN_HALF, "core: functional pulse before the scan leg closed");
    check(u_link_check.first_func_rise > last_shift_rise + SCAN_HALF, "link: functional pulse before the scan leg closed");
    if (!running) begin
      check(u_core_check.last_func_fall < capture_rise, "core: functional pulses not done before the capture pulse");
      check(u_link_check.last_func_fall < capture_rise, "link: functional pulses not done before the capture pulse");
    end
    check(u_core_check.last_pair_gap > 2.0 * CORE_HALF - 0.0015 && u_core_check.last_pair_gap < 2.0 * CORE_HALF + 0.0015,
          $sformatf("core: functional pulses %0.3f ns apart", u_core_check.last_pair_gap));
    check(u_link_check.last_pair_gap > 2.0 * LINK_HALF - 0.0015 && u_link_check.last_pair_gap < 2.0 * LINK_HALF + 0.0015,
          $sformatf("link: functional pulses %0.3f ns apart", u_link_check.last_pair_gap));
  endtask

  // watchdog
  initial begin
    #200us;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin : main
    real offsets [3];
    int  seed;

    offsets[0] = 0.5;
    offsets[1] = 4.0;
    offsets[2] = 4.9;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // functional mode, with the scan inputs moving
    #3;
    armed = 1'b1;
    repeat (20) begin
      scan_en = 1'($urandom);
      #($urandom_range(100, 9900) * 0.001);
      scan_pulse();
    end
    scan_en = 1'b0;
    #20;
    check(u_core_check.func_mode_checks > 50, "core: functional mode not checked");
    check(u_link_check.func_mode_checks > 50, "link: functional mode not checked");

    // Enter shift with scan_clk stopped. The controller's flops need a few
    // functional cycles in shift to clear.
    armed = 1'b0;
    scan_en = 1'b1;
    #20;
    test_mode = 1'b1;
    #20;
    armed = 1'b1;
    repeat (10) begin
      scan_pulse();
    end
    check(u_core_check.func_pulses == 0, "core: functional pulse in shift");
    check(u_link_check.func_pulses == 0, "link: functional pulse in shift");

    // captures
    for (int running = 0; running < 2; running++) begin
      for (int on_fall = 0; on_fall < 2; on_fall++) begin
        foreach (offsets[i]) begin
          capture(1'(on_fall), offsets[i], 1'(running));
        end
      end
    end
    repeat (5) begin
      scan_pulse();
    end

    check(u_core_check.func_pulses == 24, $sformatf("core: %0d functional pulses in 12 captures", u_core_check.func_pulses));
    check(u_link_check.func_pulses == 24, $sformatf("link: %0d functional pulses in 12 captures", u_link_check.func_pulses));
    check(u_core_check.scan_pulses == expected_scan,
          $sformatf("core: %0d scan pulses, expected %0d", u_core_check.scan_pulses, expected_scan));
    check(u_link_check.scan_pulses == expected_scan,
          $sformatf("link: %0d scan pulses, expected %0d", u_link_check.scan_pulses, expected_scan));
    check(u_core_check.bad == 0, $sformatf("core: %0d bad pulses or levels", u_core_check.bad));
    check(u_link_check.bad == 0, $sformatf("link: %0d bad pulses or levels", u_link_check.bad));
    $display("core: %0d scan and %0d functional pulses, narrowest high %0.3f ns, low %0.3f ns",
             u_core_check.scan_pulses, u_core_check.func_pulses, u_core_check.min_high, u_core_check.min_low);
    $display("link: %0d scan and %0d functional pulses, narrowest high %0.3f ns, low %0.3f ns",
             u_link_check.scan_pulses, u_link_check.func_pulses, u_link_check.min_high, u_link_check.min_low);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule

// Pulse classifier for one controller output
// In test mode every high pulse must be a whole scan_clk or functional high
// phase, and no low phase may be shorter than the functional one.
module occ_checker #(
  parameter real FUNC_HALF = 0.452,
  parameter real SCAN_HALF = 5.0
) (
  input logic armed,
  input logic test_mode,
  input logic func_clk,
  input logic clk_out
);

  localparam real TOLERANCE = 0.0015;

  realtime rise_time = 0.0;
  realtime fall_time = 0.0;
  realtime first_func_rise = 0.0;
  realtime last_func_rise = 0.0;
  realtime last_func_fall = 0.0;
  realtime last_pair_gap = 0.0;
  real     min_high = 1.0e9;
  real     min_low = 1.0e9;
  int      scan_pulses = 0;
  int      func_pulses = 0;
  int      func_mode_checks = 0;
  int      bad = 0;

  always @(posedge clk_out) begin
    real low;
    low = $realtime - fall_time;
    if (armed && test_mode) begin
      if (low < min_low) begin
        min_low = low;
      end
      if (low < FUNC_HALF - TOLERANCE) begin
        bad++;
        $display("ERROR %0t: low phase of %0.3f ns", $realtime, low);
      end
    end
    rise_time = $realtime;
  end

  always @(negedge clk_out) begin
    real high;
    high = $realtime - rise_time;
    if (armed && test_mode) begin
      if (high < min_high) begin
        min_high = high;
      end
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
        $display("ERROR %0t: partial pulse of %0.3f ns", $realtime, high);
      end
    end
    fall_time = $realtime;
  end

  // functional mode: clk_out follows func_clk
  always @(func_clk) begin
    #0.01;
    if (armed && !test_mode) begin
      func_mode_checks++;
      if (clk_out !== func_clk) begin
        bad++;
        $display("ERROR %0t: clk_out differs from func_clk in functional mode", $realtime);
      end
    end
  end

endmodule
