module reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg [1:0] stage;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // scan test drives the reset pin directly
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
