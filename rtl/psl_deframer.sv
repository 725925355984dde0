// Link deframer: reads the RX FIFO, checks words and frames, and hands
// DATA payloads and frame ends to the unpacker as items. The CRC data terms
// of a DATA word are registered and folded into the state one cycle later.
module psl_deframer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_rst_n,

  // RX FIFO read side
  input  logic [255:0] fifo_data,
  input  logic         fifo_empty,
  output logic         fifo_read,

  // items to the unpacker
  output logic         item_valid,
  output logic         item_end,
  output logic         item_sof,
  output logic         item_ok,
  output logic [3:0]   item_count,
  output logic [239:0] item_units,
  input  logic         item_take,

  output logic         ev_rx_frame
);

  localparam logic [3:0] TYPE_FILL = 4'h0;
  localparam logic [3:0] TYPE_SOF  = 4'h5;
  localparam logic [3:0] TYPE_DATA = 4'hA;
  localparam logic [3:0] TYPE_EOF  = 4'hF;

  // word header check
  logic [3:0] head_type;
  logic [3:0] head_check;
  logic [3:0] head_zero;
  logic [3:0] head_count;
  logic       head_known;
  logic       head_good;

  assign head_type  = fifo_data[255:252];
  assign head_check = fifo_data[251:248];
  assign head_zero  = fifo_data[247:244];
  assign head_count = fifo_data[243:240];
  assign head_known = (head_type == TYPE_FILL) || (head_type == TYPE_SOF) ||
                      (head_type == TYPE_DATA) || (head_type == TYPE_EOF);
  assign head_good  = head_known && (head_check == ~head_type) && (head_zero == 4'h0) &&
                      ((head_type == TYPE_DATA) ? (head_count != 4'h0) : (head_count == 4'h0));

  // read stage and word stage
  logic         read_pending;
  logic         word_valid;
  logic         word_sof;
  logic         word_data;
  logic         word_eof;
  logic         word_invalid;
  logic [3:0]   word_count;
  logic [239:0] word_payload;
  logic         word_load;
  logic         word_advance;
  logic         word_produces;
  logic         item_free;
  logic         running;

  assign running   = rst_n && fifo_rst_n;
  assign item_free = !item_valid || item_take;
  assign fifo_read = running && !fifo_empty && (!read_pending || word_load);
  assign word_load = read_pending && (!word_valid || word_advance);

  always_ff @(posedge clk) begin
    if (!running) begin
      read_pending <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      read_pending <= fifo_read || (read_pending && !word_load);
      if (word_load) begin
        word_valid <= 1'b1;
      end else if (word_advance) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word_sof     <= head_good && (head_type == TYPE_SOF);
      word_data    <= head_good && (head_type == TYPE_DATA);
      word_eof     <= head_good && (head_type == TYPE_EOF);
      word_invalid <= !head_good;
      word_count   <= head_count;
      word_payload <= fifo_data[239:0];
    end
  end

  // CRC-32, data term registered
  logic [31:0]      crc;
  logic [31:0]      crc_now;
  logic [3:0][31:0] data_terms;
  logic [3:0][31:0] data_terms_q;
  logic [31:0]      crc_term;
  logic             data_term_valid;

  psl_crc32 #(
    .PARTS (4)
  ) u_crc (
    .data       (word_payload),
    .crc        (crc),
    .data_terms (data_terms),
    .crc_term   (crc_term)
  );

  assign crc_now = data_term_valid ?
                   (crc_term ^ data_terms_q[0] ^ data_terms_q[1] ^ data_terms_q[2] ^ data_terms_q[3]) :
                   crc;

  // frame state
  logic frame_open;
  logic frame_bad;
  logic sof_pending;
  logic crc_match;
  logic item_ok_q;
  logic item_check;
  logic flush_end;

  assign word_produces = frame_open && (word_sof || word_data || word_eof);
  assign word_advance  = running && word_valid && (!word_produces || item_free);
  assign flush_end     = rst_n && !fifo_rst_n && frame_open && item_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open      <= 1'b0;
      frame_bad       <= 1'b0;
      sof_pending     <= 1'b0;
      data_term_valid <= 1'b0;
      crc             <= '1;
      ev_rx_frame     <= 1'b0;
    end else begin
      data_term_valid <= word_advance && word_data && frame_open;
      crc             <= crc_now;
      ev_rx_frame     <= word_advance && word_eof && frame_open;
      if (flush_end) begin
        frame_open <= 1'b0;
      end else if (word_advance) begin
        if (word_sof) begin
          frame_open      <= 1'b1;
          frame_bad       <= 1'b0;
          sof_pending     <= 1'b1;
          data_term_valid <= 1'b0;
          crc             <= '1;
        end else if (word_data && frame_open) begin
          sof_pending <= 1'b0;
        end else if (word_eof) begin
          frame_open <= 1'b0;
        end else if (word_invalid) begin
          frame_bad <= 1'b1;
        end
      end
    end
  end

  // no load enable, to keep the XOR trees one gate shorter
  always_ff @(posedge clk) begin
    data_terms_q <= data_terms;
  end

  // item register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_check <= 1'b0;
    end else begin
      item_check <= (word_advance && word_produces && word_eof);
      if (flush_end || (word_advance && word_produces)) begin
        item_valid <= 1'b1;
      end else if (item_take) begin
        item_valid <= 1'b0;
      end
    end
  end

  // The EOF goes out as an end item at once. Its last DATA word's terms are
  // folded in the same edge, so the CRC register is final in the next cycle,
  // when the compare is made and kept. The unpacker reads item_ok no earlier.
  assign crc_match = item_units[239:208] == ~crc;
  assign item_ok   = item_ok_q && (!item_check || crc_match);

  // An SOF inside a frame cuts it, and a flush closes it, as a failed end.
  always_ff @(posedge clk) begin
    if (flush_end || (word_advance && word_produces)) begin
      item_end   <= flush_end || !word_data;
      item_sof   <= sof_pending;
      item_ok_q  <= !flush_end && word_eof && !frame_bad;
      item_count <= word_count;
      item_units <= word_payload;
    end else if (item_check) begin
      item_ok_q <= item_ok;
    end
  end

endmodule
