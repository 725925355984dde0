// Two-clock FIFO, 64 words of 256 bits, on four 64x64 register files
module psl_async_fifo (
  // write side
  input  logic         wclk,
  input  logic         wrst_n,
  input  logic         w_en,
  input  logic [255:0] w_data,
  output logic         w_full,
  output logic [6:0]   w_level,

  // read side
  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         r_en,
  output logic [255:0] r_data,
  output logic         r_empty
);

  // Pointers are one bit wider than the address. Each side publishes its
  // pointer in Gray code from a flop of its own, so every crossing bit is a
  // plain flop-to-synchronizer path and only one bit changes per step.
  function automatic logic [6:0] to_gray(input logic [6:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    from_gray = value;
  endfunction

  logic [6:0] write_bin;
  logic [6:0] write_gray;
  logic [6:0] read_gray_sync;
  logic [6:0] write_bin_next;
  logic [6:0] read_bin;
  logic [6:0] read_gray;
  logic [6:0] write_gray_sync;
  logic [6:0] read_bin_next;

  // write pointer

  assign write_bin_next = write_bin + 7'd1;

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (w_en) begin
      write_bin  <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
    end
  end

  psl_sync #(
    .WIDTH (7)
  ) u_read_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign w_full  = write_gray == {~read_gray_sync[6:5], read_gray_sync[4:0]};
  assign w_level = write_bin - from_gray(read_gray_sync);

  // read pointer

  assign read_bin_next = read_bin + 7'd1;

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (r_en) begin
      read_bin  <= read_bin_next;
      read_gray <= to_gray(read_bin_next);
    end
  end

  psl_sync #(
    .WIDTH (7)
  ) u_write_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign r_empty = read_gray == write_gray_sync;

  // storage, four macros side by side
  for (genvar m = 0; m < 4; m++) begin : g_bank
    psl_regfile_64x64 u_regfile (
      .wclk  (wclk),
      .we    (w_en),
      .waddr (write_bin[5:0]),
      .wdata (w_data[64*m+63:64*m]),
      .rclk  (rclk),
      .re    (r_en),
      .raddr (read_bin[5:0]),
      .rdata (r_data[64*m+63:64*m])
    );
  end

`ifndef SYNTHESIS
  // overflow and underflow
  assert property (@(posedge wclk) disable iff (!wrst_n) !(w_en && w_full))
    else $error("write into a full FIFO");
  assert property (@(posedge rclk) disable iff (!rrst_n) !(r_en && r_empty))
    else $error("read from an empty FIFO");
`endif

endmodule
