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
  reg [2:0]   tag_q;
  reg [127:0] word_q;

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

  // the word's flags are control outputs and are cleared by the link reset
  always @(posedge link_clk) begin
    if (!link_rst_n)
      tag_q <= 3'b000;
    else if (load)
      tag_q <= rd_data[130:128];
  end

  always @(posedge link_clk) begin
    if (load)
      word_q <= rd_data[127:0];
  end

  assign out_data = word_q;
  assign out_last = tag_q[0];
  assign out_slice = tag_q[1];
  assign out_cfg = tag_q[2];

  // low from the asynchronous assertion of the link reset
  assign out_valid = valid_q & link_rst_n;

endmodule
