// Reset synchronizer: asserts at once, releases after two clock edges
module psl_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester drives the reset directly in scan shift and capture. The
  // bypass is built from kit cells so that it stays one select, which the
  // constant test_mode of functional mode cuts.
  INVx1_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (stage2),
    .A2 (test_mode_n),
    .B1 (rst_in_n),
    .B2 (test_mode),
    .Y  (rst_out_n)
  );

endmodule
