`timescale 1ns / 1ps

module rc_tb;

  localparam MAX_CYCLES = 200000;

  logic        clk;
  logic        rst_n;
  logic        cfg_bpc10;
  logic [9:0]  cfg_bpp16;
  logic        cfg_rc_l13;
  logic [1:0]  bits_valid;
  logic [15:0] bits;
  logic [1:0]  first;
  wire  [1:0]  q_valid;
  wire  [7:0]  q;

  rate_control #(.NUM_ENGINES(2)) u_rate_control (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_bpc10 (cfg_bpc10),
    .cfg_bpp16 (cfg_bpp16),
    .cfg_rc_l13(cfg_rc_l13),
    .bits_valid(bits_valid),
    .bits      (bits),
    .first     (first),
    .q_valid   (q_valid),
    .q         (q)
  );

  initial clk = 1'b0;
  always #0.625 clk = ~clk;

  logic [31:0] table_in [0:MAX_CYCLES-1];
  string       path;
  int          cycles;
  int          checks;
  int          failures;
  int          bpp;
  int          bpc10;
  int          l13;

  initial begin
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case");
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    if (!$value$plusargs("bpp16=%d", bpp)) bpp = 128;
    if (!$value$plusargs("bpc10=%d", bpc10)) bpc10 = 0;
    if (!$value$plusargs("l13=%d", l13)) l13 = 0;
    $readmemh({path, ".rc.hex"}, table_in);
    cfg_bpp16 = bpp;
    cfg_bpc10 = bpc10;
    cfg_rc_l13 = l13;
    bits_valid = 2'b00;
    bits = 16'd0;
    first = 2'b00;
    checks = 0;
    failures = 0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // stimulus and expected q, a row a cycle
    for (int t = 0; t < cycles; t++) begin
      first = table_in[t][29:28];
      bits_valid = table_in[t][27:26];
      bits = table_in[t][25:10];
      #0.5;
      if (q_valid !== table_in[t][9:8]) begin
        if (failures < 10)
          $display("FAIL cycle %0d: q_valid %b, want %b", t, q_valid, table_in[t][9:8]);
        failures++;
      end
      for (int e = 0; e < 2; e++)
        if (table_in[t][8 + e]) begin
          checks++;
          if (q[4 * e +: 4] !== table_in[t][4 * e +: 4]) begin
            if (failures < 10)
              $display("FAIL cycle %0d engine %0d: q %0d, want %0d", t, e, q[4 * e +: 4], table_in[t][4 * e +: 4]);
            failures++;
          end
        end
      @(posedge clk);
      #0.1;
    end
    $display("q values checked %0d", checks);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    $finish;
  end

endmodule
