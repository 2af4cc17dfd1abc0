// the engine count is a configuration: one engine unless the build's design file defines LEECH_DSC_ENGINES
// (2 for the 8K120 derivative, the level leech_dsc_8k120)
`ifndef LEECH_DSC_ENGINES
`define LEECH_DSC_ENGINES 1
`endif
module leech_dsc #(
  parameter NUM_ENGINES = `LEECH_DSC_ENGINES
) (
  input          clk,
  input          rst_n,
  input  [127:0] in_data,
  input          in_cfg,
  input          in_valid,
  output         in_ready,
  output         in_error,

  input          link_clk,
  input          link_rst_n,
  output [127:0] out_data,
  output         out_cfg,
  output         out_slice,
  output         out_last,
  output         out_valid,
  input          out_ready,

  input  [7:0]   scan_in,
  output [7:0]   scan_out,
  input          scan_en,
  input          test_mode
);

  wire rst_core_n;
  wire rst_link_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  reset_sync u_rst_link (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_link_n)
  );

  // the link FIFO holds the only state that outlives a reset of one domain. Its resets pass one more
  // register, so that an asynchronous assertion reaches every register of a side at the same edge.
  reg rst_fifo_core_n;
  reg rst_fifo_link_n;

  always @(posedge clk)
    rst_fifo_core_n <= rst_core_n;

  always @(posedge link_clk)
    rst_fifo_link_n <= rst_link_n;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // configuration bundle
  wire        cfg_bpc10;
  wire        cfg_fmt420;
  wire [9:0]  cfg_bpp16;
  wire [10:0] cfg_groups;
  wire [15:0] cfg_slice_height;
  wire [15:0] cfg_pic_height;
  wire        cfg_rc_l13;

  wire         check_start;
  wire [127:0] check_word;
  wire         check_done;
  wire         check_ok;
  wire         cfg_load;

  wire                   frame_start;
  wire [NUM_ENGINES-1:0] grp_valid;
  wire [119:0]           grp_data;
  wire [NUM_ENGINES-1:0] space_ok;
  wire [NUM_ENGINES-1:0] engine_idle;

  wire                     pps_valid;
  wire [127:0]             pps_data;
  wire                     pps_ready;
  wire                     mux_idle;
  wire                     discard;

  wire [NUM_ENGINES-1:0]   rc_bits_valid;
  wire [8*NUM_ENGINES-1:0] rc_bits;
  wire [NUM_ENGINES-1:0]   rc_first;
  wire [5*NUM_ENGINES-1:0] rc_left;
  wire [NUM_ENGINES-1:0]   rc_q_valid;
  wire [4*NUM_ENGINES-1:0] rc_q;

  wire [NUM_ENGINES-1:0]    mw_valid;
  wire [64*NUM_ENGINES-1:0] mw_data;
  wire [NUM_ENGINES-1:0]    mw_last;
  wire [NUM_ENGINES-1:0]    mw_ready;

  wire         wr_valid;
  wire [130:0] wr_data;
  wire         wr_ready;
  wire         rd_valid;
  wire [130:0] rd_data;
  wire         rd_take;
  wire         rd_active;

  in_format #(.NUM_ENGINES(NUM_ENGINES)) u_in_format (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .in_data        (in_data),
    .in_cfg         (in_cfg),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_error       (in_error),
    .link_rst_n     (rst_link_n),
    .check_start    (check_start),
    .check_word     (check_word),
    .check_done     (check_done),
    .check_ok       (check_ok),
    .cfg_load       (cfg_load),
    .cfg_groups     (cfg_groups),
    .cfg_pic_height (cfg_pic_height),
    .frame_start    (frame_start),
    .grp_valid      (grp_valid),
    .grp_data       (grp_data),
    .space_ok       (space_ok),
    .engine_idle    (engine_idle),
    .pps_valid      (pps_valid),
    .pps_data       (pps_data),
    .pps_ready      (pps_ready),
    .mux_idle       (mux_idle),
    .discard        (discard)
  );

  pps_decode #(.NUM_ENGINES(NUM_ENGINES)) u_pps_decode (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .check_start      (check_start),
    .word             (check_word),
    .check_done       (check_done),
    .check_ok         (check_ok),
    .cfg_load         (cfg_load),
    .cfg_bpc10        (cfg_bpc10),
    .cfg_fmt420       (cfg_fmt420),
    .cfg_bpp16        (cfg_bpp16),
    .cfg_groups       (cfg_groups),
    .cfg_slice_height (cfg_slice_height),
    .cfg_pic_height   (cfg_pic_height),
    .cfg_rc_l13       (cfg_rc_l13)
  );

  genvar e;

  generate
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin : u_engine
      slice_engine #(.NUM_BANKS(10 / NUM_ENGINES)) u_slice (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .cfg_bpc10        (cfg_bpc10),
        .cfg_fmt420       (cfg_fmt420),
        .cfg_bpp16        (cfg_bpp16),
        .cfg_groups       (cfg_groups),
        .cfg_slice_height (cfg_slice_height),
        .cfg_pic_height   (cfg_pic_height),
        .cfg_rc_l13       (cfg_rc_l13),
        .frame_start      (frame_start),
        .grp_valid        (grp_valid[e]),
        .grp_data         (grp_data),
        .space_ok         (space_ok[e]),
        .idle             (engine_idle[e]),
        .rc_bits_valid    (rc_bits_valid[e]),
        .rc_bits          (rc_bits[8*e +: 8]),
        .rc_first         (rc_first[e]),
        .rc_left          (rc_left[5*e +: 5]),
        .rc_q_valid       (rc_q_valid[e]),
        .rc_q             (rc_q[4*e +: 4]),
        .mw_valid         (mw_valid[e]),
        .mw_data          (mw_data[64*e +: 64]),
        .mw_last          (mw_last[e]),
        .mw_ready         (mw_ready[e])
      );
    end
  endgenerate

  rate_control #(.NUM_ENGINES(NUM_ENGINES)) u_rate_control (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .cfg_bpc10  (cfg_bpc10),
    .cfg_fmt420 (cfg_fmt420),
    .cfg_bpp16  (cfg_bpp16),
    .cfg_rc_l13 (cfg_rc_l13),
    .bits_valid (rc_bits_valid),
    .bits       (rc_bits),
    .first      (rc_first),
    .left       (rc_left),
    .q_valid    (rc_q_valid),
    .q          (rc_q)
  );

  out_mux #(.NUM_ENGINES(NUM_ENGINES)) u_out_mux (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .mw_valid  (mw_valid),
    .mw_data   (mw_data),
    .mw_last   (mw_last),
    .mw_ready  (mw_ready),
    .pps_valid (pps_valid),
    .pps_data  (pps_data),
    .pps_ready (pps_ready),
    .discard   (discard),
    .wr_valid  (wr_valid),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready),
    .idle      (mux_idle)
  );

  link_fifo u_link_fifo (
    .clk        (clk),
    .rst_n      (rst_fifo_core_n),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .wr_ready   (wr_ready),
    .link_clk   (link_clk),
    .link_rst_n (rst_fifo_link_n),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_take    (rd_take),
    .rd_active  (rd_active)
  );

  link_out u_link_out (
    .link_clk   (link_clk),
    .link_rst_n (rst_link_n),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_take    (rd_take),
    .rd_active  (rd_active),
    .out_data   (out_data),
    .out_cfg    (out_cfg),
    .out_slice  (out_slice),
    .out_last   (out_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready)
  );

endmodule
