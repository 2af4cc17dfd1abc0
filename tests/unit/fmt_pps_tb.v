`timescale 1ps/1ps

module fmt_pps_tb;

  localparam NUM_ENGINES = 2;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg link_rst_n = 1'b1;

  always #625 clk = ~clk;

  wire rst_core_n;

  reset_sync u_rst_core (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(rst_core_n));

  reg  [127:0]           in_data;
  reg                    in_cfg;
  reg                    in_valid;
  wire                   in_ready;
  wire                   in_error;
  wire                   check_start;
  wire [127:0]           check_word;
  wire                   check_done;
  wire                   check_ok;
  wire                   cfg_load;
  wire                   cfg_bpc10;
  wire                   cfg_fmt420;
  wire [9:0]             cfg_bpp16;
  wire [10:0]            cfg_groups;
  wire [15:0]            cfg_slice_height;
  wire [15:0]            cfg_pic_height;
  wire                   cfg_rc_l13;
  wire                   frame_start;
  wire [NUM_ENGINES-1:0] grp_valid;
  wire [119:0]           grp_data;
  reg  [NUM_ENGINES-1:0] space_ok;
  reg  [NUM_ENGINES-1:0] engine_idle;
  wire                   pps_valid;
  wire [127:0]           pps_data;
  reg                    pps_ready;
  reg                    mux_idle;
  wire                   discard;

  in_format #(.NUM_ENGINES(NUM_ENGINES)) u_in_format (
    .clk(clk), .rst_n(rst_core_n), .in_data(in_data), .in_cfg(in_cfg), .in_valid(in_valid),
    .in_ready(in_ready), .in_error(in_error), .link_rst_n(link_rst_n),
    .check_start(check_start), .check_word(check_word), .check_done(check_done), .check_ok(check_ok),
    .cfg_load(cfg_load), .cfg_groups(cfg_groups), .cfg_pic_height(cfg_pic_height),
    .frame_start(frame_start), .grp_valid(grp_valid), .grp_data(grp_data), .space_ok(space_ok),
    .engine_idle(engine_idle), .pps_valid(pps_valid), .pps_data(pps_data), .pps_ready(pps_ready),
    .mux_idle(mux_idle), .discard(discard)
  );

  pps_decode #(.NUM_ENGINES(NUM_ENGINES)) u_pps_decode (
    .clk(clk), .rst_n(rst_core_n), .check_start(check_start), .word(check_word),
    .check_done(check_done), .check_ok(check_ok), .cfg_load(cfg_load), .cfg_bpc10(cfg_bpc10),
    .cfg_fmt420(cfg_fmt420), .cfg_bpp16(cfg_bpp16), .cfg_groups(cfg_groups),
    .cfg_slice_height(cfg_slice_height), .cfg_pic_height(cfg_pic_height), .cfg_rc_l13(cfg_rc_l13)
  );

  // xorshift, the same sequence in every simulator
  reg [31:0] rng_state = 32'h1;

  function [31:0] random32;
    input dummy;
    reg [31:0] x;
    begin
      x = rng_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      rng_state = x;
      random32 = x;
    end
  endfunction

  integer seed;
  integer errors = 0;
  integer valid_rate = 80;
  integer space_rate = 90;
  integer ready_rate = 70;

  task fail;
    input [8*64-1:0] what;
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("ERROR %0t: %0s", $time, what);
    end
  endtask

  function [127:0] pps_word0;
    input [7:0]  version;
    input [3:0]  bpc;
    input [1:0]  native;
    input [9:0]  bpp;
    input [15:0] pic_width;
    input [15:0] pic_height;
    input [15:0] slice_width;
    input [15:0] slice_height;
    input [15:0] rc_size;
    begin
      pps_word0 = {16'h1234, rc_size, slice_height, slice_width, pic_height, pic_width,
                   6'b101010, bpp, 2'b11, native[1], native[0], bpc, version};
    end
  endfunction

  // reference: acceptance rule of the PPS table
  function pps_accepts;
    input [127:0] w;
    reg [15:0] sw;
    reg [15:0] sh;
    reg [15:0] ph;
    begin
      sw = w[79:64];
      sh = w[95:80];
      ph = w[63:48];
      pps_accepts = (w[7:0] == 8'h12) && (w[11:8] == 8 || w[11:8] == 10) && (w[12] ^ w[13])
                 && w[25:16] >= 96 && w[25:16] <= 160 && w[47:32] == NUM_ENGINES * sw
                 && sw % 6 == 0 && sw >= 96 && sw <= 7680 / NUM_ENGINES
                 && sh >= 1 && !(w[13] && sh[0]) && ph != 0 && ph % sh == 0
                 && (w[111:96] == 4096 || w[111:96] == 8192);
    end
  endfunction

  // stimulus queue
  localparam QMAX = 65536;
  reg [128:0] queue [0:QMAX-1];
  integer queue_len = 0;
  integer queue_pos = 0;

  task push;
    input         cfg;
    input [127:0] data;
    begin
      queue[queue_len] = {cfg, data};
      queue_len = queue_len + 1;
    end
  endtask

  integer rnd;
  task push_pps;
    input [127:0] w0;
    integer i;
    begin
      push(1'b1, w0);
      for (i = 1; i < 8; i = i + 1) begin
        rnd = random32(1);
        push(1'b1, {rnd, rnd ^ 32'h5a5a5a5a, w0[63:0] ^ i});
      end
    end
  endtask

  task push_data;
    input integer count;
    integer i;
    begin
      for (i = 0; i < count; i = i + 1)
        push(1'b0, {random32(1), random32(1), random32(1), random32(1)});
    end
  endtask

  // reference state, advanced on every word taken
  integer ref_collect = 0;
  integer ref_frame_left = 0;
  integer ref_word_index = 0;
  reg     ref_error = 1'b0;
  reg [127:0] ref_pps [0:7];
  reg [127:0] exp_pps [0:4095];
  integer exp_pps_len = 0;
  integer got_pps_len = 0;
  reg [119:0] exp_grp [0:NUM_ENGINES-1][0:8191];
  integer exp_grp_len [0:NUM_ENGINES-1];
  integer got_grp_len [0:NUM_ENGINES-1];
  integer frames_open = 0;
  integer i;
  integer e;

  task ref_take;
    input         cfg;
    input [127:0] data;
    reg   [15:0]  pw;
    reg   [15:0]  ph;
    begin
      if (ref_frame_left > 0) begin
        if (cfg)
          ref_error = 1'b1;
        else begin
          e = ref_word_index % NUM_ENGINES;
          exp_grp[e][exp_grp_len[e]] = data[119:0];
          exp_grp_len[e] = exp_grp_len[e] + 1;
          ref_word_index = ref_word_index + 1;
          ref_frame_left = ref_frame_left - 1;
        end
      end else if (cfg) begin
        ref_pps[ref_collect] = data;
        ref_collect = ref_collect + 1;
        if (ref_collect == 8) begin
          ref_collect = 0;
          if (pps_accepts(ref_pps[0])) begin
            ref_error = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
              exp_pps[exp_pps_len] = ref_pps[i];
              exp_pps_len = exp_pps_len + 1;
            end
            pw = ref_pps[0][47:32];
            ph = ref_pps[0][63:48];
            ref_frame_left = ph * (pw / 6);
            ref_word_index = 0;
            frames_open = frames_open + 1;
          end else
            ref_error = 1'b1;
        end
      end else begin
        ref_error = 1'b1;
        ref_collect = 0;
      end
    end
  endtask

  // source
  always @(posedge clk) begin
    if (in_valid & in_ready) begin
      ref_take(in_cfg, in_data);
      queue_pos = queue_pos + 1;
    end
    if (queue_pos < queue_len && (random32(1) % 100) < valid_rate) begin
      in_valid <= 1'b1;
      {in_cfg, in_data} <= queue[queue_pos];
    end else begin
      in_valid <= 1'b0;
      in_data <= {4{random32(1)}};
      in_cfg <= random32(1);
    end
  end

  // a word offered while the core reset is asserted is never taken
  always @(negedge rst_n) begin
    #1;
    if (in_ready !== 1'b0)
      fail("in_ready high after rst_n fell");
  end

  // out_mux model
  always @(posedge clk) begin
    if (pps_valid & pps_ready) begin
      if (got_pps_len >= exp_pps_len || pps_data !== exp_pps[got_pps_len])
        fail("unexpected PPS word forwarded");
      if ((&engine_idle) !== 1'b1)
        fail("PPS forwarded before the engines were idle");
      got_pps_len = got_pps_len + 1;
    end
    pps_ready <= (random32(1) % 100) < ready_rate;
  end

  // engine models
  integer last_grp [0:NUM_ENGINES-1];
  integer busy_left [0:NUM_ENGINES-1];
  integer cycle = 0;
  integer target [0:NUM_ENGINES-1];
  reg     waiting [0:NUM_ENGINES-1];
  reg [127:0] frame_w;
  reg [10:0] exp_groups;
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (frame_start) begin
      if (got_pps_len % 8 != 0)
        fail("frame_start before all PPS words");
      w0_check;
      for (e = 0; e < NUM_ENGINES; e = e + 1) begin
        waiting[e] = 1'b1;
        target[e] = got_grp_len[e] + frame_w[63:48] * (frame_w[79:64] / 6);
      end
    end
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin
      if (grp_valid[e]) begin
        if (cycle - last_grp[e] < 2)
          fail("groups to one engine less than 2 cycles apart");
        last_grp[e] = cycle;
        if (got_grp_len[e] >= exp_grp_len[e] || grp_data !== exp_grp[e][got_grp_len[e]])
          fail("group routed wrongly");
        got_grp_len[e] = got_grp_len[e] + 1;
      end
      if (waiting[e] && got_grp_len[e] == target[e]) begin
        waiting[e] = 1'b0;
        busy_left[e] = 5 + random32(1) % 60;
      end
      if (busy_left[e] > 0)
        busy_left[e] = busy_left[e] - 1;
      engine_idle[e] <= !waiting[e] && busy_left[e] == 0;
      space_ok[e] <= (random32(1) % 100) < space_rate;
    end
    mux_idle <= (random32(1) % 100) < 90;
  end

  task w0_check;
    reg [127:0] w;
    begin
      w = exp_pps[got_pps_len - 8];
      frame_w = w;
      exp_groups = w[79:64] / 6;
      if (cfg_bpc10 !== (w[11:8] == 10) || cfg_fmt420 !== w[13] || cfg_bpp16 !== w[25:16]
          || cfg_groups !== exp_groups || cfg_slice_height !== w[95:80]
          || cfg_pic_height !== w[63:48] || cfg_rc_l13 !== (w[111:96] == 8192))
        fail("configuration bundle wrong at frame_start");
    end
  endtask

  task drain;
    begin
      $display("%0t: drain %0d words", $time, queue_len - queue_pos);
      while (queue_pos < queue_len)
        @(posedge clk);
      repeat (120) @(posedge clk);
      if (in_error !== ref_error)
        fail("in_error differs from the reference");
    end
  endtask

  task check_counts;
    begin
      if (got_pps_len != exp_pps_len)
        fail("PPS word count");
      for (e = 0; e < NUM_ENGINES; e = e + 1)
        if (got_grp_len[e] != exp_grp_len[e])
          fail("group count");
    end
  endtask

  // a good PPS for the width and height given
  function [127:0] good;
    input [15:0] slice_width;
    input [15:0] pic_height;
    input [15:0] slice_height;
    begin
      good = pps_word0(8'h12, 4'd10, 2'b01, 10'd160, NUM_ENGINES * slice_width, pic_height,
                       slice_width, slice_height, 16'd8192);
    end
  endfunction

  integer seed_arg;
  integer n;
  integer discard_seen;
  initial begin
    if (!$value$plusargs("seed=%d", seed_arg))
      seed_arg = 1;
    seed = seed_arg * 7919 + 3;
    rng_state = seed;
    seed = random32(1);
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin
      exp_grp_len[e] = 0;
      got_grp_len[e] = 0;
      last_grp[e] = -10;
      busy_left[e] = 0;
      waiting[e] = 1'b0;
    end
    in_valid = 1'b0;
    in_cfg = 1'b0;
    in_data = 128'd0;
    pps_ready = 1'b0;
    space_ok = {NUM_ENGINES{1'b1}};
    engine_idle = {NUM_ENGINES{1'b1}};
    mux_idle = 1'b1;
    #100;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #300;
    rst_n = 1'b1;

    // accepted frame with a misplaced PPS word inside
    push_pps(good(96, 4, 2));
    push_data(40);
    push(1'b1, 128'hdead);
    push_data(128 - 40);
    drain;
    check_counts;
    if (in_error !== 1'b1)
      fail("misplaced PPS word not flagged");

    // every row of the PPS table broken once, each followed by stray words
    push_pps(pps_word0(8'h11, 10, 2'b01, 160, 192, 4, 96, 2, 8192));
    push_pps(pps_word0(8'h12, 9, 2'b01, 160, 192, 4, 96, 2, 8192));
    push_pps(pps_word0(8'h12, 10, 2'b11, 160, 192, 4, 96, 2, 8192));
    push_pps(pps_word0(8'h12, 10, 2'b00, 160, 192, 4, 96, 2, 8192));
    push_pps(pps_word0(8'h12, 10, 2'b01, 95, 192, 4, 96, 2, 8192));
    push_pps(pps_word0(8'h12, 10, 2'b01, 161, 192, 4, 96, 2, 8192));
    push_pps(pps_word0(8'h12, 10, 2'b01, 160, 198, 4, 96, 2, 8192));
    push_pps(pps_word0(8'h12, 10, 2'b01, 160, 200, 4, 100, 2, 8192));
    push_pps(pps_word0(8'h12, 10, 2'b01, 160, 180, 4, 90, 2, 8192));
    push_pps(pps_word0(8'h12, 10, 2'b01, 160, 2 * 3846, 4, 3846, 2, 8192));
    push_pps(pps_word0(8'h12, 10, 2'b01, 160, 192, 5, 96, 2, 8192));
    push_pps(pps_word0(8'h12, 10, 2'b01, 160, 192, 4, 96, 0, 8192));
    push_pps(pps_word0(8'h12, 10, 2'b10, 160, 192, 3, 96, 1, 8192));
    push_pps(pps_word0(8'h12, 10, 2'b01, 160, 192, 4, 96, 2, 4097));
    push_pps(pps_word0(8'h12, 10, 2'b01, 160, 192, 0, 96, 2, 8192));
    push_data(3);
    drain;
    check_counts;

    // short PPS, then stray words
    push(1'b1, good(96, 2, 2));
    push(1'b1, 128'd1);
    push(1'b1, 128'd2);
    push(1'b1, 128'd3);
    push(1'b1, 128'd4);
    push_data(2);
    drain;
    check_counts;
    if (in_error !== 1'b1)
      fail("short PPS not flagged");

    // limits that must be accepted, then frames back to back
    push_pps(pps_word0(8'h12, 8, 2'b10, 96, 192, 2, 96, 2, 4096));
    push_data(64);
    push_pps(pps_word0(8'h12, 10, 2'b01, 160, 7680, 1, 3840, 1, 8192));
    push_data(1280);
    push_pps(pps_word0(8'h12, 8, 2'b01, 128, 240, 6, 120, 3, 4096));
    push_data(240);
    drain;
    check_counts;
    if (in_error !== 1'b0)
      fail("in_error not cleared by an accepted PPS");

    // back-pressure from the engines
    space_rate = 30;
    push_pps(good(96, 4, 4));
    push_data(128);
    drain;
    check_counts;
    space_rate = 90;

    // core reset in mid-frame: the reference starts over
    push_pps(good(96, 8, 4));
    push_data(256);
    while (queue_pos < queue_len - 100)
      @(posedge clk);
    #(1 + random32(1) % 1000);
    rst_n = 1'b0;
    #1;
    if (in_ready !== 1'b0)
      fail("in_ready not low at once in reset");
    queue_pos = queue_len;
    @(posedge clk);
    #1;
    ref_collect = 0;
    ref_frame_left = 0;
    ref_error = 1'b0;
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin
      exp_grp_len[e] = 0;
      got_grp_len[e] = 0;
      busy_left[e] = 0;
      waiting[e] = 1'b0;
    end
    exp_pps_len = 0;
    got_pps_len = 0;
    repeat (2) @(posedge clk);
    #300;
    rst_n = 1'b1;
    @(posedge clk);
    if (in_error !== 1'b0)
      fail("in_error not cleared by the core reset");
    push_pps(good(96, 2, 2));
    push_data(64);
    drain;
    check_counts;

    // link reset: discard until a PPS goes out after it has ended
    @(posedge clk);
    #100;
    link_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    if (discard !== 1'b1)
      fail("discard not raised by the link reset");
    #100;
    link_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (discard !== 1'b1)
      fail("discard fell before a PPS");
    push_pps(good(96, 2, 2));
    push_data(64);
    discard_seen = 0;
    while (!pps_valid)
      @(posedge clk);
    #1;
    if (discard !== 1'b0)
      fail("discard still high while the new PPS goes out");
    drain;
    check_counts;

    $display("fmt_pps seed %0d: %0d PPS words, %0d + %0d groups", seed_arg, got_pps_len,
             got_grp_len[0], got_grp_len[NUM_ENGINES-1]);
    if (errors == 0)
      $display("PASS fmt_pps seed %0d", seed_arg);
    else
      $display("FAIL fmt_pps seed %0d: %0d errors", seed_arg, errors);
    $finish;
  end

  // watchdog
  initial begin
    #(200000000);
    $display("FAIL fmt_pps seed %0d: timed out", seed_arg);
    $finish;
  end

endmodule
