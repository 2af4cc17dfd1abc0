module rate_control #(
  parameter NUM_ENGINES = 2
) (
  input                            clk,
  input                            rst_n,
  input                            cfg_bpc10,
  input      [9:0]                 cfg_bpp16,
  input                            cfg_rc_l13,
  input      [NUM_ENGINES-1:0]     bits_valid,
  input      [8*NUM_ENGINES-1:0]   bits,
  input      [NUM_ENGINES-1:0]     first,
  output reg [NUM_ENGINES-1:0]     q_valid,
  output reg [4*NUM_ENGINES-1:0]   q
);

  localparam FULL = 22'd1048575;

  wire [12:0] target = {1'b0, cfg_bpp16, 2'b00} + {2'b00, cfg_bpp16, 1'b0};

  genvar e;
  generate
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin : g_engine
      reg [19:0] fullness;

      // group bits less the target, in sixteenths, then the new fullness, clamped
      wire [13:0] change = {2'b00, bits[8*e+7:8*e], 4'd0} - {1'b0, target};
      wire [21:0] sum = {2'b00, first[e] ? 20'd0 : fullness} + {{8{change[13]}}, change};
      wire        below = sum[21];
      wire        above = !below & (sum[20:0] > FULL[20:0]);
      wire [7:0]  steps = cfg_rc_l13 ? sum[21:14] : sum[20:13];
      wire [2:0]  level = below ? 3'd0 : (steps > 8'd7) ? 3'd7 : steps[2:0];

      always @(posedge clk)
        if (bits_valid[e])
          fullness <= below ? 20'd0 : above ? FULL[19:0] : sum[19:0];

      always @(posedge clk)
        if (!rst_n)
          q_valid[e] <= 1'b0;
        else
          q_valid[e] <= bits_valid[e];

      always @(posedge clk)
        if (bits_valid[e])
          q[4*e+3:4*e] <= {1'b0, level} + (cfg_bpc10 ? 4'd2 : 4'd0);
    end
  endgenerate

endmodule
