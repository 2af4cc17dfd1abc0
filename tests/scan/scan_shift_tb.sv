`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam realtime HALF_PERIOD = 5ns;

  logic         clk = 1'b0;
  logic         link_clk = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;
  wire  [127:0] out_data;
  wire          in_ready;
  wire          in_error;
  wire          out_cfg;
  wire          out_slice;
  wire          out_last;
  wire          out_valid;

  leech_dsc dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .in_data    (128'd0),
    .in_cfg     (1'b0),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_error   (in_error),
    .link_clk   (link_clk),
    .link_rst_n (1'b1),
    .out_data   (out_data),
    .out_cfg    (out_cfg),
    .out_slice  (out_slice),
    .out_last   (out_last),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (1'b1),
    .test_mode  (1'b1)
  );

  // both clocks at the shift period, in phase
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD link_clk = ~link_clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int first_bad [CHAINS];
  int cycles;
  int failed;

  // one PRBS-31 sequence a chain, from its own seed
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] lfsr = 31'h2545_F491 * (chain + 1) | 31'd1;
      for (int index = 0; index < cycles; index++) begin
        pattern[chain][index] = lfsr[30];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  endtask

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        length[chain] = 0;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 1'b0;
      if (length[chain] > longest)
        longest = length[chain];
      first_bad[chain] = -1;
    end

    // every chain is filled with the pattern and then emptied of it
    cycles = 2 * longest + 64;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL longest chain %0d is out of range", longest);
      $fatal(1);
    end
    make_patterns();

    // scan_out is read and scan_in changed in the middle of the cycle, away from both clock edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] && first_bad[chain] < 0) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            first_bad[chain] = cycle;
            $display("SCAN FAIL chain %0d cycle %0d: scan_out is %b, expected %b (bit %0d of the pattern)",
                     chain, cycle, scan_out[chain], expected, cycle - length[chain]);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > 0 && first_bad[chain] >= 0)
        failed++;
    if (failed == 0)
      $display("shift pass: %0d cycles, longest chain %0d flops", cycles, longest);
    else
      $display("shift fail: %0d chains", failed);
    $finish;
  end

endmodule
