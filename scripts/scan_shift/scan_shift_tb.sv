// Scan shift through all 16 chains of the stitched netlist
`timescale 1ns/10ps

module scan_shift_tb;

  // Functional clocks stay low, so each clock controller passes scan_clk
  // alone and its capture window never opens.
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  organza_psl dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .link_clk   (1'b0),
    .link_rst_n (1'b1),
    .hclk       (1'b0),
    .hresetn    (1'b1),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rx_data    ('0),
    .tx_data    (),
    .cmb_valid  (1'b0),
    .cmb_tag    ('0),
    .cmb_sum    ('0),
    .cmb_ready  (),
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      ('0),
    .hburst     ('0),
    .hprot      ('0),
    .hwdata     ('0),
    .hready     (1'b1),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .irq        ()
  );

  // Shift
  // scan_clk runs at 100 MHz. Each cycle scan_out is sampled 1 ns after the
  // falling edge, when the lockup latches have passed their bit, and then the
  // bit for the next rising edge is driven. A trace line holds both, so a
  // chain of N flops shows line c's input at line c + N's output.
  integer cycles;
  integer seed;
  integer trace;
  reg [8*512-1:0] trace_path;
  integer cycle;
  integer chain;
  logic [15:0] observed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1700;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%s", trace_path)) trace_path = "shift_trace.txt";
    trace = $fopen(trace_path, "w");

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #5 scan_clk = 1'b0;
      #1 observed = scan_out;
      for (chain = 0; chain < 16; chain = chain + 1) begin
        scan_in[chain] = $random(seed);
      end
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, observed);
      #4 scan_clk = 1'b1;
    end

    $fclose(trace);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
