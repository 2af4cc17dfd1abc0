module quant_recon (
  input              clk,
  input              en,
  input              cfg_bpc10,
  input              cfg_fmt420,
  input      [3:0]   q,
  input      [119:0] orig,
  input      [119:0] left,
  input      [119:0] block,
  input      [23:0]  choice,
  input      [119:0] above_b,
  input      [119:0] slope,
  input      [143:0] diff_b,
  input      [143:0] diff_gradient,

  output reg [131:0] quotient,
  output reg [11:0]  round_up,
  output reg [119:0] recon_p,
  output reg [119:0] error_p,
  output reg [119:0] recon_m,
  output reg [119:0] error_m,
  output reg [131:0] mpp_value
);

  genvar k;
  genvar c;
  genvar i;

  wire [9:0]  half = (q == 4'd0) ? 10'd0 : 10'd1 << (q - 4'd1);
  wire [9:0]  step = 10'd1 << q;
  wire [9:0]  mask = step - 10'd1;
  wire [9:0]  full = cfg_bpc10 ? 10'd1023 : 10'd255;
  wire [3:0]  comp_on = cfg_fmt420 ? 4'b0111 : 4'b1111;

  wire [131:0] quotient_next;
  wire [11:0]  round_up_next;
  wire [119:0] recon_p_next;
  wire [119:0] error_p_next;
  wire [119:0] recon_m_next;
  wire [119:0] error_m_next;
  wire [131:0] mpp_value_next;

  generate
    for (k = 0; k < 3; k = k + 1) begin : pixel
      for (c = 0; c < 4; c = c + 1) begin : comp
        wire [9:0]  x = orig[40*k+10*c+9:40*k+10*c];
        wire [9:0]  a = left[40*k+10*c+9:40*k+10*c];
        wire [9:0]  b = above_b[40*k+10*c+9:40*k+10*c];
        wire [9:0]  from_block = block[40*k+10*c+9:40*k+10*c];
        wire [1:0]  pick = choice[8*k+2*c+1:8*k+2*c];

        // residual: every prediction is subtracted at once and the choice picks one
        wire [11:0] x_wide = {2'b00, x};
        wire [11:0] minus_left = x_wide - {2'b00, a};
        wire [11:0] minus_gradient = diff_gradient[12*(4*k+c)+11:12*(4*k+c)] - {2'b00, a};
        wire [11:0] minus_block = x_wide - {2'b00, from_block};
        wire [11:0] diff = (pick == 2'd0) ? minus_left : (pick == 2'd1) ? diff_b[12*(4*k+c)+11:12*(4*k+c)]
                         : (pick == 2'd2) ? minus_gradient : minus_block;

        // The gradient prediction a + b - n lies within 0 to 1023 whenever it is picked,
        // so its low ten bits are exact.
        wire [9:0]  gradient = a + slope[40*k+10*c+9:40*k+10*c];
        wire [9:0]  predicted = (pick == 2'd0) ? a : (pick == 2'd1) ? b : (pick == 2'd2) ? gradient : from_block;

        // rounding: halves away from zero
        wire [9:0]  low = diff[9:0] & mask;
        wire        rounds = (|(diff[9:0] & half)) & (~diff[11] | (|(diff[9:0] & (half - 10'd1))));
        wire [23:0] extended = {{12{diff[11]}}, diff} >> q;

        // The reconstruction keeps the low q bits of the prediction, and its upper
        // bits are those of x moved by at most one step. The step is the rounding less
        // the borrow out of the low q bits of x - P, which is read off the difference,
        // so no adder follows the residual.
        wire        borrow = |((diff[9:0] ^ x ^ predicted) & step);
        wire        step_up = rounds & ~borrow;
        wire        step_down = ~rounds & borrow;
        wire [9:0]  base = x & ~mask;
        wire [9:0]  base_up = base + step;
        wire [9:0]  base_down = base - step;
        wire        at_bottom = base == 10'd0;
        wire        at_top = (x | mask) == full;
        wire        under = step_down & at_bottom;
        wire        over = step_up & at_top;
        wire [9:0]  level = step_up ? base_up : step_down ? base_down : base;
        wire [9:0]  value = under ? 10'd0 : over ? full : level | (predicted & mask);
        // 2^q - low as the q-bit negation of low, which is never zero when it rounds
        // up: a bit flips when any lower bit is set
        wire [9:0]  low_below;
        assign low_below[0] = 1'b0;
        for (i = 1; i < 10; i = i + 1) begin : below
          assign low_below[i] = |low[i-1:0];
        end
        wire [9:0]  low_negated = (low ^ low_below) & mask;
        wire [9:0]  miss = under ? x : over ? full - x : rounds ? low_negated : low;

        // midpoint
        wire [9:0]  mpp_recon = (x & ~mask) | half;
        wire [9:0]  mpp_miss = (q == 4'd0) ? 10'd0 : (|(x & half)) ? x & (mask >> 1) : (~x & (mask >> 1)) + 10'd1;

        assign quotient_next[11*(3*c+k)+10:11*(3*c+k)] = comp_on[c] ? extended[10:0] : 11'd0;
        assign round_up_next[4*k+c] = comp_on[c] & rounds;
        assign recon_p_next[40*k+10*c+9:40*k+10*c] = comp_on[c] ? value : 10'd0;
        assign error_p_next[40*k+10*c+9:40*k+10*c] = comp_on[c] ? miss : 10'd0;
        assign recon_m_next[40*k+10*c+9:40*k+10*c] = comp_on[c] ? mpp_recon : 10'd0;
        assign error_m_next[40*k+10*c+9:40*k+10*c] = comp_on[c] ? mpp_miss : 10'd0;
        assign mpp_value_next[11*(3*c+k)+10:11*(3*c+k)] = comp_on[c] ? {1'b0, x >> q} : 11'd0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (en) begin
      quotient <= quotient_next;
      round_up <= round_up_next;
      recon_p <= recon_p_next;
      error_p <= error_p_next;
      recon_m <= recon_m_next;
      error_m <= error_m_next;
      mpp_value <= mpp_value_next;
    end
  end

endmodule
