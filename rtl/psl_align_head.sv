// Head-chip source: one group per complete local block, GROUPS groups per
// frame. The end-of-frame marker rides on the next frame's first beat when a
// block is ready right after the last row, and goes alone otherwise.
module psl_align_head (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        hold,
  input  logic [7:0]  cfg_groups,

  // oldest local block, ready to be read without a stall
  input  logic        block_ready,
  input  logic [15:0] block_tag,

  // beat
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic        out_sof,
  output logic        out_eof,
  output logic [15:0] out_tag,
  output logic [7:0]  out_check,
  output logic        idle
);

  typedef enum logic [1:0] {
    IDLE,
    ROWS,
    WAIT,
    CLOSE
  } state_t;

  state_t     state;
  logic [3:0] row;
  logic [7:0] groups;
  logic [7:0] sent;
  logic [7:0] check;
  logic       start_group;

  psl_crc8 u_check (
    .data (block_tag),
    .crc  (check)
  );

  assign idle        = (state == IDLE);
  assign start_group = !hold & block_ready & ((state == WAIT) | (((state == IDLE) | (state == CLOSE)) & enable));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      row       <= 4'd0;
      groups    <= 8'd2;
      sent      <= 8'd0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_sof   <= 1'b0;
      out_eof   <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_sof   <= 1'b0;
      out_eof   <= 1'b0;

      if (start_group) begin
        out_valid <= 1'b1;
        out_first <= 1'b1;
        out_sof   <= (state != WAIT);
        out_eof   <= (state == CLOSE);
        row       <= 4'd1;
        state     <= ROWS;
        if (state != WAIT) begin
          groups <= cfg_groups;
          sent   <= 8'd0;
        end
      end else if ((state == ROWS) & !hold) begin
        out_valid <= 1'b1;
        out_last  <= (row == 4'd11);
        row       <= row + 4'd1;
        if (row == 4'd11) begin
          sent  <= sent + 8'd1;
          state <= (sent + 8'd1 == groups) ? CLOSE : WAIT;
        end
      end else if ((state == CLOSE) & !hold) begin
        out_valid <= 1'b1;
        out_eof   <= 1'b1;
        state     <= IDLE;
      end
    end
  end

  // header fields stay with the group
  always_ff @(posedge clk) begin
    if (start_group) begin
      out_tag   <= block_tag;
      out_check <= check;
    end
  end

endmodule
