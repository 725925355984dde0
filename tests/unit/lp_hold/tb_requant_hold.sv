// Requantizer testbench: predicted exponents from a stopped history macro
`timescale 1ns/1ps
module tb_requant_hold;

  localparam int LANES = 6;
  localparam int GROUPS = 3000;
  localparam int LAST_INDEX = 3275;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit   done;

  always #0.452 if (!done) clk = ~clk;

  // design under test
  logic                in_valid = 1'b0;
  logic                in_first = 1'b0;
  logic                in_last = 1'b0;
  logic [15:0]         in_tag = '0;
  logic [40*LANES-1:0] in_sum = '0;
  logic [1:0]          cfg_coef = 2'd0;
  logic [3:0]          cfg_defexp = 4'd6;

  logic                out_valid;
  logic                out_first;
  logic                out_last;
  logic                out_sof;
  logic                out_eof;
  logic                out_ok;
  logic [15:0]         out_tag;
  logic [15:0]         out_flags;
  logic [4*LANES-1:0]  out_exp;
  logic [16*LANES-1:0] out_row;

  psl_requant #(
    .LANES (LANES)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .cfg_coef    (cfg_coef),
    .cfg_defexp  (cfg_defexp),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_sof      (1'b0),
    .in_eof      (1'b0),
    .in_ok       (1'b0),
    .in_tag      (in_tag),
    .in_flags    (16'h0),
    .in_sum      (in_sum),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_sof     (out_sof),
    .out_eof     (out_eof),
    .out_ok      (out_ok),
    .out_tag     (out_tag),
    .out_flags   (out_flags),
    .out_exp     (out_exp),
    .out_row     (out_row)
  );

  int errors;
  int cycle;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  // reference history, -1 where no block has been written
  int history [LANES][LAST_INDEX+1];

  function automatic logic [63:0] row_image(int lane, int row);
    logic [63:0] image;
    for (int n = 0; n < 16; n++) begin
      int index;
      index = 16 * row + n;
      image[4*n +: 4] = (index <= LAST_INDEX && history[lane][index] >= 0) ? 4'(history[lane][index]) : 4'hF;
    end
    return image;
  endfunction

  function automatic int needed_exponent(int value);
    for (int n = 0; n <= 12; n++) begin
      if (value >= -128 * (1 << n) && value <= 127 * (1 << n)) return n;
    end
    return 12;
  endfunction

  // A few rows, so that most reads find a row written by an earlier group.
  // Row 204 also holds the last indices out of range, and 230 is out of
  // range as a whole.
  int rows [8] = '{0, 3, 17, 64, 101, 150, 204, 230};

  // what the bench expects, by beat and by prediction
  logic [4*LANES-1:0] expect_exp [$];
  logic [63:0]        expect_image [$][LANES];
  bit                 expect_from_macro [$];

  // Stimulus is queued and driven at the clock edge, as a flop would. Inputs
  // from a task that waits on the edge can reach the design after its flops
  // in Verilator, and the requantizer's assertions then see the mix.
  typedef struct {
    bit                  valid;
    bit                  first;
    bit                  last;
    bit [15:0]           tag;
    bit [40*LANES-1:0]   sum;
    bit                  set_cfg;
    bit [3:0]            defexp;
    bit [1:0]            coef;
  } item_t;

  item_t stimulus [$];

  always @(posedge clk) begin
    item_t item;
    item = '{default: '0};
    if (rst_n && stimulus.size() > 0) item = stimulus.pop_front();
    in_valid <= item.valid;
    in_first <= item.first;
    in_last  <= item.last;
    in_tag   <= item.tag;
    in_sum   <= item.sum;
    if (item.set_cfg) begin
      cfg_defexp <= item.defexp;
      cfg_coef   <= item.coef;
    end
  end

  task automatic beat(bit first, bit last, bit [15:0] tag, logic [40*LANES-1:0] sum, logic [4*LANES-1:0] exps);
    item_t item;
    item = '{default: '0};
    item.valid = 1'b1;
    item.first = first;
    item.last  = last;
    item.tag   = tag;
    item.sum   = sum;
    stimulus.push_back(item);
    expect_exp.push_back(exps);
  endtask

  task automatic idle(int count);
    item_t item;
    item = '{default: '0};
    repeat (count) stimulus.push_back(item);
  endtask

  int defexp = 6;

  task automatic configure(bit [3:0] value, bit [1:0] coef);
    item_t item;
    item = '{default: '0};
    item.set_cfg = 1'b1;
    item.defexp  = value;
    item.coef    = coef;
    stimulus.push_back(item);
    defexp = (value > 12) ? 12 : int'(value);
  endtask

  // one group: each lane's values need the exponent chosen for it
  task automatic group(int index, int gap_within);
    int                  beats;
    int                  target [LANES];
    int                  peak [LANES];
    int                  row;
    logic [4*LANES-1:0]  exps;
    logic [63:0]         images [LANES];
    logic [40*LANES-1:0] sums [12];

    beats = $urandom_range(12, 3);
    row = index / 16;
    for (int k = 0; k < LANES; k++) begin
      target[k] = $urandom_range(12, 0);
      peak[k] = 0;
      if (index <= LAST_INDEX && history[k][index] >= 0) begin
        exps[4*k +: 4] = 4'(history[k][index]);
      end else begin
        exps[4*k +: 4] = 4'(defexp);
      end
      images[k] = row_image(k, row);
    end
    for (int b = 0; b < beats; b++) begin
      for (int k = 0; k < LANES; k++) begin
        for (int c = 0; c < 2; c++) begin
          int value;
          if (b == beats - 1 && c == 0 && $urandom_range(1, 0) == 1) begin
            value = -128 * (1 << target[k]);
          end else if (b == beats - 1 && c == 0) begin
            value = 127 * (1 << target[k]);
          end else begin
            value = int'($urandom_range(255 * (1 << target[k]), 0)) - 128 * (1 << target[k]);
          end
          if (needed_exponent(value) > peak[k]) peak[k] = needed_exponent(value);
          sums[b][40*k + 20*(1-c) +: 20] = 20'(value);
        end
      end
    end
    expect_image.push_back(images);
    expect_from_macro.push_back(index <= LAST_INDEX && row <= 204);
    for (int b = 0; b < beats; b++) begin
      beat(b == 0, b == beats - 1, {4'($urandom), 12'(index)}, sums[b], exps);
      if (b < beats - 1 && gap_within > 0 && $urandom_range(3, 0) == 0) idle($urandom_range(gap_within, 1));
    end
    if (index <= LAST_INDEX) begin
      for (int k = 0; k < LANES; k++) history[k][index] = peak[k];
    end
  endtask

  // exponents at the output
  int beats_checked;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expect_exp.size() == 0) begin
        fail("output beat with none expected");
      end else begin
        beats_checked++;
        if (out_exp !== expect_exp[0]) begin
          fail($sformatf("exponents %h, expected %h (tag %h)", out_exp, expect_exp[0], out_tag));
        end
        void'(expect_exp.pop_front());
      end
    end
  end

  // The lanes decode the macro output in the cycle after the header, most
  // often with the macro clock stopped. Every nibble of the row is checked,
  // because the row also goes back to the macro through the write buffer.
  int predictions;
  int from_macro;
  int from_macro_stopped;

  logic [63:0] lane_rdata [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_probe
    assign lane_rdata[k] = u_dut.g_lane[k].u_lane.ram_rdata;
  end

  always @(posedge clk) begin
    if (rst_n && u_dut.predict) begin
      if (expect_image.size() == 0) begin
        fail("prediction with none expected");
      end else begin
        predictions++;
        if (expect_from_macro[0] && !u_dut.predict_from_buffer && u_dut.predict_row_written) begin
          from_macro++;
          if (!u_dut.ram_ce) from_macro_stopped++;
          for (int k = 0; k < LANES; k++) begin
            if (lane_rdata[k] !== expect_image[0][k]) begin
              fail($sformatf("lane %0d history row %h, expected %h", k, lane_rdata[k], expect_image[0][k]));
            end
          end
        end
        void'(expect_image.pop_front());
        void'(expect_from_macro.pop_front());
      end
    end
  end

  // history clock edges against the enable
  int gated_edges;
  int edges_before;
  bit enable_before;

  always @(posedge u_dut.g_lane[0].u_lane.u_history.gated_clk) gated_edges++;

  always @(posedge clk) enable_before = u_dut.ram_ce;

  always @(negedge clk) begin
    if (rst_n && (gated_edges - edges_before) != int'(enable_before)) begin
      fail($sformatf("history clock had %0d edges with the enable at %0d", gated_edges - edges_before, enable_before));
    end
    edges_before = gated_edges;
  end

  // stimulus
  initial begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i <= LAST_INDEX; i++) history[k][i] = -1;
    end
    idle(2);
    for (int g = 0; g < GROUPS; g++) begin
      int row;
      int index;
      if (g % 500 == 499) configure(4'($urandom), 2'($urandom));
      row = rows[$urandom_range(7, 0)];
      index = 16 * row + $urandom_range(15, 0);
      group(index, (g % 3 == 0) ? 4 : 0);
      idle($urandom_range(6, 0));
    end
    idle(20);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (stimulus.size() == 0);
    done = 1'b1;
    $display("predictions %0d, %0d from the macro, %0d of them with its clock stopped", predictions, from_macro,
             from_macro_stopped);
    $display("beats checked %0d", beats_checked);
    if (errors == 0 && expect_exp.size() == 0 && from_macro_stopped > 1000 && beats_checked > 10000) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("watchdog: no end after 200 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
