module packer_miter (
  input        clk,
  input        rst_n,
  input        in_valid,
  input        stray,
  input        in_first,
  input        in_last,
  input [25:0] in_bits,
  input [4:0]  in_len
);

  wire        out_valid_real;
  wire        out_valid_mutant;
  wire [63:0] out_data_real;
  wire [63:0] out_data_mutant;
  wire        out_slast_real;
  wire        out_slast_mutant;
  wire        busy_real;
  wire        busy_mutant;

  entropy_enc_packer u_real (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_last  (in_last),
    .in_bits  (in_bits),
    .in_len   (in_len),
    .out_valid(out_valid_real),
    .out_data (out_data_real),
    .out_slast(out_slast_real),
    .busy     (busy_real)
  );

  // late_valid without its reset passes one more unit, at the second edge of a reset
  entropy_enc_packer u_mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid | stray),
    .in_first (in_first),
    .in_last  (in_last),
    .in_bits  (in_bits),
    .in_len   (in_len),
    .out_valid(out_valid_mutant),
    .out_data (out_data_mutant),
    .out_slast(out_slast_mutant),
    .busy     (busy_mutant)
  );

  reg started = 1'b0;
  reg rst_n_last = 1'b0;
  reg armed = 1'b1;
  reg stray_seen = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    rst_n_last <= rst_n;
    if (!rst_n)
      armed <= 1'b1;
    else if (in_valid)
      armed <= 1'b0;
    if (stray)
      stray_seen <= 1'b1;
  end

  // reset in the first cycle; the first unit after a reset opens a slice
  always @* begin
    if (!started)
      assume (!rst_n);
`ifdef ONE_EDGE
    if (stray)
      assume (!rst_n_last);
`else
    if (stray)
      assume (!rst_n & !rst_n_last);
`endif
`ifndef ANY_FIRST
    if (rst_n & armed & in_valid)
      assume (in_first);
`endif
  end

  // the rate buffer takes a word only with its valid, and reads busy through a register that the reset clears
  always @* begin
    if (started) begin
      assert (out_valid_real == out_valid_mutant);
      assert (out_slast_real == out_slast_mutant);
      if (out_valid_real)
        assert (out_data_real == out_data_mutant);
      if (rst_n)
        assert (busy_real == busy_mutant);
    end
  end

`ifdef COVER
  // a stray unit, then a slice that ends in a partial word
  always @*
    cover (stray_seen & rst_n & out_valid_real & out_slast_real);
`endif

endmodule
