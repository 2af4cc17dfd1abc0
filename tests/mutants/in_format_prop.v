module in_format_prop #(
  parameter NUM_ENGINES = 1
) (
  input                    clk,
  input                    rst_n,
  input  [127:0]           in_data,
  input                    in_cfg,
  input                    in_valid,
  input                    link_rst_n,
  input                    check_done,
  input                    check_ok,
  input  [10:0]            cfg_groups,
  input  [15:0]            cfg_pic_height,
  input  [NUM_ENGINES-1:0] space_ok,
  input  [NUM_ENGINES-1:0] engine_idle,
  input                    pps_ready,
  input                    mux_idle
);

  wire [NUM_ENGINES-1:0] grp_valid;

  in_format #(.NUM_ENGINES(NUM_ENGINES)) u_in_format (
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
    .grp_data       (),
    .space_ok       (space_ok),
    .engine_idle    (engine_idle),
    .pps_valid      (),
    .pps_data       (),
    .pps_ready      (pps_ready),
    .mux_idle       (mux_idle),
    .discard        ()
  );

  // reset in the first cycle, every input free after it
  reg                   first = 1'b1;
  reg [NUM_ENGINES-1:0] grp_valid_last = {NUM_ENGINES{1'b0}};
  reg [NUM_ENGINES-1:0] grp_valid_before = {NUM_ENGINES{1'b0}};

  always @(posedge clk) begin
    first <= 1'b0;
    grp_valid_last <= grp_valid;
    grp_valid_before <= grp_valid_last;
  end

  always @* begin
    if (first)
      assume (!rst_n);
    else
      assert ((grp_valid_last & grp_valid) == {NUM_ENGINES{1'b0}});
  end

  // groups at the full rate
  generate
    if (NUM_ENGINES == 1) begin : g_one
      always @*
        if (!first)
          cover (grp_valid_before[0] && grp_valid[0]);
    end else begin : g_two
      always @*
        if (!first)
          cover (grp_valid_last[0] && grp_valid[1]);
    end
  endgenerate

endmodule
