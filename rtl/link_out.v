module link_out (
  input          link_clk,
  input          link_rst_n,
  input          rd_valid,
  input  [130:0] rd_data,
  output         rd_take,
  input          rd_active,
  output [127:0] out_data,
  output         out_cfg,
  output         out_slice,
  output         out_last,
  output         out_valid,
  input          out_ready
);

  reg         valid_q;
  reg [130:0] word_q;

  // out_ready goes straight to the load, a registered ready would repeat or lose a word
  wire load = rd_valid & (~valid_q | out_ready);

  assign rd_take = load;

  always @(posedge link_clk) begin
    if (!link_rst_n)
      valid_q <= 1'b0;
    else if (!rd_active)
      valid_q <= 1'b0;
    else if (load)
      valid_q <= 1'b1;
    else if (out_ready)
      valid_q <= 1'b0;
  end

  always @(posedge link_clk) begin
    if (load)
      word_q <= rd_data;
  end

  assign out_data = word_q[127:0];
  assign out_last = word_q[128];
  assign out_slice = word_q[129];
  assign out_cfg = word_q[130];

  // low from the asynchronous assertion of the link reset
  assign out_valid = valid_q & link_rst_n;

endmodule
