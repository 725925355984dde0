// link_rst_n alone in mid-frame, on the routed block with annotated cell and wire delays
`timescale 1ns/1ps

`ifndef PSL_LANES
`define PSL_LANES 6
`endif

module flush_sdf_tb;

  localparam int LANES = `PSL_LANES;
  localparam int HEADER_UNITS = 2 + (LANES + 3) / 4;
  localparam int GROUP_UNITS = HEADER_UNITS + 12 * LANES;

  // core_clk runs at 904 ps, 0.2 ps short of its nominal period, so that it
  // lines up with link_clk every 144.64 ns (160 and 113 cycles). Every trial
  // starts on such a boundary and differs from the others in the flush alone.
  localparam real CORE_PERIOD = 0.904;
  localparam real LINK_PERIOD = 1.280;
  localparam real HCLK_PERIOD = 4.0;
  localparam real COMMON_PERIOD = 144.64;
  localparam real CORE_FIRST = 0.5;
  localparam real LINK_FIRST = 0.37;
  localparam real HCLK_FIRST = 1.3;

  // Inputs change at the port budgets of the constraints after their clock
  // edge: rx_data 832 ps, the AHB inputs 2 ns.
  localparam real RX_DRIVE = 0.832;
  localparam real AHB_DRIVE = 2.0;

  localparam real RESET_NS = 64.0;
  localparam real NEXT_AFTER_RELEASE = 40.0;
  localparam real FORWARD_LIMIT = 400.0;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_SNAPSHOT = 12'h010;
  localparam logic [11:0] A_FRAMES = 12'h014;
  localparam logic [11:0] A_ERRORS = 12'h018;

  localparam logic [255:0] FILL_WORD = {16'h0F00, 240'h0};

  typedef logic [16*GROUP_UNITS-1:0] group_t;

  // sweep, from plusargs
  int  points = 48;
  int  cycles = 4;
  int  flush_cycle = 44;
  int  word_gap = 1;
  int  cut_groups = 6;
  int  next_groups = 3;

  // ports
  logic         link_clk = 1'b0;
  logic         link_rst_n = 1'b0;
  logic [255:0] rx_data = FILL_WORD;
  wire  [255:0] tx_data;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;
  wire          cmb_ready;
  wire  [15:0]  scan_out;

  initial begin
    #(CORE_FIRST);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(LINK_FIRST);
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD / 2.0);
      link_clk = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  initial begin
    #(HCLK_FIRST);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  assign hready = hreadyout;

  organza_psl dut (
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .rx_data    (rx_data),
    .tx_data    (tx_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmb_valid  (1'b0),
    .cmb_tag    (16'h0000),
    .cmb_sum    (256'h0),
    .cmb_ready  (cmb_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'd2),
    .hburst     (3'd0),
    .hprot      (4'b0011),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_clk   (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  int errors = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 60) $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  logic [31:0] random_state = 32'h2F6E_91C5;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // link arithmetic

  function automatic logic [255:0] make_word(input logic [3:0] kind, input logic [3:0] count,
                                             input logic [239:0] payload);
    return {kind, ~kind, 4'h0, count, payload};
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] crc_in, input logic [239:0] payload);
    logic [31:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 239; i >= 0; i--) begin
      feedback = crc[31] ^ payload[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc ^= 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8(input logic [15:0] tag);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[7] ^ tag[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc ^= 8'h07;
    end
    return crc;
  endfunction

  // Block indices above 3,275 always predict DEFEXP (6 after reset), so an
  // upstream group with exponent 6 on every lane and no local block leaves
  // with its own mantissas, flag bit 0 set. Every group of the run has its
  // own tag.
  int     group_count = 0;
  group_t sent_group [int];

  function automatic logic [15:0] tag_of(input int number);
    return {4'(number / 820), 12'(3276 + number % 820)};
  endfunction

  function automatic group_t make_group(input int number);
    group_t group;
    logic [15:0] tag;
    tag = tag_of(number);
    group = '0;
    group[0 +: 16] = tag;
    group[16 +: 16] = {crc8(tag), 8'h00};
    for (int lane = 0; lane < LANES; lane++) begin
      group[32 + 16 * (lane / 4) + 12 - 4 * (lane % 4) +: 4] = 4'd6;
    end
    for (int unit = HEADER_UNITS; unit < GROUP_UNITS; unit++) begin
      logic [31:0] bits;
      bits = random_word();
      group[16 * unit +: 16] = bits[15:0];
    end
    return group;
  endfunction

  function automatic group_t expected_group(input group_t sent);
    group_t group;
    group = sent;
    group[16] = 1'b1;
    return group;
  endfunction

  // upstream chip
  logic [255:0] rx_queue [$];

  always @(posedge link_clk) begin
    #(RX_DRIVE);
    rx_data = (rx_queue.size() > 0) ? rx_queue.pop_front() : FILL_WORD;
  end

  // RX frame of n new groups
  function automatic int send_frame(input int n);
    logic [239:0] payload;
    logic [31:0]  crc;
    group_t       groups [];
    int           first;
    int           units;
    int           unit;

    first = group_count;
    groups = new[n];
    for (int g = 0; g < n; g++) begin
      groups[g] = make_group(group_count);
      sent_group[int'(tag_of(group_count))] = groups[g];
      group_count++;
    end

    rx_queue.push_back(make_word(4'h5, 4'h0, '0));
    crc = 32'hFFFF_FFFF;
    units = n * GROUP_UNITS;
    unit = 0;
    while (unit < units) begin
      int count;
      count = (units - unit >= 15) ? 15 : units - unit;
      payload = '0;
      for (int j = 0; j < count; j++) begin
        payload[239 - 16 * j -: 16] = groups[unit / GROUP_UNITS][16 * (unit % GROUP_UNITS) +: 16];
        unit++;
      end
      crc = crc32_word(crc, payload);
      rx_queue.push_back(make_word(4'hA, 4'(count), payload));
      repeat (word_gap) rx_queue.push_back(FILL_WORD);
    end
    rx_queue.push_back(make_word(4'hF, 4'h0, {~crc, 208'h0}));
    return first;
  endfunction

  // downstream receiver
  localparam int GOOD = 0;
  localparam int FAILED = 1;
  localparam int BAD = 2;
  localparam int CUT = 3;

  typedef struct {
    int  status;
    int  first;
    int  count;
    int  leftover;
  } tx_frame_t;

  tx_frame_t   tx_frames [$];
  group_t      tx_groups [$];
  bit          tx_open = 1'b0;
  bit          tx_invalid = 1'b0;
  logic [31:0] tx_crc;
  group_t      tx_group;
  int          tx_units = 0;
  int          tx_first = 0;
  int          orphan_words = 0;

  function automatic string status_name(input int status);
    case (status)
      GOOD: return "good";
      FAILED: return "failed";
      BAD: return "bad";
      default: return "cut";
    endcase
  endfunction

  function automatic void tx_close(input int status);
    tx_frame_t frame;
    frame.status = status;
    frame.first = tx_first;
    frame.count = tx_groups.size() - tx_first;
    frame.leftover = tx_units;
    tx_frames.push_back(frame);
    tx_open = 1'b0;
  endfunction

  always @(posedge link_clk) begin
    logic [255:0] word;
    logic [3:0]   kind;
    int           count;
    bit           valid;
    word = tx_data;
    kind = word[255:252];
    count = int'(word[243:240]);
    valid = !$isunknown(word) && word[251:248] == ~kind && word[247:244] == 4'h0
            && (kind == 4'h0 || kind == 4'h5 || kind == 4'hA || kind == 4'hF)
            && ((kind == 4'hA) ? (count != 0) : (count == 0));
    if (!valid) begin
      if (tx_open) tx_invalid = 1'b1;
    end else if (kind == 4'h5) begin
      if (tx_open) tx_close(CUT);
      tx_open = 1'b1;
      tx_invalid = 1'b0;
      tx_crc = 32'hFFFF_FFFF;
      tx_units = 0;
      tx_first = tx_groups.size();
    end else if (kind == 4'hA || kind == 4'hF) begin
      if (!tx_open) begin
        orphan_words++;
      end else if (kind == 4'hA) begin
        tx_crc = crc32_word(tx_crc, word[239:0]);
        for (int j = 0; j < count; j++) begin
          tx_group[16 * tx_units +: 16] = word[239 - 16 * j -: 16];
          tx_units++;
          if (tx_units == GROUP_UNITS) begin
            tx_groups.push_back(tx_group);
            tx_units = 0;
          end
        end
      end else if (tx_invalid || tx_units != 0) begin
        tx_close(BAD);
      end else if (word[239:208] == ~tx_crc) begin
        tx_close(GOOD);
      end else if (word[239:208] == tx_crc) begin
        tx_close(FAILED);
      end else begin
        tx_close(BAD);
      end
    end
  end

  // AHB-Lite master, single transfers
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge hclk);
    #(AHB_DRIVE);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    do @(posedge hclk); while (hready !== 1'b1);
    #(AHB_DRIVE);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    do @(posedge hclk); while (hready !== 1'b1);
    read_data = hrdata;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, '0, data);
  endtask

  // snapshot and counters
  task automatic snapshot(output logic [31:0] frames, output logic [31:0] crc_errors);
    logic [31:0] data;
    ahb_transfer(1'b1, A_SNAPSHOT, 32'h1, data);
    for (int i = 0; i < 100; i++) begin
      ahb_read(A_SNAPSHOT, data);
      if (data[0] === 1'b0) break;
      if (i == 99) fail("SNAPSHOT stays busy");
    end
    ahb_read(A_FRAMES, frames);
    ahb_read(A_ERRORS, crc_errors);
  endtask

  // next common-period boundary
  function automatic real next_start();
    real count;
    count = $ceil(($realtime + 10.0 - CORE_FIRST) / COMMON_PERIOD);
    return CORE_FIRST + count * COMMON_PERIOD;
  endfunction

  function automatic int number_of_tag(input int tag, input int first, input int last);
    for (int n = first; n <= last; n++) begin
      if (int'(tag_of(n)) == tag) return n;
    end
    return -1;
  endfunction

  // TX frames closed since frame `from`
  function automatic string judge(input int from, input int cut_first, input int cut_count,
                                  input int next_first, input int next_count);
    string problems;
    int    holding_next;
    problems = "";
    holding_next = 0;
    for (int f = from; f < tx_frames.size(); f++) begin
      tx_frame_t frame;
      bit has_cut;
      bit has_next;
      bit has_other;
      frame = tx_frames[f];
      has_cut = 1'b0;
      has_next = 1'b0;
      has_other = 1'b0;
      for (int g = frame.first; g < frame.first + frame.count; g++) begin
        int number;
        number = number_of_tag(int'(tx_groups[g][15:0]), cut_first, next_first + next_count - 1);
        if (number >= next_first) has_next = 1'b1;
        else if (number >= cut_first && number < cut_first + cut_count) has_cut = 1'b1;
        else has_other = 1'b1;
      end
      if (has_cut && frame.status == GOOD) begin
        problems = {problems, $sformatf("; cut frame left as a good TX frame of %0d groups", frame.count)};
      end
      if (has_cut && has_next) problems = {problems, "; cut and next frame merged in one TX frame"};
      if (has_other && frame.status == GOOD) begin
        problems = {problems, $sformatf("; good TX frame of %0d groups with unknown tags", frame.count)};
      end
      if (has_next) begin
        holding_next++;
        if (frame.status != GOOD || frame.count != next_count || frame.leftover != 0) begin
          problems = {problems, $sformatf("; next frame left as a %s TX frame of %0d groups (%0d sent), %0d units over",
                                          status_name(frame.status), frame.count, next_count, frame.leftover)};
        end else begin
          for (int g = 0; g < next_count; g++) begin
            if (tx_groups[frame.first + g] !== expected_group(sent_group[int'(tag_of(next_first + g))])) begin
              problems = {problems, $sformatf("; group %0d of the next frame differs (tag %h)", g,
                                              tx_groups[frame.first + g][15:0])};
            end
          end
        end
      end
    end
    if (holding_next == 0) problems = {problems, "; next frame not seen at tx_data"};
    if (holding_next > 1) problems = {problems, $sformatf("; next frame's groups in %0d TX frames", holding_next)};
    return problems;
  endfunction

  function automatic string frames_seen(input int from);
    string text;
    text = "";
    for (int f = from; f < tx_frames.size(); f++) begin
      text = {text, $sformatf(" %s/%0d", status_name(tx_frames[f].status), tx_frames[f].count)};
    end
    return (text == "") ? " none" : text;
  endfunction

  // group at tx_data, or the deadline
  task automatic wait_forwarded(input int from, input int number, input real deadline);
    bit seen;
    seen = 1'b0;
    while (!seen && $realtime < deadline) begin
      @(posedge link_clk);
      for (int f = from; f < tx_frames.size(); f++) begin
        for (int g = tx_frames[f].first; g < tx_frames[f].first + tx_frames[f].count; g++) begin
          if (tx_groups[g][15:0] == tag_of(number)) seen = 1'b1;
        end
      end
    end
    #(20.0);
  endtask

  // warm-up: one frame, no reset
  task automatic warm_up();
    int          from;
    int          first;
    logic [31:0] frames;
    logic [31:0] crc_errors;
    string       problems;
    #(next_start() - $realtime);
    from = tx_frames.size();
    first = send_frame(4);
    wait_forwarded(from, first + 3, $realtime + FORWARD_LIMIT);
    snapshot(frames, crc_errors);
    problems = judge(from, first, 0, first, 4);
    if (frames[15:0] != 16'd1 || crc_errors != 32'h0) begin
      problems = {problems, $sformatf("; FRAMES %h ERRORS %h, expected 1 RX frame and no error", frames, crc_errors)};
    end
    if (problems != "") fail({"warm-up frame without reset", problems});
    else $display("warm-up frame without reset: forwarded whole, TX frames%s", frames_seen(from));
  endtask

  // one trial
  task automatic trial(input string name, input real delay, output bit passed);
    int          from;
    int          cut_first;
    int          next_first;
    logic [31:0] frames;
    logic [31:0] crc_errors;
    string       problems;

    #(next_start() - $realtime);
    from = tx_frames.size();
    cut_first = send_frame(cut_groups);
    #(delay);
    rx_queue.delete();
    link_rst_n = 1'b0;
    #(RESET_NS);
    link_rst_n = 1'b1;
    #(NEXT_AFTER_RELEASE);
    @(posedge link_clk);
    next_first = send_frame(next_groups);
    wait_forwarded(from, next_first + next_groups - 1, $realtime + FORWARD_LIMIT);
    snapshot(frames, crc_errors);

    problems = judge(from, cut_first, cut_groups, next_first, next_groups);
    if (crc_errors[15:0] != 16'd1) problems = {problems, $sformatf("; %0d CRC failures counted, 1 expected", crc_errors[15:0])};
    if (crc_errors[31:16] != 16'd0) problems = {problems, $sformatf("; %0d RX overflows counted", crc_errors[31:16])};
    if (frames[15:0] != 16'd1) problems = {problems, $sformatf("; %0d good RX frames counted, 1 expected", frames[15:0])};
    passed = (problems == "");
    if (passed) begin
      $display("flush at %s: pass; TX frames%s; FRAMES %h ERRORS %h", name, frames_seen(from), frames, crc_errors);
    end else begin
      fail($sformatf("flush at %s%s; TX frames%s; FRAMES %h ERRORS %h", name, problems, frames_seen(from), frames,
                     crc_errors));
    end
  endtask

  initial begin
    logic [31:0] id;
    int          total;
    int          only;
    int          tried;
    int          passed_points;
    string       failed_list;

    void'($value$plusargs("points=%d", points));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("flush_cycle=%d", flush_cycle));
    void'($value$plusargs("word_gap=%d", word_gap));
    void'($value$plusargs("cut_groups=%d", cut_groups));
    void'($value$plusargs("next_groups=%d", next_groups));
    total = points * cycles;
    only = -1;
    void'($value$plusargs("point=%d", only));

    // A trial takes three or four common periods; the limit allows eight.
    fork
      begin
        #(2000.0 + 8.0 * COMMON_PERIOD * real'(total));
        fail("time limit of the bench reached");
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    // all resets together, then the ID as a check of the bench's wiring
    #(100.0);
    hresetn = 1'b1;
    link_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #(200.0);
    ahb_read(A_ID, id);
    if (id[31:16] !== 16'h5053 || id[7:0] !== 8'(LANES)) fail($sformatf("ID reads %h", id));
    $display("LANES %0d, ID %h; %0d points a core_clk period from edge %0d over %0d cycles, a DATA word every %0d link cycles",
             LANES, id, points, flush_cycle, cycles, word_gap + 1);

    warm_up();

    tried = 0;
    passed_points = 0;
    failed_list = "";
    for (int point = 0; point < total; point++) begin
      bit    passed;
      int    cycle;
      real   phase;
      string name;
      if (only >= 0 && point != only) continue;
      cycle = flush_cycle + point / points;
      phase = CORE_PERIOD * real'(point % points) / real'(points);
      name = $sformatf("edge %0d %+0.3f ns (point %0d)", cycle, phase, point);
      trial(name, CORE_PERIOD * real'(cycle) + phase, passed);
      tried++;
      if (passed) passed_points++;
      else failed_list = {failed_list, $sformatf(" %0d%+0.3f", cycle, phase)};
    end
    $display("flushes with the cut frame closed as failed and the next frame whole: %0d of %0d", passed_points, tried);
    if (failed_list != "") $display("failed flushes (core_clk edge and ns after it):%s", failed_list);
    $display("TX words outside a frame: %0d", orphan_words);

    $display("errors: %0d", errors);
    if (errors == 0 && tried > 0 && passed_points == tried) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

endmodule
