// Static clock select, built from kit cells so that case analysis on the
// select cuts the unused clock. A plain RTL mux is mapped to a glitch-free
// cell that joins both clocks in one term, which no case analysis can cut.
module psl_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
