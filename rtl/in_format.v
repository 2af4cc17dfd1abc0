module in_format #(
  parameter NUM_ENGINES = 2
) (
  input                        clk,
  input                        rst_n,

  input      [127:0]           in_data,
  input                        in_cfg,
  input                        in_valid,
  output                       in_ready,
  output reg                   in_error,

  input                        link_rst_n,

  output                       check_start,
  output     [127:0]           check_word,
  input                        check_done,
  input                        check_ok,
  output                       cfg_load,
  input      [10:0]            cfg_groups,
  input      [15:0]            cfg_pic_height,

  output reg                   frame_start,
  output reg [NUM_ENGINES-1:0] grp_valid,
  output reg [119:0]           grp_data,
  input      [NUM_ENGINES-1:0] space_ok,
  input      [NUM_ENGINES-1:0] engine_idle,

  output                       pps_valid,
  output     [127:0]           pps_data,
  input                        pps_ready,
  input                        mux_idle,
  output                       discard
);

  localparam [2:0] COLLECT = 3'd0;
  localparam [2:0] CHECK   = 3'd1;
  localparam [2:0] PEND    = 3'd2;
  localparam [2:0] SEND    = 3'd3;
  localparam [2:0] FRAME   = 3'd4;

  reg  [2:0]   mode;
  reg  [2:0]   pps_count;
  reg  [2:0]   send_index;
  reg          in_ready_q;
  reg          phase;
  reg          engine;
  reg  [10:0]  groups_left;
  reg  [15:0]  lines_left;
  reg          discard_q;
  reg  [127:0] pps_words [0:7];

  integer k;

  wire take = in_valid & in_ready;
  wire take_pps = take & in_cfg;
  wire take_data = take & ~in_cfg;

  assign in_ready = in_ready_q & rst_n;

  // link reset into the core domain
  wire link_in_reset;

  sync_2ff #(.WIDTH(1)) u_link_rst_sync (.clk(clk), .rst_n(rst_n), .d(~link_rst_n), .q(link_in_reset));

  // frame position
  wire last_engine = (NUM_ENGINES == 1) | engine;
  wire last_group = groups_left == 11'd0;
  wire last_line = lines_left == 16'd0;
  wire last_word = last_engine & last_group & last_line;

  wire collecting = mode == COLLECT;
  wire in_frame = mode == FRAME;
  wire start_send = (mode == PEND) & (&engine_idle) & mux_idle;
  wire sent = (mode == SEND) & pps_ready & (send_index == 3'd7);
  wire accept = (mode == CHECK) & check_done & check_ok;
  wire refuse = (mode == CHECK) & check_done & ~check_ok;
  wire short_pps = collecting & take_data & (pps_count != 3'd0);
  wire stray = collecting & take_data & (pps_count == 3'd0);
  wire misplaced = in_frame & take_pps;
  wire group_taken = in_frame & take_data;

  assign check_start = collecting & take_pps & (pps_count == 3'd0);
  assign check_word = in_data;
  assign cfg_load = start_send;
  assign pps_valid = mode == SEND;
  assign pps_data = pps_words[send_index];
  assign discard = discard_q;

  // mode
  reg [2:0] mode_next;

  always @* begin
    mode_next = mode;
    case (mode)
      COLLECT:
        if (take_pps & (pps_count == 3'd7))
          mode_next = CHECK;
      CHECK:
        if (accept)
          mode_next = PEND;
        else if (refuse)
          mode_next = COLLECT;
      PEND:
        if (start_send)
          mode_next = SEND;
      SEND:
        if (sent)
          mode_next = FRAME;
      FRAME:
        if (group_taken & last_word)
          mode_next = COLLECT;
      default:
        mode_next = COLLECT;
    endcase
  end

  // slots: engine e takes a group when phase == e
  wire engine_next = (NUM_ENGINES == 1) ? 1'b0 : (sent ? 1'b0 : (group_taken ? ~engine : engine));
  wire phase_next = ~phase;
  wire space_next = (NUM_ENGINES == 1) ? space_ok[0] : space_ok[engine_next];
  wire slot_next = phase_next == engine_next;

  reg in_ready_next;

  always @* begin
    case (mode_next)
      COLLECT:
        in_ready_next = 1'b1;
      FRAME:
        in_ready_next = slot_next & space_next;
      default:
        in_ready_next = 1'b0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mode <= COLLECT;
      in_ready_q <= 1'b0;
      phase <= 1'b0;
      pps_count <= 3'd0;
      send_index <= 3'd0;
      engine <= 1'b0;
      in_error <= 1'b0;
      discard_q <= 1'b0;
      frame_start <= 1'b0;
      grp_valid <= {NUM_ENGINES{1'b0}};
    end else begin
      mode <= mode_next;
      in_ready_q <= in_ready_next;
      phase <= phase_next;
      engine <= engine_next;
      frame_start <= sent;

      if (short_pps | refuse)
        pps_count <= 3'd0;
      else if (collecting & take_pps)
        pps_count <= pps_count + 3'd1;

      if (start_send)
        send_index <= 3'd0;
      else if ((mode == SEND) & pps_ready)
        send_index <= send_index + 3'd1;

      if (accept)
        in_error <= 1'b0;
      else if (refuse | short_pps | stray | misplaced)
        in_error <= 1'b1;

      // output stays dropped until a PPS goes out after the link reset has ended
      if (link_in_reset)
        discard_q <= 1'b1;
      else if (start_send)
        discard_q <= 1'b0;

      for (k = 0; k < NUM_ENGINES; k = k + 1)
        grp_valid[k] <= group_taken & (engine == k[0]);
    end
  end

  // frame counters, loaded as the PPS goes out
  always @(posedge clk) begin
    if (sent) begin
      groups_left <= cfg_groups - 11'd1;
      lines_left <= cfg_pic_height - 16'd1;
    end else if (group_taken & last_engine) begin
      if (last_group) begin
        groups_left <= cfg_groups - 11'd1;
        lines_left <= lines_left - 16'd1;
      end else begin
        groups_left <= groups_left - 11'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (group_taken)
      grp_data <= in_data[119:0];
  end

  always @(posedge clk) begin
    if (collecting & take_pps)
      pps_words[pps_count] <= in_data;
  end

endmodule
