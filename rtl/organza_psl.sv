// Organza-PSL top level

// Lane count of the level being built: 6 unless its design file sets PSL_LANES
`ifndef PSL_LANES
`define PSL_LANES 6
`endif

module organza_psl #(
  parameter int LANES = `PSL_LANES
) (
  // link RX and TX
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic [255:0] rx_data,
  output logic [255:0] tx_data,

  // combiner
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cmb_valid,
  input  logic [15:0]  cmb_tag,
  input  logic [255:0] cmb_sum,
  output logic         cmb_ready,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ROW_W = 16 * LANES;
  localparam int EXP_W = 4 * LANES;
  localparam int IQ_W  = 40 * LANES;
  localparam int LOC_W = 32 * LANES;
  localparam int CFG_W = 15;
  localparam int SNAP_W = 128;
  localparam int EVENTS = 6;

  // clock controllers and the hclk test mux
  logic core_clk_g;
  logic link_clk_g;
  logic hclk_g;

  psl_occ u_core_occ (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clk_g)
  );

  psl_occ u_link_occ (
    .func_clk  (link_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (link_clk_g)
  );

  psl_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (hclk_g)
  );

  // reset synchronizers
  logic core_rst_n_sync;
  logic link_rst_n_sync;
  logic hrst_n_sync;
  logic link_fifo_rst_n;
  logic core_fifo_rst_n;
  logic fifo_rst_n_raw;

  assign fifo_rst_n_raw = core_rst_n & link_rst_n;

  psl_reset_sync u_core_rst (
    .clk       (core_clk_g),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n_sync)
  );

  psl_reset_sync u_link_rst (
    .clk       (link_clk_g),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n_sync)
  );

  psl_reset_sync u_hclk_rst (
    .clk       (hclk_g),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (hrst_n_sync)
  );

  psl_reset_sync u_link_fifo_rst (
    .clk       (link_clk_g),
    .rst_in_n  (fifo_rst_n_raw),
    .test_mode (test_mode),
    .rst_out_n (link_fifo_rst_n)
  );

  psl_reset_sync u_core_fifo_rst (
    .clk       (core_clk_g),
    .rst_in_n  (fifo_rst_n_raw),
    .test_mode (test_mode),
    .rst_out_n (core_fifo_rst_n)
  );

  // configuration and status, hclk side
  logic [CFG_W-1:0]  cfg_committed;
  logic              cfg_req;
  logic              cfg_ack;
  logic              cfg_need;
  logic              snap_req;
  logic              snap_ack;
  logic [SNAP_W-1:0] snap_data;
  logic [EVENTS-1:0] event_flags;

  psl_ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk          (hclk_g),
    .hrst_n        (hrst_n_sync),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .cfg_committed (cfg_committed),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_need      (cfg_need),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snap_data     (snap_data),
    .event_flags   (event_flags)
  );

  // configuration and status, core side
  logic       dp_rst_n;
  logic       cfg_head;
  logic [1:0] cfg_coef;
  logic [3:0] cfg_defexp;
  logic [7:0] cfg_groups;
  logic       ev_rx_frame;
  logic       ev_tx_frame;
  logic       ev_crc_error;
  logic       ev_rx_overflow;
  logic       ev_nomatch;
  logic [6:0] ev_dropped;
  logic       ev_partial;
  logic       ev_tag_error;

  psl_core_regs u_core_regs (
    .clk            (core_clk_g),
    .rst_n          (core_rst_n_sync),
    .cfg_committed  (cfg_committed),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_need       (cfg_need),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack),
    .snap_data      (snap_data),
    .event_flags    (event_flags),
    .dp_rst_n       (dp_rst_n),
    .cmb_ready      (cmb_ready),
    .cfg_head       (cfg_head),
    .cfg_coef       (cfg_coef),
    .cfg_defexp     (cfg_defexp),
    .cfg_groups     (cfg_groups),
    .ev_rx_frame    (ev_rx_frame),
    .ev_tx_frame    (ev_tx_frame),
    .ev_crc_error   (ev_crc_error),
    .ev_rx_overflow (ev_rx_overflow),
    .ev_nomatch     (ev_nomatch),
    .ev_dropped     (ev_dropped),
    .ev_partial     (ev_partial),
    .ev_tag_error   (ev_tag_error)
  );

  // link receiver: port registers, RX FIFO, deframer, unpacker
  logic             up_valid;
  logic             up_first;
  logic             up_last;
  logic             up_sof;
  logic             up_eof;
  logic             up_ok;
  logic [15:0]      up_tag;
  logic [15:0]      up_flags;
  logic [EXP_W-1:0] up_exp;
  logic [ROW_W-1:0] up_row;
  logic             up_hold;

  psl_link_rx #(
    .LANES (LANES)
  ) u_link_rx (
    .link_clk        (link_clk_g),
    .link_rst_n      (link_rst_n_sync),
    .link_fifo_rst_n (link_fifo_rst_n),
    .rx_data         (rx_data),
    .core_clk        (core_clk_g),
    .core_fifo_rst_n (core_fifo_rst_n),
    .dp_rst_n        (dp_rst_n),
    .up_valid        (up_valid),
    .up_first        (up_first),
    .up_last         (up_last),
    .up_sof          (up_sof),
    .up_eof          (up_eof),
    .up_ok           (up_ok),
    .up_tag          (up_tag),
    .up_flags        (up_flags),
    .up_exp          (up_exp),
    .up_row          (up_row),
    .up_hold         (up_hold),
    .ev_rx_frame     (ev_rx_frame),
    .ev_crc_error    (ev_crc_error),
    .ev_rx_overflow  (ev_rx_overflow)
  );

  // alignment buffer and head-chip source
  logic             al_valid;
  logic             al_first;
  logic             al_last;
  logic             al_sof;
  logic             al_eof;
  logic             al_ok;
  logic [15:0]      al_tag;
  logic [15:0]      al_flags;
  logic [EXP_W-1:0] al_exp;
  logic [ROW_W-1:0] al_row;
  logic [LOC_W-1:0] al_loc;

  psl_align #(
    .LANES (LANES)
  ) u_align (
    .clk          (core_clk_g),
    .rst_n        (dp_rst_n),
    .cfg_head     (cfg_head),
    .cfg_groups   (cfg_groups),
    .cmb_valid    (cmb_valid),
    .cmb_ready    (cmb_ready),
    .cmb_tag      (cmb_tag),
    .cmb_sum      (cmb_sum),
    .up_valid     (up_valid),
    .up_first     (up_first),
    .up_last      (up_last),
    .up_sof       (up_sof),
    .up_eof       (up_eof),
    .up_ok        (up_ok),
    .up_tag       (up_tag),
    .up_flags     (up_flags),
    .up_exp       (up_exp),
    .up_row       (up_row),
    .up_hold      (up_hold),
    .al_valid     (al_valid),
    .al_first     (al_first),
    .al_last      (al_last),
    .al_sof       (al_sof),
    .al_eof       (al_eof),
    .al_ok        (al_ok),
    .al_tag       (al_tag),
    .al_flags     (al_flags),
    .al_exp       (al_exp),
    .al_row       (al_row),
    .al_loc       (al_loc),
    .ev_nomatch   (ev_nomatch),
    .ev_dropped   (ev_dropped),
    .ev_partial   (ev_partial),
    .ev_tag_error (ev_tag_error)
  );

  // decompressor
  logic             dc_valid;
  logic             dc_first;
  logic             dc_last;
  logic             dc_sof;
  logic             dc_eof;
  logic             dc_ok;
  logic [15:0]      dc_tag;
  logic [15:0]      dc_flags;
  logic [IQ_W-1:0]  dc_iq;
  logic [LOC_W-1:0] dc_loc;

  psl_decomp #(
    .LANES (LANES)
  ) u_decomp (
    .clk      (core_clk_g),
    .rst_n    (dp_rst_n),
    .in_valid (al_valid),
    .in_first (al_first),
    .in_last  (al_last),
    .in_sof   (al_sof),
    .in_eof   (al_eof),
    .in_ok    (al_ok),
    .in_tag   (al_tag),
    .in_flags (al_flags),
    .in_exp   (al_exp),
    .in_row   (al_row),
    .in_loc   (al_loc),
    .out_valid(dc_valid),
    .out_first(dc_first),
    .out_last (dc_last),
    .out_sof  (dc_sof),
    .out_eof  (dc_eof),
    .out_ok   (dc_ok),
    .out_tag  (dc_tag),
    .out_flags(dc_flags),
    .out_iq   (dc_iq),
    .out_loc  (dc_loc)
  );

  // saturating adders
  logic             ad_valid;
  logic             ad_first;
  logic             ad_last;
  logic             ad_sof;
  logic             ad_eof;
  logic             ad_ok;
  logic [15:0]      ad_tag;
  logic [15:0]      ad_flags;
  logic [IQ_W-1:0]  ad_sum;

  psl_adder #(
    .LANES (LANES)
  ) u_adder (
    .clk       (core_clk_g),
    .rst_n     (dp_rst_n),
    .in_valid  (dc_valid),
    .in_first  (dc_first),
    .in_last   (dc_last),
    .in_sof    (dc_sof),
    .in_eof    (dc_eof),
    .in_ok     (dc_ok),
    .in_tag    (dc_tag),
    .in_flags  (dc_flags),
    .in_iq     (dc_iq),
    .in_loc    (dc_loc),
    .out_valid (ad_valid),
    .out_first (ad_first),
    .out_last  (ad_last),
    .out_sof   (ad_sof),
    .out_eof   (ad_eof),
    .out_ok    (ad_ok),
    .out_tag   (ad_tag),
    .out_flags (ad_flags),
    .out_sum   (ad_sum)
  );

  // requantizer with exponent history
  logic             rq_valid;
  logic             rq_first;
  logic             rq_last;
  logic             rq_sof;
  logic             rq_eof;
  logic             rq_ok;
  logic [15:0]      rq_tag;
  logic [15:0]      rq_flags;
  logic [EXP_W-1:0] rq_exp;
  logic [ROW_W-1:0] rq_row;

  psl_requant #(
    .LANES (LANES)
  ) u_requant (
    .clk        (core_clk_g),
    .rst_n      (dp_rst_n),
    .cfg_coef   (cfg_coef),
    .cfg_defexp (cfg_defexp),
    .in_valid   (ad_valid),
    .in_first   (ad_first),
    .in_last    (ad_last),
    .in_sof     (ad_sof),
    .in_eof     (ad_eof),
    .in_ok      (ad_ok),
    .in_tag     (ad_tag),
    .in_flags   (ad_flags),
    .in_sum     (ad_sum),
    .out_valid  (rq_valid),
    .out_first  (rq_first),
    .out_last   (rq_last),
    .out_sof    (rq_sof),
    .out_eof    (rq_eof),
    .out_ok     (rq_ok),
    .out_tag    (rq_tag),
    .out_flags  (rq_flags),
    .out_exp    (rq_exp),
    .out_row    (rq_row)
  );

  // packer and link transmitter
  psl_link_tx #(
    .LANES (LANES)
  ) u_link_tx (
    .core_clk        (core_clk_g),
    .core_fifo_rst_n (core_fifo_rst_n),
    .dp_rst_n        (dp_rst_n),
    .in_valid        (rq_valid),
    .in_first        (rq_first),
    .in_last         (rq_last),
    .in_sof          (rq_sof),
    .in_eof          (rq_eof),
    .in_ok           (rq_ok),
    .in_tag          (rq_tag),
    .in_flags        (rq_flags),
    .in_exp          (rq_exp),
    .in_row          (rq_row),
    .link_clk        (link_clk_g),
    .link_rst_n      (link_rst_n_sync),
    .link_fifo_rst_n (link_fifo_rst_n),
    .tx_data         (tx_data),
    .ev_tx_frame     (ev_tx_frame)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
