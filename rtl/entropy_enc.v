module entropy_enc (
  input              clk,
  input              rst_n,
  input              cfg_bpc10,
  input              cfg_fmt420,

  input              grp_valid,
  input              grp_first,
  input              grp_last,
  input      [1:0]   grp_mode,
  input      [3:0]   grp_q,
  input      [15:0]  grp_size,
  input      [15:0]  grp_delta,
  input      [131:0] grp_value,
  input      [14:0]  grp_index,
  input      [19:0]  grp_len,

  output reg         len_valid,
  output reg         len_first,
  output reg         len_last,
  output reg [19:0]  len_units,

  output     [1:0]   word_valid,
  output             word_pair,
  output     [127:0] word_data,
  output     [1:0]   word_slast,
  output             busy
);

  // substreams 2 and 3 pack a cycle after 0 and 1, so that at most two words reach the write queue in a cycle
  reg         build_valid;
  reg         build_first;
  reg         build_last;
  reg         pack_valid;
  reg         pack_first;
  reg         pack_last;
  reg         late_valid;
  reg         late_first;
  reg         late_last;
  reg  [19:0] pack_len;
  reg  [9:0]  late_len;
  reg  [51:0] late_bits;
  wire [103:0] unit_bits;

  always @(posedge clk)
    if (!rst_n) begin
      len_valid <= 1'b0;
      build_valid <= 1'b0;
      pack_valid <= 1'b0;
      late_valid <= 1'b0;
    end else begin
      len_valid <= grp_valid;
      build_valid <= grp_valid;
      pack_valid <= build_valid;
      late_valid <= pack_valid;
    end

  always @(posedge clk) begin
    if (grp_valid) begin
      len_first <= grp_first;
      len_last <= grp_last;
      len_units <= grp_len;
      build_first <= grp_first;
      build_last <= grp_last;
    end
    if (build_valid) begin
      pack_first <= build_first;
      pack_last <= build_last;
      pack_len <= len_units;
    end
    if (pack_valid) begin
      late_first <= pack_first;
      late_last <= pack_last;
      late_len <= pack_len[19:10];
      late_bits <= unit_bits[103:52];
    end
  end

  // unit bits, left aligned
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_unit
      entropy_enc_unit #(.COMP(c)) u_unit (
        .clk       (clk),
        .cfg_bpc10 (cfg_bpc10),
        .cfg_fmt420(cfg_fmt420),
        .load      (grp_valid),
        .build     (build_valid),
        .mode      (grp_mode),
        .q         (grp_q),
        .size      (grp_size[4*c+3:4*c]),
        .delta     (grp_delta[4*c+3:4*c]),
        .values    (grp_value[33*c+32:33*c]),
        .index     (grp_index),
        .len       (grp_len[5*c+4:5*c]),
        .bits      (unit_bits[26*c+25:26*c])
      );
    end
  endgenerate

  // substream packers
  wire [3:0]  out_valid;
  wire [3:0]  out_slast;
  wire [3:0]  packer_busy;
  wire [63:0] out_data0;
  wire [63:0] out_data1;
  wire [63:0] out_data2;
  wire [63:0] out_data3;

  entropy_enc_packer u_packer0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (pack_valid),
    .in_first (pack_first),
    .in_last  (pack_last),
    .in_bits  (unit_bits[25:0]),
    .in_len   (pack_len[4:0]),
    .out_valid(out_valid[0]),
    .out_data (out_data0),
    .out_slast(out_slast[0]),
    .busy     (packer_busy[0])
  );

  entropy_enc_packer u_packer1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (pack_valid),
    .in_first (pack_first),
    .in_last  (pack_last),
    .in_bits  (unit_bits[51:26]),
    .in_len   (pack_len[9:5]),
    .out_valid(out_valid[1]),
    .out_data (out_data1),
    .out_slast(out_slast[1]),
    .busy     (packer_busy[1])
  );

  entropy_enc_packer u_packer2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (late_valid),
    .in_first (late_first),
    .in_last  (late_last),
    .in_bits  (late_bits[25:0]),
    .in_len   (late_len[4:0]),
    .out_valid(out_valid[2]),
    .out_data (out_data2),
    .out_slast(out_slast[2]),
    .busy     (packer_busy[2])
  );

  entropy_enc_packer u_packer3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (late_valid),
    .in_first (late_first),
    .in_last  (late_last),
    .in_bits  (late_bits[51:26]),
    .in_len   (late_len[9:5]),
    .out_valid(out_valid[3]),
    .out_data (out_data3),
    .out_slast(out_slast[3]),
    .busy     (packer_busy[3])
  );

  // the two pairs never hand over words in the same cycle
  wire late_pair = out_valid[2] | out_valid[3];

  assign word_pair = late_pair;
  assign word_valid = late_pair ? out_valid[3:2] : out_valid[1:0];
  assign word_slast = late_pair ? out_slast[3:2] : out_slast[1:0];
  assign word_data[63:0] = late_pair ? out_data2 : out_data0;
  assign word_data[127:64] = late_pair ? out_data3 : out_data1;

  assign busy = build_valid | pack_valid | late_valid | (|packer_busy);

endmodule
