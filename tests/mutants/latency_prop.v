module latency_prop #(
  parameter ENGINE = 1
) (
  input          clk,
  input          rst_n,
  input  [127:0] in_data,
  input          in_cfg,
  input          in_valid,
  input          link_rst_n,
  input          check_done,
  input          check_ok,
  input          cfg_bpc10,
  input          cfg_fmt420,
  input  [9:0]   cfg_bpp16,
  input  [10:0]  cfg_groups,
  input  [15:0]  cfg_slice_height,
  input  [15:0]  cfg_pic_height,
  input          cfg_rc_l13,
  input          space_ok_other,
  input  [1:0]   engine_idle,
  input          pps_ready,
  input          mux_idle,
  input          frame_start,
  input          rc_q_valid,
  input  [3:0]   rc_q,
  input          mw_ready
);

  wire [1:0]   grp_valid;
  wire [119:0] grp_data;
  wire         space_ok;

  in_format #(.NUM_ENGINES(2)) u_in_format (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_data        (in_data),
    .in_cfg         (in_cfg),
    .in_valid       (in_valid),
    .in_ready       (),
    .in_error       (),
    .link_rst_n     (link_rst_n),
    .check_start    (),
    .check_word     (),
    .check_done     (check_done),
    .check_ok       (check_ok),
    .cfg_load       (),
    .cfg_groups     (cfg_groups),
    .cfg_pic_height (cfg_pic_height),
    .frame_start    (),
    .grp_valid      (grp_valid),
    .grp_data       (grp_data),
    .space_ok       (ENGINE == 0 ? {space_ok_other, space_ok} : {space_ok, space_ok_other}),
    .engine_idle    (engine_idle),
    .pps_valid      (),
    .pps_data       (),
    .pps_ready      (pps_ready),
    .mux_idle       (mux_idle),
    .discard        ()
  );

  // the engine under check, its configuration free in every cycle
  slice_engine u_slice (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cfg_bpc10        (cfg_bpc10),
    .cfg_fmt420       (cfg_fmt420),
    .cfg_bpp16        (cfg_bpp16),
    .cfg_groups       (cfg_groups),
    .cfg_slice_height (cfg_slice_height),
    .cfg_pic_height   (cfg_pic_height),
    .cfg_rc_l13       (cfg_rc_l13),
    .frame_start      (frame_start),
    .grp_valid        (grp_valid[ENGINE]),
    .grp_data         (grp_data),
    .space_ok         (space_ok),
    .idle             (),
    .rc_bits_valid    (),
    .rc_bits          (),
    .rc_first         (),
    .rc_q_valid       (rc_q_valid),
    .rc_q             (rc_q),
    .mw_valid         (),
    .mw_data          (),
    .mw_last          (),
    .mw_ready         (mw_ready)
  );

  // reset in the first cycle
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!rst_n);

endmodule
