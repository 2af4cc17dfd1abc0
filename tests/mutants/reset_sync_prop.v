module reset_sync_prop (
  input clk,
  input rst_n_in,
  input test_mode
);

  wire rst_n_out;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  // the values of rst_n_out at the last two rising edges of clk, as the core's registers take them
  reg started = 1'b0;
  reg clk_last = 1'b1;
  reg out_last = 1'b0;
  reg [1:0] taken = 2'b00;

  wire rising = clk & !clk_last;

  always @($global_clock) begin
    started <= 1'b1;
    clk_last <= clk;
    out_last <= rst_n_out;
    if (rising)
      taken <= {taken[0], out_last};
  end

  always @* begin
    if (!started)
      assume (!rst_n_in);
`ifndef TEST_MODE
    assume (!test_mode);
`endif
    // a reset taken at one edge is taken at the next one too
    if (started & rising)
      assert (!(taken[1] & !taken[0] & out_last));
  end

`ifdef COVER
  // a release, and a pulse on rst_n_in between two edges that the output takes
  always @* begin
    cover (started & rising & !taken[1] & !taken[0] & out_last);
    cover (started & rising & taken[1] & taken[0] & !out_last & rst_n_in);
  end
`endif

endmodule
