// Tag FIFO of the alignment buffer, one entry per local block, oldest at head.
// Every entry is compared with the header tag at once. In the next cycle the
// registered candidates are searched from the head around the ring, and one
// cycle later a commit makes the oldest candidate the new head and removes all
// entries older than it, unless that candidate has left the FIFO meanwhile.
module psl_align_tags #(
  parameter int DEPTH = 88,
  parameter int IW    = 7
) (
  input  logic             clk,
  input  logic             rst_n,

  // youngest entry
  input  logic             push,
  input  logic [15:0]      push_tag,
  input  logic [8:0]       push_start,
  output logic [IW-1:0]    push_slot,
  input  logic             replace,
  input  logic             pop_tail,
  input  logic             set_complete,
  input  logic [IW-1:0]    complete_slot,

  // oldest entry
  input  logic             pop_head,
  input  logic             search,
  input  logic [DEPTH-1:0] candidates,
  input  logic             commit,

  // compare
  input  logic [15:0]      compare_tag,
  output logic [DEPTH-1:0] hits,

  // head
  output logic [DEPTH-1:0] head_select,
  output logic [IW:0]      count,
  output logic [15:0]      head_tag,
  output logic [8:0]       head_start,
  output logic             head_complete,

  // search result
  output logic             pick_found,
  output logic [7:0]       pick_start,
  output logic             take,
  output logic [IW-1:0]    older
);

  logic [15:0]      tag      [DEPTH];
  logic [8:0]       start    [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] complete;
  logic [IW-1:0]    head;
  logic [IW-1:0]    tail;
  logic [IW-1:0]    tail_prev;

  function automatic logic [IW-1:0] step_up(input logic [IW-1:0] slot);
    return (slot == IW'(DEPTH - 1)) ? '0 : slot + IW'(1);
  endfunction

  function automatic logic [IW-1:0] step_down(input logic [IW-1:0] slot);
    return (slot == '0) ? IW'(DEPTH - 1) : slot - IW'(1);
  endfunction

  // inclusive prefix OR from bit 0 upwards, log depth
  function automatic logic [DEPTH-1:0] prefix_or(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] result;
    result = bits;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // compare
  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign hits[i] = valid[i] & complete[i] & (tag[i] == compare_tag);
  end

  // head
  always_comb begin
    head_select = '0;
    head_select[head] = 1'b1;
  end

  // head fields by the one-hot pointer, so no read can leave the ring
  always_comb begin
    head_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_tag = head_tag | (head_select[i] ? tag[i] : '0);
    end
  end

  assign head_complete = |(head_select & valid & complete);
  assign push_slot     = replace ? tail_prev : tail;

  // oldest candidate from the head around the ring
  logic [IW-1:0]    picked;
  logic [DEPTH-1:0] at_or_after_head;
  logic [DEPTH-1:0] upper;
  logic [DEPTH-1:0] upper_prefix;
  logic [DEPTH-1:0] all_prefix;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] older_mask;
  logic [IW-1:0]    pick_slot;
  logic             upper_found;
  logic             found;

  // the ring order starts at the head, kept as a registered thermometer
  logic [DEPTH-1:0] at_or_after_picked;

  for (genvar i = 0; i < DEPTH; i++) begin : g_after
    assign at_or_after_picked[i] = (IW'(i) >= picked);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_or_after_head <= '1;
    end else if (take) begin
      at_or_after_head <= at_or_after_picked;
    end else if (pop_head) begin
      at_or_after_head <= (head == IW'(DEPTH - 1)) ? '1 : at_or_after_head & ~head_select;
    end
  end

  assign upper        = candidates & at_or_after_head;
  assign upper_prefix = prefix_or(upper);
  assign all_prefix   = prefix_or(candidates);
  assign upper_found  = upper_prefix[DEPTH-1];
  assign found        = all_prefix[DEPTH-1];
  assign pick         = upper_found ? (upper & ~(upper_prefix << 1)) : (candidates & ~(all_prefix << 1));
  assign older_mask   = upper_found ? (at_or_after_head & ~upper_prefix) : (at_or_after_head | ~all_prefix);

  always_comb begin
    pick_slot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_slot = pick_slot | (pick[i] ? IW'(i) : '0);
    end
  end

  // search result, held for the commit
  logic [DEPTH-1:0] picked_select;
  logic [DEPTH-1:0] picked_older;
  logic [8:0]       start_or;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_found <= 1'b0;
    end else if (search) begin
      pick_found <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (search) begin
      picked        <= pick_slot;
      picked_select <= pick;
      picked_older  <= older_mask;
    end
  end

  always_comb begin
    start_or = '0;
    for (int i = 0; i < DEPTH; i++) begin
      start_or = start_or | (picked_select[i] ? start[i] : '0);
    end
  end

  assign pick_start = start_or[7:0];
  assign take       = commit & pick_found & (|(valid & picked_select)) & !(pop_head & (|(head_select & picked_select)));
  assign older      = (picked >= head) ? picked - head : picked + IW'(DEPTH) - head;

  // pointers
  logic [IW:0]   removed;

  assign removed = take ? {1'b0, older} : {{IW{1'b0}}, pop_head};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      tail_prev  <= IW'(DEPTH - 1);
      head_start <= '0;
      count      <= '0;
      valid      <= '0;
    end else begin
      if (take) begin
        head  <= picked;
        valid <= valid & ~picked_older;
      end else if (pop_head) begin
        head        <= step_up(head);
        valid[head] <= 1'b0;
      end

      if (push & !pop_tail) begin
        tail      <= step_up(tail);
        tail_prev <= tail;
      end
      if (pop_tail & !push) begin
        tail             <= tail_prev;
        tail_prev        <= step_down(tail_prev);
        valid[tail_prev] <= 1'b0;
      end

      // blocks lie back to back, three bank rows each
      head_start <= head_start + 9'd3 * 9'(removed);
      if (push) begin
        valid[push_slot] <= 1'b1;
      end

      count <= count + (IW + 1)'(push) - (IW + 1)'(pop_tail) - removed;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (push) begin
      tag[push_slot]   <= push_tag;
      start[push_slot] <= push_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      if (set_complete) begin
        complete[complete_slot] <= 1'b1;
      end
      if (push) begin
        complete[push_slot] <= 1'b0;
      end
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

  // overflow and bookkeeping
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop_tail && count == (IW + 1)'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop_tail && count == '0));
  logic [8:0] start_at_head;

  always_comb begin
    start_at_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      start_at_head = start_at_head | (head_select[i] ? start[i] : '0);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (count == '0) || (head_start == start_at_head));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && pop_tail && !replace));
`endif

endmodule
