module rate_control #(
  parameter NUM_ENGINES = 2
) (
  input                            clk,
  input                            rst_n,
  input                            cfg_bpc10,
  input                            cfg_fmt420,
  input      [9:0]                 cfg_bpp16,
  input                            cfg_rc_l13,
  input      [NUM_ENGINES-1:0]     bits_valid,
  input      [8*NUM_ENGINES-1:0]   bits,
  input      [NUM_ENGINES-1:0]     first,
  input      [5*NUM_ENGINES-1:0]   left,
  output reg [NUM_ENGINES-1:0]     q_valid,
  output reg [4*NUM_ENGINES-1:0]   q
);

  localparam FULL = 22'd1048575;
  localparam GROUP_LIMIT = 9'd60;
  localparam BALANCE_FLOOR = -13'sd1024;

  wire [12:0] target = {1'b0, cfg_bpp16, 2'b00} + {2'b00, cfg_bpp16, 1'b0};

  // balance that the rest of the slice must stay under, 226 + 88 N bits below 43 bits a group left
  wire signed [12:0] reserve = cfg_fmt420 ? 13'sd490 : 13'sd578;

  genvar e;
  generate
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin : g_engine
      reg        [19:0] fullness;
      reg        [9:0]  excess;
      reg signed [12:0] balance;

      // group bits less the target, in sixteenths, then the new fullness, clamped
      wire [13:0] change = {2'b00, bits[8*e+7:8*e], 4'd0} - {1'b0, target};
      wire [21:0] sum = {2'b00, first[e] ? 20'd0 : fullness} + {{8{change[13]}}, change};
      wire        below = sum[21];
      wire        above = !below & (sum[20:0] > FULL[20:0]);
      wire [7:0]  steps = cfg_rc_l13 ? sum[21:14] : sum[20:13];
      wire [2:0]  level_model = below ? 3'd0 : (steps > 8'd7) ? 3'd7 : steps[2:0];

      // group bits over the output limit, without and with credit
      wire signed [12:0] over = $signed({5'd0, bits[8*e+7:8*e]}) - $signed({4'd0, GROUP_LIMIT});
      wire signed [12:0] excess_sum = $signed({3'd0, first[e] ? 10'd0 : excess}) + over;
      wire [9:0]         excess_next = excess_sum[12] ? 10'd0 : excess_sum[9:0];
      wire signed [12:0] balance_sum = (first[e] ? 13'sd0 : balance) + over;
      wire [2:0]         level_excess = (excess_next[9:6] > 4'd7) ? 3'd7 : excess_next[8:6];

      // 43 x left, in shifts
      wire [4:0]         groups_left = left[5*e+4:5*e];
      wire signed [12:0] allowance = $signed({3'd0, groups_left, 5'd0}) + $signed({5'd0, groups_left, 3'd0}) +
                                     $signed({7'd0, groups_left, 1'b0}) + $signed({8'd0, groups_left}) - reserve;
      wire               spent = balance_sum > allowance;

      wire [2:0] level_max = (level_excess > level_model) ? level_excess : level_model;
      wire [2:0] level = spent ? 3'd7 : level_max;

      always @(posedge clk)
        if (bits_valid[e]) begin
          fullness <= below ? 20'd0 : above ? FULL[19:0] : sum[19:0];
          excess <= excess_next;
          balance <= (balance_sum < BALANCE_FLOOR) ? BALANCE_FLOOR : balance_sum;
        end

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
