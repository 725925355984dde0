// Gated macro clock: one edge in each cycle with the enable set, none otherwise
module gated_clock_check #(
  parameter string KIND  = "clock",
  parameter int    INDEX = 0
) (
  input  logic clk,
  input  logic active,
  input  logic enable,
  input  logic gated_clk,
  output int   errors
);

  int edges;
  int edges_before;
  bit enable_sampled;

  initial errors = 0;

  always @(posedge gated_clk) edges++;

  always @(posedge clk) enable_sampled = enable;

  always @(negedge clk) begin
    if (active && (edges - edges_before) != int'(enable_sampled)) begin
      errors++;
      if (errors <= 5) begin
        $display("ERROR %s %0d had %0d edges in a cycle with the enable at %0d", KIND, INDEX, edges - edges_before,
                 enable_sampled);
      end
    end
    edges_before = edges;
  end

endmodule
