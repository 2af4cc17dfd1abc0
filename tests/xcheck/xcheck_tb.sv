`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 50;

  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n;
  logic link_rst_n;

  wire         in_ready;
  wire         in_error;
  wire [127:0] out_data;
  wire         out_cfg;
  wire         out_slice;
  wire         out_last;
  wire         out_valid;
  wire [7:0]   scan_out;

  leech_dsc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    (128'd0),
    .in_cfg     (1'b0),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_error   (in_error),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .out_data   (out_data),
    .out_cfg    (out_cfg),
    .out_slice  (out_slice),
    .out_last   (out_last),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  always #0.625ns clk = ~clk;
  always #1.25ns link_clk = ~link_clk;

  bit failed = 1'b0;
  int core_cycles = 0;
  int link_cycles = 0;

  task automatic report(string name, logic [127:0] value, string domain, int cycle);
    if (!failed)
      $display("XCHECK FAIL %s is %0b at %.3f ns, %s cycle %0d after reset", name, value, $realtime, domain, cycle);
    failed = 1'b1;
  endtask

  // both resets fall from unknown at time 0, which resets the synchronizers before the first clock edge. A reset
  // that started low would give them no falling edge, and the unknown synchronizer output would load registers
  // through the else branch of their reset, which hides a missing reset.
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    link_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge link_clk);
    link_rst_n <= 1'b1;
  end

  // outputs are read in the middle of each cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown(in_ready))
        report("in_ready", in_ready, "core", core_cycles);
      if ($isunknown(in_error))
        report("in_error", in_error, "core", core_cycles);
      core_cycles <= core_cycles + 1;
    end
  end

  always @(negedge link_clk) begin
    if (link_rst_n) begin
      if ($isunknown(out_valid))
        report("out_valid", out_valid, "link", link_cycles);
      if ($isunknown(out_cfg))
        report("out_cfg", out_cfg, "link", link_cycles);
      if ($isunknown(out_slice))
        report("out_slice", out_slice, "link", link_cycles);
      if ($isunknown(out_last))
        report("out_last", out_last, "link", link_cycles);
      if (out_valid === 1'b1 && $isunknown(out_data))
        report("out_data", out_data, "link", link_cycles);
      link_cycles <= link_cycles + 1;
    end
  end

  initial begin
    wait (link_rst_n);
    repeat (CHECK_CYCLES) @(posedge link_clk);
    @(negedge link_clk);
    #1ps;
    if (!failed)
      $display("XCHECK PASS: %0d core and %0d link cycles after reset, no unknown control output", core_cycles,
               link_cycles);
    $finish;
  end

endmodule
