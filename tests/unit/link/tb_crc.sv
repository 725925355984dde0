// CRC-32 and CRC-8 against the reference vectors
module tb_crc;

  logic [255:0] lines [2048];
  logic [23:0]  tag_lines [256];
  logic [239:0] data;
  logic [31:0]  state;
  logic [2:0][31:0] data_terms;
  logic [31:0]  crc_term;
  logic [15:0]  tag;
  logic [7:0]   tag_check;
  int           errors;
  int           frames;

  psl_crc32 #(
    .PARTS (3)
  ) u_crc32 (
    .data            (data),
    .crc             (state),
    .data_terms      (data_terms),
    .crc_term        (crc_term)
  );

  psl_crc8 u_crc8 (
    .data (tag),
    .crc  (tag_check)
  );

  initial begin
    int index;
    int words;
    for (int i = 0; i < 2048; i++) begin
      lines[i] = 'x;
    end
    $readmemh("crc32.hex", lines);
    $readmemh("crc8.hex", tag_lines);
    errors = 0;
    frames = 0;
    index  = 0;
    while (frames < 40) begin
      words = int'(lines[index]);
      index++;
      state = '1;
      for (int w = 0; w < words; w++) begin
        data = lines[index][239:0];
        index++;
        #1;
        state = crc_term ^ data_terms[0] ^ data_terms[1] ^ data_terms[2];
      end
      #1;
      if (~state != lines[index][31:0]) begin
        $display("crc32 frame %0d: got %08x, expected %08x", frames, ~state, lines[index][31:0]);
        errors++;
      end
      index++;
      frames++;
    end
    for (int t = 0; t < 256; t++) begin
      tag = tag_lines[t][23:8];
      #1;
      if (tag_check != tag_lines[t][7:0]) begin
        $display("crc8 tag %04x: got %02x, expected %02x", tag, tag_check, tag_lines[t][7:0]);
        errors++;
      end
    end
    $display("crc32 frames %0d, crc8 tags 256, errors %0d", frames, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
