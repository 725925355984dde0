// On-chip clock controller for one functional clock
//
// In functional mode the functional clock passes straight through. In test mode
// scan_clk passes through a clock gate that latches scan_en while scan_clk is
// low, and when that gate has closed on a falling scan_en we synchronize the
// fall into the functional clock and open a second gate for exactly two
// functional pulses. The two gates are never open together, so an OR joins them.
module psl_occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  // scan leg
  // Both gates keep their test enable low, because in shift only the scan leg
  // may pulse.
  logic scan_gated;

  psl_clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (scan_en),
    .test_enable (1'b0),
    .gclk        (scan_gated)
  );

  // This latch holds the same value as the scan gate's own latch. It is low
  // only once the scan leg has closed, that is after the last scan pulse has
  // ended, so the functional pulses never overlap a scan pulse.
  logic scan_open;

  always_latch begin
    if (!scan_clk) begin
      scan_open = scan_en;
    end
  end

  // capture window
  // The flops have no reset. A few functional cycles in shift (scan_en high)
  // clear them.
  //
  // The second pulse ends at most 6.5 functional periods after the scan leg
  // closes (3 to synchronize, 1 to start, 2 pulses and a high phase), which is
  // 8.3 ns at link_clk. The capture pulse of scan_clk and the next rise of
  // scan_en must wait at least that long. When scan_en falls within one
  // scan_clk period of the last shift pulse, leaving one scan_clk cycle empty
  // before the capture pulse is enough.
  logic       scan_closed_sync;
  logic       scan_closed_q;
  logic [1:0] window;
  logic       func_enable;

  psl_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (func_clk),
    .rst_n (1'b1),
    .d     (~scan_open),
    .q     (scan_closed_sync)
  );

  always_ff @(posedge func_clk) begin
    scan_closed_q <= scan_closed_sync;
    window        <= {window[0], scan_closed_sync & ~scan_closed_q};
  end

  assign func_enable = |window;

  // functional leg
  logic func_gated;

  psl_clock_gate u_func_gate (
    .clk         (func_clk),
    .enable      (func_enable),
    .test_enable (1'b0),
    .gclk        (func_gated)
  );

  // output
  logic test_clk;

  psl_occ_clock_or u_join (
    .clk0    (scan_gated),
    .clk1    (func_gated),
    .clk_out (test_clk)
  );

  psl_clock_mux u_mode_mux (
    .clk0    (func_clk),
    .clk1    (test_clk),
    .sel     (test_mode),
    .clk_out (clk_out)
  );

endmodule
