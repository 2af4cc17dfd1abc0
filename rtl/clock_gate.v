module clock_gate (
  input  clk,
  input  en,
  input  rst_n,
  input  test_en,
  output gclk
);

  // keep the gated registers clocked while reset is applied
  ICGx2_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (en | ~rst_n),
    .SE  (test_en),
    .GCLK(gclk)
  );

endmodule
