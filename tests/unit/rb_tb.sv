`timescale 1ns / 1ps

module rb_tb;

  localparam MAX_RECORDS = 65536;
  localparam MAX_WORDS = 262144;
  localparam LATENCY = 18;

  logic         clk;
  logic         rst_n;
  logic         cfg_bpc10;
  logic         cfg_fmt420;
  logic         grp_valid;
  logic         grp_first;
  logic         grp_last;
  logic [1:0]   grp_mode;
  logic [3:0]   grp_q;
  logic [15:0]  grp_size;
  logic [15:0]  grp_delta;
  logic [131:0] grp_value;
  logic [14:0]  grp_index;
  logic [19:0]  grp_len;
  logic         frame_start;
  logic         mw_ready;

  wire          len_valid;
  wire          len_first;
  wire          len_last;
  wire [19:0]   len_units;
  wire [1:0]    word_valid;
  wire          word_pair;
  wire [127:0]  word_data;
  wire [1:0]    word_slast;
  wire          enc_busy;
  wire          space_ok;
  wire          idle;
  wire          mw_valid;
  wire [63:0]   mw_data;
  wire          mw_last;

  entropy_enc u_entropy_enc (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_bpc10 (cfg_bpc10),
    .cfg_fmt420(cfg_fmt420),
    .grp_valid (grp_valid),
    .grp_first (grp_first),
    .grp_last  (grp_last),
    .grp_mode  (grp_mode),
    .grp_q     (grp_q),
    .grp_size  (grp_size),
    .grp_delta (grp_delta),
    .grp_value (grp_value),
    .grp_index (grp_index),
    .grp_len   (grp_len),
    .len_valid (len_valid),
    .len_first (len_first),
    .len_last  (len_last),
    .len_units (len_units),
    .word_valid(word_valid),
    .word_pair (word_pair),
    .word_data (word_data),
    .word_slast(word_slast),
    .busy      (enc_busy)
  );

  rate_buffer u_rate_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_fmt420 (cfg_fmt420),
    .len_valid  (len_valid),
    .len_first  (len_first),
    .len_last   (len_last),
    .len_units  (len_units),
    .word_valid (word_valid),
    .word_pair  (word_pair),
    .word_data  (word_data),
    .word_slast (word_slast),
    .enc_busy   (enc_busy),
    .frame_start(frame_start),
    .space_ok   (space_ok),
    .idle       (idle),
    .mw_valid   (mw_valid),
    .mw_data    (mw_data),
    .mw_last    (mw_last),
    .mw_ready   (mw_ready)
  );

  initial clk = 1'b0;
  always #0.625 clk = ~clk;

  logic [223:0] records [0:MAX_RECORDS-1];
  logic [64:0]  expected [0:MAX_WORDS-1];
  logic [66:0]  sub_expected [0:MAX_WORDS-1];
  logic [64:0]  sub_seen [0:3][0:MAX_WORDS/4-1];
  int           sub_count [0:3];
  int           sub_want [0:3];
  int           release_at [0:MAX_RECORDS-1];

  string        path;
  int           record_total;
  int           word_total;
  int           sub_total;
  int           stall_rate;
  int           seed;
  int           cycle;
  int           launched;
  int           presented;
  int           last_launch;
  int           received;
  int           failures;
  int           stall_left;
  int           quiet;
  int           most_held;
  int           most_queued;
  int           most_requests;
  int           low_cycles;
  int           read_stalls;
  logic [223:0] rec;

  // group records enter a delay line while space_ok is high, like an engine's groups in flight
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && space_ok && launched < record_total &&
        cycle - last_launch >= records[launched][223:209] && cycle - last_launch >= 2) begin
      release_at[launched] <= cycle + LATENCY;
      last_launch <= cycle;
      launched <= launched + 1;
    end
  end

  always @(posedge clk) begin
    grp_valid <= 1'b0;
    if (rst_n && presented < launched && release_at[presented] == cycle) begin
      rec = records[presented];
      grp_valid <= 1'b1;
      grp_len <= rec[19:0];
      grp_index <= rec[34:20];
      grp_value <= rec[166:35];
      grp_delta <= rec[182:167];
      grp_size <= rec[198:183];
      grp_q <= rec[202:199];
      grp_mode <= rec[204:203];
      grp_last <= rec[205];
      grp_first <= rec[206];
      presented <= presented + 1;
    end
  end

  // long and short stalls of the output
  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      mw_ready <= 1'b0;
    end else if ($urandom_range(0, 999) < stall_rate) begin
      stall_left <= $urandom_range(1, 600);
      mw_ready <= 1'b0;
    end else begin
      mw_ready <= ($urandom_range(0, 3) != 0);
    end
  end

  always @(posedge clk)
    if (rst_n && mw_valid && mw_ready) begin
      if (received >= word_total) begin
        $display("FAIL extra mux word %016x", mw_data);
        failures <= failures + 1;
      end else if ({mw_last, mw_data} !== expected[received]) begin
        if (failures < 10)
          $display("FAIL mux word %0d: got %0d %016x want %0d %016x", received, mw_last, mw_data,
                   expected[received][64], expected[received][63:0]);
        failures <= failures + 1;
      end
      received <= received + 1;
    end

  always @(posedge clk)
    if (rst_n)
      for (int s = 0; s < 2; s++)
        if (word_valid[s]) begin
          sub_seen[2 * word_pair + s][sub_count[2 * word_pair + s]] <= {word_slast[s], word_data[64 * s +: 64]};
          sub_count[2 * word_pair + s] <= sub_count[2 * word_pair + s] + 1;
        end

  // occupancy watch
  always @(posedge clk)
    if (rst_n) begin
      for (int c = 0; c < 4; c++)
        if (u_rate_buffer.held[c] > most_held)
          most_held = u_rate_buffer.held[c];
      if (u_rate_buffer.write_count > most_queued) most_queued <= u_rate_buffer.write_count;
      if (u_rate_buffer.request_count > most_requests) most_requests <= u_rate_buffer.request_count;
      if (!space_ok) low_cycles <= low_cycles + 1;
      if (u_rate_buffer.held[0] > 64 || u_rate_buffer.held[1] > 64 ||
          u_rate_buffer.held[2] > 64 || u_rate_buffer.held[3] > 64) begin
        $display("FAIL region overflow at cycle %0d", cycle);
        failures <= failures + 1;
      end
      if (u_rate_buffer.write_count > 6) begin
        $display("FAIL write queue overflow at cycle %0d", cycle);
        failures <= failures + 1;
      end
      if (mw_valid && !mw_ready)
        read_stalls <= read_stalls + 1;
    end

  initial begin
    if (!$value$plusargs("records=%d", record_total)) record_total = 0;
    if (!$value$plusargs("words=%d", word_total)) word_total = 0;
    if (!$value$plusargs("subwords=%d", sub_total)) sub_total = 0;
    if (!$value$plusargs("stall=%d", stall_rate)) stall_rate = 2;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case");
    $readmemh({path, ".rec.hex"}, records);
    $readmemh({path, ".mux.hex"}, expected);
    $readmemh({path, ".sub.hex"}, sub_expected);
    cfg_fmt420 = records[0][207];
    cfg_bpc10 = records[0][208];

    cycle = 0;
    launched = 0;
    presented = 0;
    last_launch = -100;
    received = 0;
    failures = 0;
    stall_left = 0;
    most_held = 0;
    most_queued = 0;
    most_requests = 0;
    low_cycles = 0;
    read_stalls = 0;
    for (int c = 0; c < 4; c++) begin
      sub_count[c] = 0;
      sub_want[c] = 0;
    end
    mw_ready = 1'b0;
    frame_start = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    @(posedge clk);
    #0.1 frame_start = 1'b1;
    @(posedge clk);
    #0.1 frame_start = 1'b0;

    quiet = 0;
    while (received < word_total && quiet < 20000) begin
      int earlier;
      earlier = received;
      @(posedge clk);
      quiet = (received == earlier && presented == launched) ? quiet + 1 : 0;
    end
    if (received < word_total) begin
      $display("FAIL stuck after %0d of %0d mux words (%0d of %0d groups launched), space_ok %0d",
               received, word_total, launched, record_total, space_ok);
      failures++;
    end
    repeat (40) @(posedge clk);
    if (!idle) begin
      $display("FAIL not idle at the end");
      failures++;
    end

    // each substream's words, in order, with the slice-last mark
    for (int i = 0; i < sub_total; i++) begin
      int c;
      c = sub_expected[i][66:65];
      if (sub_want[c] >= sub_count[c] || sub_seen[c][sub_want[c]] !== sub_expected[i][64:0]) begin
        if (failures < 20)
          $display("FAIL substream %0d word %0d", c, sub_want[c]);
        failures++;
      end
      sub_want[c]++;
    end
    for (int c = 0; c < 4; c++)
      if (sub_want[c] != sub_count[c]) begin
        $display("FAIL substream %0d: %0d words, %0d expected", c, sub_count[c], sub_want[c]);
        failures++;
      end

    $display("groups %0d mux words %0d cycles %0d space_ok low %0d output stalled %0d",
             record_total, received, cycle, low_cycles, read_stalls);
    $display("largest region %0d words, write queue %0d, request queue %0d", most_held, most_queued,
             most_requests);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    $finish;
  end

endmodule
