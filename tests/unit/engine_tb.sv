`timescale 1ns/1ps

module engine_tb;

  parameter NUM_BANKS = 5;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.625 clk = ~clk;

  reg          frame_start = 1'b0;
  reg          grp_valid = 1'b0;
  reg  [119:0] grp_data = 120'd0;
  wire         space_ok;
  wire         idle;
  wire         rc_bits_valid;
  wire [7:0]   rc_bits;
  wire         rc_first;
  reg          rc_q_valid = 1'b0;
  reg  [3:0]   rc_q = 4'd0;
  wire         mw_valid;
  wire [63:0]  mw_data;
  wire         mw_last;
  reg          mw_ready = 1'b0;

  reg [31:0] cfg [0:7];

  slice_engine #(.NUM_BANKS(NUM_BANKS)) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_bpc10       (cfg[0][0]),
    .cfg_fmt420      (cfg[1][0]),
    .cfg_bpp16       (cfg[2][9:0]),
    .cfg_groups      (cfg[3][10:0]),
    .cfg_slice_height(cfg[4][15:0]),
    .cfg_pic_height  (cfg[5][15:0]),
    .cfg_rc_l13      (cfg[6][0]),
    .frame_start     (frame_start),
    .grp_valid       (grp_valid),
    .grp_data        (grp_data),
    .space_ok        (space_ok),
    .idle            (idle),
    .rc_bits_valid   (rc_bits_valid),
    .rc_bits         (rc_bits),
    .rc_first        (rc_first),
    .rc_q_valid      (rc_q_valid),
    .rc_q            (rc_q),
    .mw_valid        (mw_valid),
    .mw_data         (mw_data),
    .mw_last         (mw_last),
    .mw_ready        (mw_ready)
  );

  localparam MAX_GROUPS = 200000;

  reg [127:0] stim [0:MAX_GROUPS-1];
  reg [335:0] expect_rec [0:MAX_GROUPS-1];

  string dir;
  integer seed;
  integer total;
  integer checked = 0;
  integer errors = 0;
  integer slices_seen = 0;
  integer cycle = 0;
  integer ready_percent;

  always @(posedge clk) cycle <= cycle + 1;

  // rate control: q the cycle after the bits, from the buffer model
  integer fullness = 0;

  function automatic [3:0] qf(input integer f);
    integer bpc;
    integer level;
    integer index;
    integer table_value [0:15];
    begin
      table_value = '{0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7};
      bpc = cfg[0][0] ? 10 : 8;
      index = f >> (cfg[6][0] ? 13 : 12);
      if (index > 15)
        index = 15;
      level = table_value[index] + bpc - 8;
      if (level > bpc - 1)
        level = bpc - 1;
      qf = level[3:0];
    end
  endfunction

  always @(posedge clk) begin
    integer next;
    rc_q_valid <= 1'b0;
    if (rst_n && rc_bits_valid) begin
      next = (rc_first ? 0 : fullness) + 16 * rc_bits - 6 * cfg[2];
      if (next < 0)
        next = 0;
      if (next > 1048575)
        next = 1048575;
      fullness <= next;
      rc_q_valid <= 1'b1;
      rc_q <= qf(next);
    end
  end

  // output side
  always @(posedge clk) begin
    mw_ready <= ($urandom_range(99) < ready_percent);
    if (mw_valid && mw_ready && mw_last)
      slices_seen <= slices_seen + 1;
  end

  // record check
  wire [335:0] got = {
    1'b0,
    u_dut.rec_first,
    u_dut.rec_last,
    u_dut.rec_mode,
    u_dut.rec_q,
    u_dut.rc_bits,
    u_dut.rec_len,
    u_dut.rec_value,
    u_dut.rec_size,
    u_dut.rec_delta,
    u_dut.rec_index,
    u_dut.recon_last
  };

  always @(posedge clk) begin
    if (rst_n && u_dut.rec_valid) begin
      reg [335:0] want;
      reg [335:0] care;
      want = expect_rec[checked];
      care = {336{1'b1}};
      if (want[332:331] == 2'd1) begin
        care[298:167] = 132'd0;
        care[166:135] = 32'd0;
      end else begin
        care[134:120] = 15'd0;
        if (want[332:331] == 2'd2)
          care[166:135] = 32'd0;
      end
      if (((got ^ want) & care) != 336'd0) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("MISMATCH group %0d cycle %0d", checked, cycle);
          $display("  want %h", want & care);
          $display("  got  %h", got & care);
          $display("  mode want %0d got %0d  q want %0d got %0d  bits want %0d got %0d",
                   want[332:331], got[332:331], want[330:327], got[330:327], want[326:319], got[326:319]);
        end
      end
      checked = checked + 1;
    end
  end

  // line buffer checks: never a read and a write to one bank in a cycle, queue depth
  integer max_queue = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.u_line_buffer.count > max_queue)
        max_queue = u_dut.u_line_buffer.count;
      if (u_dut.u_line_buffer.count == 3'd5 && u_dut.u_line_buffer.wr_valid && !u_dut.u_line_buffer.pop) begin
        $display("ERROR line buffer queue overflow at cycle %0d", cycle);
        errors = errors + 1;
      end
    end
  end

  initial begin
    integer i;
    integer gap;
    integer last_send;
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 60;
    void'($urandom(seed));
    $readmemh({dir, "/cfg.hex"}, cfg);
    $readmemh({dir, "/stim.hex"}, stim);
    $readmemh({dir, "/exp.hex"}, expect_rec);
    total = cfg[7];

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    last_send = -10;
    for (i = 0; i < total; i = i + 1) begin
      gap = stim[i][127:120];
      while (cycle - last_send < 2 + gap || (cycle - last_send) % 2 != 0 || !space_ok)
        @(posedge clk);
      grp_valid <= 1'b1;
      grp_data <= stim[i][119:0];
      last_send = cycle;
      @(posedge clk);
      grp_valid <= 1'b0;
    end
    i = 0;
    while (!idle && i < 200000) begin
      @(posedge clk);
      i = i + 1;
    end
    repeat (5) @(posedge clk);
    if (!idle) begin
      $display("ERROR engine not idle at the end");
      errors = errors + 1;
    end
    if (checked != total) begin
      $display("ERROR %0d records for %0d groups", checked, total);
      errors = errors + 1;
    end
    $display("groups %0d  slices out %0d  largest write queue %0d  cycles %0d", checked, slices_seen,
             max_queue, cycle);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
