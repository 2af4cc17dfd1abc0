module entropy_enc_unit #(
  parameter COMP = 0
) (
  input             clk,
  input             cfg_bpc10,
  input             cfg_fmt420,
  input             load,
  input             build,
  input      [1:0]  mode,
  input      [3:0]  q,
  input      [3:0]  size,
  input      [3:0]  delta,
  input      [32:0] values,
  input      [14:0] index,
  input      [4:0]  len,
  output reg [25:0] bits
);

  localparam MODE_P = 2'd0;
  localparam MODE_MPP = 2'd2;

  // field width and header
  wire [3:0] depth = (cfg_bpc10 ? 4'd10 : 4'd8) - q;
  wire [3:0] width = (mode == MODE_P) ? size : (mode == MODE_MPP) ? depth : 4'd0;
  wire       lead = (COMP == 0);

  wire [25:0] ones = ~({26{1'b1}} >> delta);
  wire [25:0] head_p = lead ? (ones >> 1) : ones;
  wire [25:0] head_m = lead ? {2'b11, 24'd0} : 26'd0;

  reg  [25:0] head_i;
  always @* begin
    head_i = 26'd0;
    if (COMP == 0)
      head_i = cfg_fmt420 ? {2'b10, index[4:0], 19'd0} : {2'b10, 24'd0};
    else if (COMP == 1)
      head_i = cfg_fmt420 ? {index[9:5], 21'd0} : {index[4:0], 21'd0};
    else if (COMP == 2)
      head_i = cfg_fmt420 ? {index[14:10], 21'd0} : {index[9:5], 21'd0};
    else
      head_i = cfg_fmt420 ? 26'd0 : {index[14:10], 21'd0};
  end

  wire [25:0] head = (mode == MODE_P) ? head_p : (mode == MODE_MPP) ? head_m : head_i;

  // values end where the unit ends
  wire [10:0] keep = ~({11{1'b1}} << width);
  wire [4:0]  shift2 = 5'd26 - len;
  wire [4:0]  shift1 = shift2 + {1'b0, width};
  wire [4:0]  shift0 = shift2 + {width, 1'b0};

  reg  [25:0] head_q;
  reg  [10:0] value0_q;
  reg  [10:0] value1_q;
  reg  [10:0] value2_q;
  reg  [4:0]  shift0_q;
  reg  [4:0]  shift1_q;
  reg  [4:0]  shift2_q;

  always @(posedge clk)
    if (load) begin
      head_q <= head;
      value0_q <= values[10:0] & keep;
      value1_q <= values[21:11] & keep;
      value2_q <= values[32:22] & keep;
      shift0_q <= shift0;
      shift1_q <= shift1;
      shift2_q <= shift2;
    end

  // place the fields
  wire [25:0] field0 = {15'd0, value0_q} << shift0_q;
  wire [25:0] field1 = {15'd0, value1_q} << shift1_q;
  wire [25:0] field2 = {15'd0, value2_q} << shift2_q;

  always @(posedge clk)
    if (build)
      bits <= head_q | field0 | field1 | field2;

endmodule
