// Alignment bank testbench: read words taken from stopped macros
`timescale 1ns/1ps
module tb_align_hold;

  localparam int WIDTH = 384;
  localparam int MACROS = (WIDTH + 127) / 128;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit   done;

  always #0.452 if (!done) clk = ~clk;

  // design under test
  logic             write = 1'b0;
  logic [7:0]       write_row = '0;
  logic [WIDTH-1:0] write_data = '0;
  logic             read = 1'b0;
  logic [7:0]       read_row = '0;
  logic [WIDTH-1:0] read_data;

  psl_align_bank #(
    .WIDTH (WIDTH)
  ) u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .write       (write),
    .write_row   (write_row),
    .write_data  (write_data),
    .read        (read),
    .read_row    (read_row),
    .read_data   (read_data)
  );

  int errors;
  int cycle;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = $urandom;
    return word;
  endfunction

  // reference contents
  logic [WIDTH-1:0] image [256];
  bit               written [256];
  int               written_rows [$];

  // expected read data by the cycle in which it must show
  logic [WIDTH-1:0] expect_data [int];
  bit               expect_held [int];
  logic [WIDTH-1:0] last_data;
  bit               last_valid;

  // counts
  int reads_checked;
  int reads_held;
  int longest_idle;
  int idle_run;

  // Stimulus and checks. A read driven now is compared three edges later,
  // after read_data has loaded the macro output in the cycle after the read.
  int  idle_left;
  bit  read_then_idle;
  int  op;

  always @(posedge clk) begin
    int               row;
    bit               idle_now;
    logic [WIDTH-1:0] word;

    cycle <= cycle + 1;
    if (rst_n) begin
      if (expect_data.exists(cycle)) begin
        reads_checked++;
        if (expect_held[cycle]) reads_held++;
        if (read_data !== expect_data[cycle]) begin
          fail($sformatf("read data %h..., expected %h...", read_data[WIDTH-1 -: 32], expect_data[cycle][WIDTH-1 -: 32]));
        end
        last_data = expect_data[cycle];
        last_valid = 1'b1;
        expect_data.delete(cycle);
      end else if (last_valid && read_data !== last_data) begin
        fail("read data changed without a read");
      end
    end

    // idle runs
    idle_now = rst_n && !write && !read;
    idle_run = idle_now ? idle_run + 1 : 0;
    if (idle_run > longest_idle) longest_idle = idle_run;

    write <= 1'b0;
    read  <= 1'b0;
    if (cycle == 4) rst_n <= 1'b1;
    if (rst_n && cycle < CYCLES) begin
      if (idle_left > 0) begin
        idle_left--;
      end else begin
        op = $urandom_range(99, 0);
        if (written_rows.size() < 8 || op < 30) begin
          row = $urandom_range(255, 0);
          word = random_word();
          write_row  <= 8'(row);
          write_data <= word;
          write      <= 1'b1;
          if (!written[row]) written_rows.push_back(row);
          written[row] = 1'b1;
          image[row] = word;
        end else if (op < 85) begin
          // read, most often followed by idle cycles
          row = written_rows[$urandom_range(written_rows.size() - 1, 0)];
          read_row <= 8'(row);
          read     <= 1'b1;
          read_then_idle = op < 70;
          expect_data[cycle + 3] = image[row];
          expect_held[cycle + 3] = read_then_idle;
          if (read_then_idle) idle_left = $urandom_range(8, 1);
        end else begin
          idle_left = $urandom_range(3, 0);
        end
      end
    end
  end

  // macro clock edges against the enable
  int gated_edges [MACROS];
  int stopped_cycles;

  for (genvar m = 0; m < MACROS; m++) begin : g_count
    always @(posedge u_bank.g_macro[m].u_sram.gated_clk) gated_edges[m]++;
  end

  bit enable_before;
  int edges_before [MACROS];

  always @(negedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (rst_n && (gated_edges[m] - edges_before[m]) != int'(enable_before)) begin
        fail($sformatf("macro %0d had %0d clock edges with the enable at %0d", m, gated_edges[m] - edges_before[m],
                       enable_before));
      end
      edges_before[m] = gated_edges[m];
    end
    if (rst_n && !enable_before) stopped_cycles++;
    enable_before = write | read;
  end

  initial begin
    wait (cycle == CYCLES + 10);
    done = 1'b1;
    $display("reads checked %0d, %0d of them taken with the macro clock stopped", reads_checked, reads_held);
    $display("cycles with the macro clock stopped %0d, longest run %0d", stopped_cycles, longest_idle);
    if (errors == 0 && expect_data.size() == 0 && reads_held > 2000 && longest_idle >= 8) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("watchdog: no end after 100 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
