// Clock combiner for two gated clocks that are never open together, kept as
// one kit cell so that synthesis does not merge it with the mode select
module psl_occ_clock_or (
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  OR2x2_ASAP7_75t_R u_or (
    .A (clk0),
    .B (clk1),
    .Y (clk_out)
  );

endmodule
