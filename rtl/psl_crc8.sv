// CRC-8 tag check: polynomial 0x07, initial value 0, MSB first
module psl_crc8 (
  input  logic [15:0] data,
  output logic [7:0]  crc
);

  always_comb begin
    logic [7:0] state;
    logic       feedback;
    state = '0;
    for (int b = 15; b >= 0; b--) begin
      feedback = state[7] ^ data[b];
      state    = {state[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    crc = state;
  end

endmodule
