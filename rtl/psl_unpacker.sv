// Unpacker: turns the deframer's DATA units into group beats. Units are
// appended behind the ones held and every beat takes its units from the
// front, so a beat can leave in the same cycle in which a word arrives. An
// end item waits until the held units can give no further beat, then a cut
// group is completed with zero rows and the eof marker follows.
module psl_unpacker #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // items from the deframer
  input  logic                 item_valid,
  input  logic                 item_end,
  input  logic                 item_sof,
  input  logic                 item_ok,
  input  logic [3:0]           item_count,
  input  logic [239:0]         item_units,
  output logic                 item_take,

  // group stream
  output logic                 up_valid,
  output logic                 up_first,
  output logic                 up_last,
  output logic                 up_sof,
  output logic                 up_eof,
  output logic                 up_ok,
  output logic [15:0]          up_tag,
  output logic [15:0]          up_flags,
  output logic [4*LANES-1:0]   up_exp,
  output logic [16*LANES-1:0]  up_row,
  input  logic                 up_hold,

  output logic                 ev_crc_error
);

  localparam int EXP_UNITS = (LANES + 3) / 4;
  localparam int HEAD      = 2 + EXP_UNITS;
  localparam int FIRST     = HEAD + LANES;
  localparam int WORD      = 15;
  localparam int SLOTS     = FIRST - 1 + WORD;

  logic [15:0] held [SLOTS];
  logic [4:0]  count;
  logic [3:0]  row;
  logic        closing;
  logic        close_ok;
  logic        sof_next;

  // beat from the front of the held units
  logic [4:0] need;
  logic       emit_data;
  logic       emit_zero;
  logic       emit_marker;
  logic [4:0] used;
  logic [4:0] left;
  logic [3:0] row_next;
  logic [4:0] need_next;

  assign need        = (row == 4'd0) ? 5'(FIRST) : 5'(LANES);
  assign emit_zero   = !up_hold && closing && (row != 4'd0);
  assign emit_marker = !up_hold && closing && (row == 4'd0);
  assign emit_data   = !up_hold && !closing && (count >= need);
  assign used        = emit_data ? need : 5'd0;
  assign left        = emit_marker ? 5'd0 : count - used;

  always_comb begin
    row_next = row;
    if (emit_data || emit_zero) begin
      row_next = (row == 4'd11) ? 4'd0 : row + 4'd1;
    end
  end

  assign need_next = (row_next == 4'd0) ? 5'(FIRST) : 5'(LANES);

  // items: a word needs room behind the units left, an end needs the units
  // left to be too few for another beat
  logic take_data;
  logic take_end;

  assign take_data = !up_hold && item_valid && !item_end && (!closing || emit_marker) &&
                     (left <= 5'(SLOTS - WORD));
  assign take_end  = !up_hold && item_valid && item_end && !closing && (left < need_next);
  assign item_take = take_data || take_end;

  // shift out and append
  logic [15:0] word_unit [WORD];
  logic [15:0] held_next [SLOTS];

  for (genvar u = 0; u < WORD; u++) begin : g_word_unit
    assign word_unit[u] = item_units[239-16*u -: 16];
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      held_next[s] = held[s];
      if (emit_data && (row == 4'd0) && (s + FIRST < SLOTS)) begin
        held_next[s] = held[s + FIRST];
      end else if (emit_data && (row != 4'd0) && (s + LANES < SLOTS)) begin
        held_next[s] = held[s + LANES];
      end
      // Units beyond the word's count land behind the new count, where they
      // are never read and are overwritten by the next word.
      for (int c = 0; c <= SLOTS - WORD; c++) begin
        if (take_data && (left == 5'(c)) && (s >= c) && (s - c < WORD)) begin
          held_next[s] = word_unit[s - c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    held <= held_next;
  end

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      row      <= '0;
      closing  <= 1'b0;
      close_ok <= 1'b0;
      sof_next <= 1'b0;
    end else begin
      count <= left + (take_data ? 5'(item_count) : 5'd0);
      row   <= row_next;
      if (take_end) begin
        closing  <= 1'b1;
        close_ok <= item_ok && (row_next == 4'd0) && (left == 5'd0);
      end else if (emit_marker) begin
        closing <= 1'b0;
      end
      if (take_data && item_sof) begin
        sof_next <= 1'b1;
      end else if (emit_data && (row == 4'd0)) begin
        sof_next <= 1'b0;
      end
    end
  end

  // Output beat. up_hold is known only in its own cycle, so a beat already
  // in the output register is hidden while up_hold is high and stays there
  // until it can be taken.
  logic beat_valid;

  assign up_valid = beat_valid && !up_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      up_first     <= 1'b0;
      up_last      <= 1'b0;
      up_sof       <= 1'b0;
      up_eof       <= 1'b0;
      up_ok        <= 1'b0;
      ev_crc_error <= 1'b0;
    end else begin
      ev_crc_error <= emit_marker && !close_ok;
      if (!up_hold) begin
        beat_valid <= emit_data || emit_zero || emit_marker;
        up_first   <= emit_data && (row == 4'd0);
        up_last    <= (emit_data || emit_zero) && (row == 4'd11);
        up_sof     <= emit_data && (row == 4'd0) && sof_next;
        up_eof     <= emit_marker;
        up_ok      <= emit_marker && close_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_data && (row == 4'd0)) begin
      up_tag   <= held[0];
      up_flags <= held[1];
      for (int k = 0; k < LANES; k++) begin
        up_exp[4*k +: 4] <= held[2 + k / 4][15 - 4 * (k % 4) -: 4];
      end
    end
    if (emit_data || emit_zero) begin
      for (int k = 0; k < LANES; k++) begin
        if (emit_zero) begin
          up_row[16*k +: 16] <= '0;
        end else if (row == 4'd0) begin
          up_row[16*k +: 16] <= held[HEAD + k];
        end else begin
          up_row[16*k +: 16] <= held[k];
        end
      end
    end
  end

endmodule
