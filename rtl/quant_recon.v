module quant_recon (
  input              clk,
  input              en,
  input              cfg_bpc10,
  input              cfg_fmt420,
  input      [3:0]   q,
  input      [119:0] orig,
  input      [39:0]  left,
  input      [119:0] block,
  input      [23:0]  choice,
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

  wire [9:0]  half = (q == 4'd0) ? 10'd0 : 10'd1 << (q - 4'd1);
  wire [9:0]  mask = (10'd1 << q) - 10'd1;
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

        // Every prediction is subtracted at once and the choice picks the
        // difference, and the reconstruction and its error are taken from the low
        // bits of the difference, so that no adder waits for another.
        wire [11:0] x_wide = {2'b00, x};
        wire [11:0] a = {2'b00, left[10*c+9:10*c]};
        wire [11:0] from_left = x_wide - a;
        wire [11:0] from_gradient = diff_gradient[12*(4*k+c)+11:12*(4*k+c)] - a;
        wire [11:0] from_block = x_wide - {2'b00, block[40*k+10*c+9:40*k+10*c]};
        wire [1:0]  pick = choice[8*k+2*c+1:8*k+2*c];
        wire [11:0] diff = (pick == 2'd0) ? from_left : (pick == 2'd1) ? diff_b[12*(4*k+c)+11:12*(4*k+c)]
                         : (pick == 2'd2) ? from_gradient : from_block;

        // rounding: halves away from zero
        wire [9:0]  low = diff[9:0] & mask;
        wire        rounds = (|(diff[9:0] & half)) & (~diff[11] | (|(diff[9:0] & (half - 10'd1))));
        wire [23:0] extended = {{12{diff[11]}}, diff} >> q;

        // reconstruction and its distance from the original
        wire [11:0] down = x_wide - {2'b00, low};
        wire [11:0] up = x_wide + {2'b00, mask} + 12'd1 - {2'b00, low};
        wire [11:0] level = rounds ? up : down;
        wire        under = level[11];
        wire        over = ~level[11] & (cfg_bpc10 ? level[10] : |level[10:8]);
        wire [9:0]  value = under ? 10'd0 : over ? full : level[9:0];
        wire [9:0]  miss = under ? x : over ? full - x : rounds ? mask + 10'd1 - low : low;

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
