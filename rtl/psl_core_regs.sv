// Core side of the configuration and status crossings, and the event counters
//
// The core copy of the configuration is loaded from cfg_committed only on a new
// synchronized request edge. After a core reset the copy is empty, so cfg_need
// asks the hclk side for a commit, and the data path and the combiner stay held
// until it has been loaded. A snapshot copies all eight counters and clears them
// in one cycle.
module psl_core_regs (
  input  logic         clk,
  input  logic         rst_n,

  // configuration crossing
  input  logic [14:0]  cfg_committed,
  input  logic         cfg_req,
  output logic         cfg_ack,
  output logic         cfg_need,

  // status crossing
  input  logic         snap_req,
  output logic         snap_ack,
  output logic [127:0] snap_data,
  output logic [5:0]   event_flags,

  // data path control
  output logic         dp_rst_n,
  output logic         cmb_ready,
  output logic         cfg_head,
  output logic [1:0]   cfg_coef,
  output logic [3:0]   cfg_defexp,
  output logic [7:0]   cfg_groups,

  // events
  input  logic         ev_rx_frame,
  input  logic         ev_tx_frame,
  input  logic         ev_crc_error,
  input  logic         ev_rx_overflow,
  input  logic         ev_nomatch,
  input  logic [6:0]   ev_dropped,
  input  logic         ev_partial,
  input  logic         ev_tag_error
);

  localparam int COUNTERS = 8;

  // request synchronizers
  logic cfg_req_sync;
  logic snap_req_sync;

  psl_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({snap_req, cfg_req}),
    .q     ({snap_req_sync, cfg_req_sync})
  );

  // configuration load
  // The request seen high in the first cycles after a reset counts as a new
  // edge, because cfg_committed is static for as long as cfg_req is high.
  logic        cfg_req_q;
  logic        cfg_load;
  logic        loaded;
  logic [14:0] config_q;

  assign cfg_load = cfg_req_sync & ~cfg_req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_q <= 1'b0;
      cfg_ack   <= 1'b0;
      loaded    <= 1'b0;
      config_q  <= '0;
    end else begin
      cfg_req_q <= cfg_req_sync;
      cfg_ack   <= cfg_req_sync;
      if (cfg_load) begin
        loaded   <= 1'b1;
        config_q <= cfg_committed;
      end
    end
  end

  assign cfg_need   = ~loaded;
  assign cfg_head   = config_q[0];
  assign cfg_coef   = config_q[2:1];
  assign cfg_defexp = config_q[6:3];
  assign cfg_groups = config_q[14:7];

  // data path reset and combiner ready
  always_ff @(posedge clk) begin
    dp_rst_n  <= rst_n & loaded;
    cmb_ready <= rst_n & loaded;
  end

  // event counters, in snap_data order
  logic [6:0]  increment [COUNTERS];
  logic [15:0] count [COUNTERS];
  logic [15:0] count_next [COUNTERS];
  logic        snap_req_q;
  logic        snap_copy;

  assign increment[0] = {6'd0, ev_rx_frame};
  assign increment[1] = {6'd0, ev_tx_frame};
  assign increment[2] = {6'd0, ev_crc_error};
  assign increment[3] = {6'd0, ev_rx_overflow};
  assign increment[4] = {6'd0, ev_nomatch};
  assign increment[5] = ev_dropped;
  assign increment[6] = {6'd0, ev_partial};
  assign increment[7] = {6'd0, ev_tag_error};

  assign snap_copy = snap_req_sync & ~snap_req_q;

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      logic [16:0] sum;
      sum = {1'b0, count[k]} + {10'd0, increment[k]};
      count_next[k] = sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_req_q <= 1'b0;
      snap_ack   <= 1'b0;
      for (int k = 0; k < COUNTERS; k++) begin
        count[k] <= '0;
      end
    end else begin
      snap_req_q <= snap_req_sync;
      snap_ack   <= snap_req_sync;
      for (int k = 0; k < COUNTERS; k++) begin
        if (snap_copy) begin
          count[k] <= {9'd0, increment[k]};
        end else begin
          count[k] <= count_next[k];
        end
      end
    end
  end

  // snapshot copy
  always_ff @(posedge clk) begin
    if (snap_copy) begin
      for (int k = 0; k < COUNTERS; k++) begin
        snap_data[16*k +: 16] <= count[k];
      end
    end
  end

  // event flags
  // These are registered, so that a carry through a counter cannot glitch a
  // flag on its way into the hclk synchronizers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_flags <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        event_flags[k] <= count[k+2] != 16'd0;
      end
    end
  end

endmodule
