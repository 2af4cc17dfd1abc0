module entropy_enc_packer (
  input             clk,
  input             rst_n,
  input             in_valid,
  input             in_first,
  input             in_last,
  input      [25:0] in_bits,
  input      [4:0]  in_len,
  output reg        out_valid,
  output reg [63:0] out_data,
  output reg        out_slast,
  output            busy
);

  reg [63:0] accumulator;
  reg [5:0]  fill;
  reg [1:0]  flush;

  // append below the bits held
  wire [63:0] held = in_first ? 64'd0 : accumulator;
  wire [89:0] window = {held, 26'd0} | ({in_bits, 64'd0} >> fill);
  wire [6:0]  total = {1'b0, fill} + {2'b00, in_len};
  wire        full = total[6];
  wire        exact = full & (total[5:0] == 6'd0);

  // the partial word of a slice is taken from the accumulator in the cycle after the last unit,
  // when no unit can arrive, and handed over a cycle later so that it never meets a full word of
  // the other substream pair at the write queue. fill is cleared then, ready for the next slice
  always @(posedge clk)
    if (!rst_n) begin
      fill <= 6'd0;
      flush <= 2'b00;
      out_valid <= 1'b0;
      out_slast <= 1'b0;
    end else begin
      flush <= {flush[0], in_valid & in_last & (total[5:0] != 6'd0)};
      out_valid <= (in_valid & full) | flush[1];
      out_slast <= flush[1] | (in_valid & in_last & exact);
      if (in_valid)
        fill <= total[5:0];
      else if (flush[0])
        fill <= 6'd0;
    end

  always @(posedge clk) begin
    if (in_valid)
      accumulator <= full ? {window[25:0], 38'd0} : window[89:26];
    if (in_valid & full)
      out_data <= window[89:26];
    else if (flush[0])
      out_data <= accumulator;
  end

  assign busy = (fill != 6'd0) | (|flush) | out_valid;

endmodule
