// CRC-32 over one 240-bit link payload, split into data terms and a state term
module psl_crc32 #(
  parameter int PARTS = 4
) (
  input  logic [239:0]            data,
  input  logic [31:0]             crc,
  output logic [PARTS-1:0][31:0]  data_terms,
  output logic [31:0]             crc_term
);

  // The update is linear, so the next state is crc_term XOR all data terms.
  // Each data term covers one part of the payload (part 0 holds bit 0), so
  // the terms can be registered on their own and each XOR tree stays short.
  // Every output bit is one reduction XOR over a constant mask, which
  // synthesis builds as a balanced tree.
  localparam int PART_BITS = 240 / PARTS;
  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  typedef logic [31:0][239:0] data_mask_t;
  typedef logic [31:0][31:0]  state_mask_t;

  function automatic logic [31:0] shift_in(input logic [31:0] state, input logic in_bit);
    logic feedback;
    feedback = state[31] ^ in_bit;
    shift_in = {state[30:0], 1'b0} ^ (feedback ? POLY : 32'h0);
  endfunction

  function automatic data_mask_t make_data_mask();
    data_mask_t mask;
    logic [31:0] state;
    mask = '0;
    for (int j = 0; j < 240; j++) begin
      state = '0;
      for (int b = 239; b >= 0; b--) begin
        state = shift_in(state, b == j);
      end
      for (int i = 0; i < 32; i++) begin
        mask[i][j] = state[i];
      end
    end
    return mask;
  endfunction

  function automatic state_mask_t make_state_mask();
    state_mask_t mask;
    logic [31:0] state;
    mask = '0;
    for (int j = 0; j < 32; j++) begin
      state = 32'h1 << j;
      for (int b = 0; b < 240; b++) begin
        state = shift_in(state, 1'b0);
      end
      for (int i = 0; i < 32; i++) begin
        mask[i][j] = state[i];
      end
    end
    return mask;
  endfunction

  localparam data_mask_t  DATA_MASK  = make_data_mask();
  localparam state_mask_t STATE_MASK = make_state_mask();

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int p = 0; p < PARTS; p++) begin
        data_terms[p][i] = ^(data[PART_BITS*p +: PART_BITS] & DATA_MASK[i][PART_BITS*p +: PART_BITS]);
      end
      crc_term[i]  = ^(crc & STATE_MASK[i]);
    end
  end

endmodule
