`timescale 1ps/1ps

module fifo_reset_tb;

  reg clk = 1'b0;
  reg link_clk = 1'b0;
  reg rst_n = 1'b1;
  reg link_rst_n = 1'b1;
  reg test_mode = 1'b0;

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
  integer seed_arg;
  integer clk_half = 625;
  integer link_half = 1000;
  integer link_phase = 0;

  wire rst_core_n;
  wire rst_link_n;

  reg          wr_valid;
  reg  [130:0] wr_data;
  wire         wr_ready;
  wire         rd_valid;
  wire [130:0] rd_data;
  wire         rd_take;
  wire         rd_active;
  wire [127:0] out_data;
  wire         out_cfg;
  wire         out_slice;
  wire         out_last;
  wire         out_valid;
  reg          out_ready;

  reset_sync u_rst_core (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(rst_core_n));
  reset_sync u_rst_link (.clk(link_clk), .rst_n_in(link_rst_n), .test_mode(test_mode), .rst_n_out(rst_link_n));

  link_fifo u_link_fifo (
    .clk(clk), .rst_n(rst_core_n), .wr_valid(wr_valid), .wr_data(wr_data), .wr_ready(wr_ready),
    .link_clk(link_clk), .link_rst_n(rst_link_n), .rd_valid(rd_valid), .rd_data(rd_data),
    .rd_take(rd_take), .rd_active(rd_active)
  );

  link_out u_link_out (
    .link_clk(link_clk), .link_rst_n(rst_link_n), .rd_valid(rd_valid), .rd_data(rd_data),
    .rd_take(rd_take), .rd_active(rd_active), .out_data(out_data), .out_cfg(out_cfg),
    .out_slice(out_slice), .out_last(out_last), .out_valid(out_valid), .out_ready(out_ready)
  );

  // word n carries n in every field, so a stale or torn word shows
  function [130:0] word;
    input [31:0] n;
    begin
      word = {n[2:0], n, ~n, n, ~n};
    end
  endfunction

  localparam MAX_WORDS = 200000;

  reg [63:0] write_time [0:MAX_WORDS-1];
  reg [63:0] reset_times [0:255];
  integer reset_count = 0;
  integer written = 0;
  integer received = 0;
  integer last_seen = -1;
  integer errors = 0;
  integer gaps = 0;
  integer after_last_reset = 0;
  reg [63:0] last_reset_end = 0;
  integer valid_rate;
  integer ready_rate;

  // clocks start once the seed has set their periods
  initial begin
    #10;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #10;
    #(link_phase);
    forever #(link_half) link_clk = ~link_clk;
  end

  task fail;
    input [8*64-1:0] what;
    begin
      errors = errors + 1;
      if (errors < 10)
        $display("ERROR %0t: %0s", $time, what);
    end
  endtask

  // core side writer
  always @(posedge clk) begin
    if (wr_valid & wr_ready) begin
      write_time[written] <= $time;
      written = written + 1;
      wr_data <= word(written);
    end
    if (!rst_n & wr_ready)
      fail("wr_ready high in core reset");
    wr_valid <= (random32(1) % 100) < valid_rate;
  end

  initial begin
    wr_data = word(0);
    wr_valid = 1'b0;
  end

  // link side reader and checks
  integer n;
  integer k;
  integer r;
  reg stale;
  always @(posedge link_clk) begin
    if (out_valid & out_ready) begin
      n = out_data[127:96];
      if (out_data !== {n[31:0], ~n[31:0], n[31:0], ~n[31:0]} || {out_cfg, out_slice, out_last} !== n[2:0])
        fail("torn or unknown word");
      else if (n >= written)
        fail("word never written");
      else begin
        if (n <= last_seen)
          fail("word repeated or out of order");
        if (n > last_seen + 1) begin
          gaps = gaps + 1;
          // the words skipped must predate a reset
          stale = 1'b1;
          for (r = 0; r < reset_count; r = r + 1)
            if (reset_times[r] + 64'd60000 >= write_time[n - 1] && reset_times[r] <= write_time[n])
              stale = 1'b0;
          if (stale)
            fail("words lost without a reset");
        end
        // nothing written before a reset may leave well after it
        for (r = 0; r < reset_count; r = r + 1)
          if (write_time[n] < reset_times[r] && $time > reset_times[r] + 64'd40000)
            fail("stale word after a reset");
        last_seen = n;
        received = received + 1;
        if ($time > last_reset_end)
          after_last_reset = after_last_reset + 1;
      end
    end
    out_ready <= (random32(1) % 100) < ready_rate;
  end

  always @(negedge link_rst_n) begin
    #1;
    if (out_valid !== 1'b0)
      fail("out_valid not low at once");
  end

  always @(posedge out_valid) begin
    #1;
    if (!link_rst_n)
      fail("out_valid rose in link reset");
  end

  task core_reset;
    input integer cycles;
    begin
      rst_n = 1'b0;
      reset_times[reset_count] = $time;
      reset_count = reset_count + 1;
      repeat (cycles) @(posedge clk);
      #(clk_half / 2);
      rst_n = 1'b1;
      last_reset_end = $time;
    end
  endtask

  task link_reset;
    input integer cycles;
    begin
      link_rst_n = 1'b0;
      reset_times[reset_count] = $time;
      reset_count = reset_count + 1;
      repeat (cycles) @(posedge link_clk);
      #(link_half / 2);
      link_rst_n = 1'b1;
      last_reset_end = $time;
    end
  endtask

  // resets fall between clock edges
  task mid_core;
    begin
      @(negedge clk);
      #(1 + random32(1) % (clk_half / 2));
    end
  endtask

  task mid_link;
    begin
      @(negedge link_clk);
      #(1 + random32(1) % (link_half / 2));
    end
  endtask

  // a reset that falls inside a cycle in which a transfer is offered on its side
  task core_reset_on_transfer;
    begin
      @(posedge clk);
      while (!(wr_valid & wr_ready))
        @(posedge clk);
      #(clk_half);
      core_reset(1 + random32(1) % 4);
    end
  endtask

  task link_reset_on_transfer;
    begin
      @(posedge link_clk);
      while (!(out_valid & out_ready))
        @(posedge link_clk);
      #(link_half);
      link_reset(1 + random32(1) % 4);
    end
  endtask

  integer step;
  initial begin
    if (!$value$plusargs("seed=%d", seed_arg))
      seed_arg = 1;
    seed = seed_arg * 7919 + 17;
    rng_state = seed;
    seed = random32(1);
    link_half = 500 + random32(1) % 1500;
    link_phase = random32(1) % (2 * link_half);
    valid_rate = 50 + random32(1) % 51;
    ready_rate = 30 + random32(1) % 71;
    out_ready = 1'b0;
    $display("seed %0d: clk half %0d ps, link_clk half %0d ps, phase %0d ps, valid %0d%%, ready %0d%%",
             seed_arg, clk_half, link_half, link_phase, valid_rate, ready_rate);

    // power up with both resets
    #(100);
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(20000);
    rst_n = 1'b1;
    #(random32(1) % 5000);
    link_rst_n = 1'b1;

    for (step = 0; step < 24; step = step + 1) begin
      #(20000 + random32(1) % 200000);
      case (random32(1) % 6)
        0: begin
          mid_core;
          core_reset(1 + random32(1) % 20);
        end
        1: begin
          mid_link;
          link_reset(1 + random32(1) % 20);
        end
        2: core_reset_on_transfer;
        3: link_reset_on_transfer;
        4: begin
          fork
            begin
              mid_core;
              core_reset(1 + random32(1) % 10);
            end
            begin
              #(random32(1) % 8000);
              mid_link;
              link_reset(1 + random32(1) % 10);
            end
          join
        end
        default: begin
          // two resets in quick succession on one side
          mid_core;
          core_reset(1);
          #(random32(1) % 4000);
          mid_core;
          core_reset(1 + random32(1) % 3);
        end
      endcase
    end

    #(60000);
    if (after_last_reset == 0)
      fail("no traffic after the last reset");

    // stop writing and drain
    valid_rate = 0;
    ready_rate = 100;
    #(120000);
    if (last_seen != written - 1)
      fail("words left behind at the end");

    $display("seed %0d: %0d written, %0d received, %0d resets, %0d gaps across resets",
             seed_arg, written, received, reset_count, gaps);
    if (errors == 0)
      $display("PASS fifo_reset seed %0d", seed_arg);
    else
      $display("FAIL fifo_reset seed %0d: %0d errors", seed_arg, errors);
    $finish;
  end

  // watchdog
  initial begin
    #(200000000);
    $display("FAIL fifo_reset seed %0d: timed out", seed_arg);
    $finish;
  end

endmodule
