`timescale 1ns / 1ps

module om_tb;

  localparam MAX_WORDS = 8192;

  logic         clk;
  logic         rst_n;
  logic [1:0]   mw_valid;
  logic [127:0] mw_data;
  logic [1:0]   mw_last;
  wire  [1:0]   mw_ready;
  logic         pps_valid;
  logic [127:0] pps_data;
  wire          pps_ready;
  logic         discard;
  wire          wr_valid;
  wire  [130:0] wr_data;
  logic         wr_ready;
  wire          idle;

  out_mux #(.NUM_ENGINES(2)) u_out_mux (
    .clk      (clk),
    .rst_n    (rst_n),
    .mw_valid (mw_valid),
    .mw_data  (mw_data),
    .mw_last  (mw_last),
    .mw_ready (mw_ready),
    .pps_valid(pps_valid),
    .pps_data (pps_data),
    .pps_ready(pps_ready),
    .discard  (discard),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .wr_ready (wr_ready),
    .idle     (idle)
  );

  initial clk = 1'b0;
  always #0.625 clk = ~clk;

  logic [64:0]  words [0:1][0:MAX_WORDS-1];
  logic [128:0] pairs [0:1][0:MAX_WORDS/2-1];
  logic [127:0] pps [0:15];
  string        path;
  int           word_count [0:1];
  int           pair_count [0:1];
  int           sent [0:1];
  int           got [0:1];
  int           pps_sent;
  int           pps_got;
  int           pps_limit;
  int           failures;
  int           both_full;
  int           alternations;
  int           last_slice;
  int           frame_pairs;
  logic         flowing;
  logic         dropping;

  // sources
  always @(posedge clk)
    if (rst_n) begin
      for (int e = 0; e < 2; e++) begin
        if (mw_valid[e] && mw_ready[e])
          sent[e] = sent[e] + 1;
        mw_valid[e] <= flowing && sent[e] < word_count[e] && ($urandom_range(0, 4) != 0);
        mw_data[64 * e +: 64] <= words[e][sent[e]][63:0];
        mw_last[e] <= words[e][sent[e]][64];
      end
      if (pps_valid && pps_ready)
        pps_sent = pps_sent + 1;
      pps_valid <= pps_sent < pps_limit;
      pps_data <= pps[pps_sent % 16];
    end

  always @(posedge clk)
    wr_ready <= ($urandom_range(0, 9) < 7);

  // sink checks
  always @(posedge clk)
    if (rst_n && wr_valid && wr_ready) begin
      if (dropping) begin
        $display("FAIL word out during discard");
        failures++;
      end else if (wr_data[130]) begin
        if (wr_data[129:0] !== {2'b00, pps[pps_got % 16]}) begin
          $display("FAIL PPS word %0d", pps_got);
          failures++;
        end
        pps_got++;
      end else begin
        int e;
        e = wr_data[129];
        if (got[e] >= pair_count[e] || wr_data[128:0] !== pairs[e][got[e]]) begin
          if (failures < 10)
            $display("FAIL engine %0d pair %0d", e, got[e]);
          failures++;
        end
        got[e]++;
        if (e != last_slice) alternations++;
        last_slice = e;
      end
    end

  always @(posedge clk)
    if (u_out_mux.pair_valid == 2'b11) both_full++;

  initial begin
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case");
    if (!$value$plusargs("words0=%d", word_count[0])) word_count[0] = 0;
    if (!$value$plusargs("words1=%d", word_count[1])) word_count[1] = 0;
    pair_count[0] = word_count[0] / 2;
    pair_count[1] = word_count[1] / 2;
    $readmemh({path, ".mw0.hex"}, words[0]);
    $readmemh({path, ".mw1.hex"}, words[1]);
    $readmemh({path, ".pair0.hex"}, pairs[0]);
    $readmemh({path, ".pair1.hex"}, pairs[1]);
    $readmemh({path, ".pps.hex"}, pps);
    sent[0] = 0;
    sent[1] = 0;
    got[0] = 0;
    got[1] = 0;
    pps_sent = 0;
    pps_got = 0;
    pps_limit = 0;
    failures = 0;
    both_full = 0;
    alternations = 0;
    last_slice = 0;
    flowing = 1'b0;
    dropping = 1'b0;
    discard = 1'b0;
    mw_valid = 2'b00;
    pps_valid = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // a PPS ahead of the frame
    pps_limit = 8;
    wait (pps_got == 8);
    if (!idle) begin
      @(posedge clk);
      #0.1;
    end

    // coded words, with PPS words pushed in half way
    flowing = 1'b1;
    wait (got[0] + got[1] > (pair_count[0] + pair_count[1]) / 2);
    pps_limit = 16;
    wait (got[0] == pair_count[0] && got[1] == pair_count[1] && pps_got == 16);
    flowing = 1'b0;
    repeat (4) @(posedge clk);
    if (!idle) begin
      $display("FAIL not idle after the frame");
      failures++;
    end

    // discard with words in flight
    frame_pairs = got[0] + got[1];
    sent[0] = 0;
    sent[1] = 0;
    got[0] = 0;
    got[1] = 0;
    flowing = 1'b1;
    repeat (30) @(posedge clk);
    #0.1 discard = 1'b1;
    @(posedge clk);
    #0.1 dropping = 1'b1;
    repeat (30) begin
      @(posedge clk);
      #0.1;
      if (mw_ready !== 2'b11 || wr_valid) begin
        $display("FAIL discard does not drop");
        failures++;
      end
    end
    flowing = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 discard = 1'b0;
    dropping = 1'b0;
    @(posedge clk);
    #0.1;
    if (!idle) begin
      $display("FAIL not idle after discard");
      failures++;
    end

    $display("pairs %0d, PPS words %0d, cycles with both engines waiting %0d, engine changes %0d",
             frame_pairs, pps_got, both_full, alternations);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    $finish;
  end

endmodule
