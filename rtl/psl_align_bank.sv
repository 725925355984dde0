// One alignment bank: a pair word across side-by-side 256x128 macros
module psl_align_bank #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [7:0]       write_row,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  input  logic [7:0]       read_row,
  output logic [WIDTH-1:0] read_data
);

  localparam int MACROS = (WIDTH + 127) / 128;

  logic [128*MACROS-1:0] wide_write;
  logic [128*MACROS-1:0] wide_read;
  logic [7:0]            address;
  logic                  read_late;

  assign wide_write = {{(128 * MACROS - WIDTH){1'b0}}, write_data};
  assign address    = write ? write_row : read_row;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    psl_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (write | read),
      .we    (write),
      .addr  (address),
      .wdata (wide_write[128*m+:128]),
      .rdata (wide_read[128*m+:128])
    );
  end

  // macro output is late in the cycle, so it goes straight into a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_late <= 1'b0;
    end else begin
      read_late <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_late) begin
      read_data <= wide_read[WIDTH-1:0];
    end
  end

`ifndef SYNTHESIS
  // checks apply once the reset has acted, not from the power-up state
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // write and read slots alternate
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write && read));
`endif

endmodule
