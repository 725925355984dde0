// Error feedback step: coefficient select, add and saturate in one cycle.
// The upper eight bits of the sum arrive with their increment and an overflow flag
// made a cycle earlier, so the loop holds only the 12-bit add and two selects.
module psl_requant_loop (
  input  logic [19:0] sum,
  input  logic [7:0]  sum_high_next,
  input  logic        sum_high_top,
  input  logic [11:0] value,
  input  logic [11:0] tap_0,
  input  logic [11:0] tap_1,
  input  logic [11:0] tap_2,
  output logic [19:0] value_next
);

  localparam logic [19:0] MAX_SUM = 20'h7FFFF;

  // kept error below the step, shifted by the coefficient
  logic [11:0] feedback;
  logic [12:0] low_total;
  logic [7:0]  high_total;

  assign feedback = (value & tap_0) | ({1'b0, value[11:1]} & tap_1) | ({2'b0, value[11:2]} & tap_2);

  // the feedback is never negative, so only the top can overflow
  assign low_total = {1'b0, sum[11:0]} + {1'b0, feedback};
  assign high_total = low_total[12] ? sum_high_next : sum[19:12];
  assign value_next = (low_total[12] && sum_high_top) ? MAX_SUM : {high_total, low_total[11:0]};

endmodule
