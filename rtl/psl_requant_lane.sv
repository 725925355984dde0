// Requantizer lane: one lane's exponent history, error feedback and true exponent.
// The predicted exponent is decoded straight from the macro's read data, because the
// error of row 0 feeds row 1 in the very next cycle. Everything else from the macro
// passes through a register first.
module psl_requant_lane (
  input  logic        clk,

  // input beat
  input  logic        beat_valid,
  input  logic        beat_row,
  input  logic        beat_first,
  input  logic [39:0] beat_sum,

  // prediction, in the cycle after the header
  input  logic        predict,
  input  logic [3:0]  predict_nibble,
  input  logic        predict_from_buffer,
  input  logic        predict_row_unwritten,
  input  logic        predict_default,
  input  logic [3:0]  default_exponent,

  // error feedback and output
  input  logic [1:0]  coef,
  input  logic        loop_row,
  input  logic        quant_row,

  // history update
  input  logic        build,
  input  logic [3:0]  build_nibble,
  input  logic        ram_ce,
  input  logic        ram_we,
  input  logic [7:0]  ram_addr,

  output logic [15:0] out_row,
  output logic [3:0]  out_exp
);

  localparam logic [3:0] UNWRITTEN = 4'hF;

  // range of each value for exponents 0 to 12
  logic [12:0] fits_i;
  logic [12:0] fits_q;
  logic [12:0] fits_all;

  always_comb begin
    for (int n = 0; n <= 12; n++) begin
      logic signed [19:0] lowest;
      logic signed [19:0] highest;

      lowest = 20'sh80000 >>> (12 - n);
      highest = 20'sd127 <<< n;
      fits_i[n] = ($signed(beat_sum[39:20]) >= lowest) && ($signed(beat_sum[39:20]) <= highest);
      fits_q[n] = ($signed(beat_sum[19:0]) >= lowest) && ($signed(beat_sum[19:0]) <= highest);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_row) begin
      fits_all <= beat_first ? (fits_i & fits_q) : (fits_all & fits_i & fits_q);
    end
  end

  // loop inputs
  logic [19:0] sum_i;
  logic [19:0] sum_q;
  logic [7:0]  sum_i_high_next;
  logic [7:0]  sum_q_high_next;
  logic        sum_i_high_top;
  logic        sum_q_high_top;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      sum_i <= beat_sum[39:20];
      sum_q <= beat_sum[19:0];
      sum_i_high_next <= beat_sum[39:32] + 8'd1;
      sum_q_high_next <= beat_sum[19:12] + 8'd1;
      sum_i_high_top <= (beat_sum[39:32] == 8'h7F);
      sum_q_high_top <= (beat_sum[19:12] == 8'h7F);
    end
  end

  // history macro
  logic [63:0] ram_rdata;
  logic [63:0] buffer_data;

  psl_sram_256x64 u_history (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (buffer_data),
    .rdata (ram_rdata)
  );

  // prediction
  logic [63:0] read_row;
  logic [63:0] read_row_next;
  logic [3:0]  read_nibble;
  logic [3:0]  predicted;
  logic [3:0]  exponent;

  always_comb begin
    if (predict_from_buffer) begin
      read_row_next = buffer_data;
    end else if (predict_row_unwritten) begin
      read_row_next = {16{UNWRITTEN}};
    end else begin
      read_row_next = ram_rdata;
    end
  end

  always_comb begin
    if (predict_from_buffer) begin
      read_nibble = buffer_data[4*predict_nibble +: 4];
    end else if (predict_row_unwritten) begin
      read_nibble = UNWRITTEN;
    end else begin
      read_nibble = ram_rdata[4*predict_nibble +: 4];
    end

    if (predict_default || read_nibble == UNWRITTEN) begin
      predicted = default_exponent;
    end else if (read_nibble > 4'd12) begin
      predicted = 4'd12;
    end else begin
      predicted = read_nibble;
    end
  end

  always_ff @(posedge clk) begin
    if (predict) begin
      read_row <= read_row_next;
      exponent <= predicted;
    end
  end

  // Feedback taps, each a coefficient tap ANDed with the bits below the step.
  // They are cleared for row 0 and set from the prediction for the rows after it,
  // so the loop sees only registered selects.
  logic [11:0] tap_0;
  logic [11:0] tap_1;
  logic [11:0] tap_2;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      tap_0 <= '0;
      tap_1 <= '0;
      tap_2 <= '0;
    end else if (predict) begin
      for (int b = 0; b < 12; b++) begin
        tap_0[b] <= (coef == 2'd3) && (4'(b) < predicted);
        tap_1[b] <= (coef == 2'd2) && (4'(b + 1) < predicted);
        tap_2[b] <= (coef == 2'd1) && (4'(b + 2) < predicted);
      end
    end
  end

  // error feedback loop, one row a cycle
  logic [19:0] value_i;
  logic [19:0] value_q;
  logic [19:0] value_i_next;
  logic [19:0] value_q_next;

  psl_requant_loop u_loop_i (
    .sum           (sum_i),
    .sum_high_next (sum_i_high_next),
    .sum_high_top  (sum_i_high_top),
    .value         (value_i[11:0]),
    .tap_0         (tap_0),
    .tap_1         (tap_1),
    .tap_2         (tap_2),
    .value_next    (value_i_next)
  );

  psl_requant_loop u_loop_q (
    .sum           (sum_q),
    .sum_high_next (sum_q_high_next),
    .sum_high_top  (sum_q_high_top),
    .value         (value_q[11:0]),
    .tap_0         (tap_0),
    .tap_1         (tap_1),
    .tap_2         (tap_2),
    .value_next    (value_q_next)
  );

  always_ff @(posedge clk) begin
    if (loop_row) begin
      value_i <= value_i_next;
      value_q <= value_q_next;
    end
  end

  // quantization
  logic [7:0] mantissa_i;
  logic [7:0] mantissa_q;

  always_comb begin
    logic signed [19:0] shifted_i;
    logic signed [19:0] shifted_q;

    shifted_i = $signed(value_i) >>> exponent;
    shifted_q = $signed(value_q) >>> exponent;
    if (shifted_i > 20'sd127) begin
      mantissa_i = 8'h7F;
    end else if (shifted_i < -20'sd128) begin
      mantissa_i = 8'h80;
    end else begin
      mantissa_i = shifted_i[7:0];
    end
    if (shifted_q > 20'sd127) begin
      mantissa_q = 8'h7F;
    end else if (shifted_q < -20'sd128) begin
      mantissa_q = 8'h80;
    end else begin
      mantissa_q = shifted_q[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (quant_row) begin
      out_row <= {mantissa_i, mantissa_q};
      out_exp <= exponent;
    end
  end

  // True exponent and write buffer. The row read at the header already holds every
  // earlier write, through the buffer, and no other write can come between that read
  // and this one, so the new row is built from it.
  logic [3:0] true_exponent;

  always_comb begin
    true_exponent = 4'd12;
    for (int n = 12; n >= 0; n--) begin
      if (fits_all[n]) begin
        true_exponent = 4'(n);
      end
    end
  end

  // row to write back: the row read at the header with this block's nibble
  always_ff @(posedge clk) begin
    if (build) begin
      for (int n = 0; n < 16; n++) begin
        if (4'(n) == build_nibble) begin
          buffer_data[4*n +: 4] <= true_exponent;
        end else begin
          buffer_data[4*n +: 4] <= read_row[4*n +: 4];
        end
      end
    end
  end

endmodule
