module predict (
  input              clk,
  input              cfg_bpc10,
  input              cfg_fmt420,

  // line above of the group, the cycle before the window is used
  input              load_en,
  input      [119:0] above_data,
  input              line_odd,
  input              first_group,
  input              bp_allowed,
  input              above_luma,
  input              above_chroma,

  input              en3,
  input              en4,
  input              en5,

  // original pixels in stage 0
  input      [119:0] orig,

  // left neighbour of a first group, loaded into the copies
  output             first_load,
  output     [39:0]  first_left,

  // stage 1
  input      [119:0] recon_left,
  input      [119:0] recon_block,
  input      [119:0] recon_prev,
  output     [119:0] block,
  output     [23:0]  choice,
  output     [119:0] above_b,
  output     [119:0] slope,
  output     [143:0] diff_b,
  output     [143:0] diff_gradient
);

  genvar k;
  genvar c;
  genvar v;

  // window of the line above: groups g-2, g-1, g
  reg [119:0] window0;
  reg [119:0] window1;
  reg [119:0] window2;
  reg         w_first;
  reg         w_bp_allowed;
  reg         w_above_luma;
  reg         w_above_chroma;

  wire [119:0] above_pixels;

  generate
    for (k = 0; k < 3; k = k + 1) begin : unpack
      assign above_pixels[40*k+9:40*k]    = above_data[20*k+9:20*k];
      assign above_pixels[40*k+19:40*k+10] = above_data[20*k+19:20*k+10];
      assign above_pixels[40*k+29:40*k+20] = (cfg_fmt420 & line_odd) ? above_data[10*k+99:10*k+90]
                                                                      : above_data[10*k+69:10*k+60];
      assign above_pixels[40*k+39:40*k+30] = cfg_fmt420 ? 10'd0 : above_data[10*k+99:10*k+90];
    end
  endgenerate

  always @(posedge clk) begin
    if (load_en) begin
      window2 <= window1;
      window1 <= window0;
      window0 <= above_pixels;
      w_first <= first_group;
      w_bp_allowed <= bp_allowed;
      w_above_luma <= above_luma;
      w_above_chroma <= above_chroma;
    end
  end

  // pixels 3g-6 .. 3g+2 of the line above
  wire [359:0] span = {window0, window1, window2};
  wire [3:0]   comp_above = {w_above_chroma, w_above_chroma, w_above_luma, w_above_luma};

  function [9:0] absdiff;
    input [9:0] one;
    input [9:0] other;
    begin
      absdiff = (one > other) ? one - other : other - one;
    end
  endfunction

  // sad terms in pairs of components: vectors 3, 4, 5, 6 and the left pixel
  wire [329:0] pixel_sad;

  generate
    for (v = 0; v < 5; v = v + 1) begin : direction
      for (k = 0; k < 3; k = k + 1) begin : pixel
        wire [39:0] here = span[40*(k+6)+39:40*(k+6)];
        wire [39:0] there = (v == 4) ? span[40*5+39:40*5] : span[40*(k+3-v)+39:40*(k+3-v)];
        wire [9:0]  diff0 = comp_above[0] ? absdiff(here[9:0], there[9:0]) : 10'd0;
        wire [9:0]  diff1 = comp_above[1] ? absdiff(here[19:10], there[19:10]) : 10'd0;
        wire [9:0]  diff2 = comp_above[2] ? absdiff(here[29:20], there[29:20]) : 10'd0;
        wire [9:0]  diff3 = comp_above[3] ? absdiff(here[39:30], there[39:30]) : 10'd0;
        assign pixel_sad[66*v+22*k+10:66*v+22*k] = {1'd0, diff0} + {1'd0, diff1};
        assign pixel_sad[66*v+22*k+21:66*v+22*k+11] = {1'd0, diff2} + {1'd0, diff3};
      end
    end
  endgenerate

  // c4: partial sums
  reg [329:0] sad_terms;
  reg         s4_first;
  reg         s4_bp_allowed;
  reg [3:0]   s4_above;

  always @(posedge clk) begin
    if (en3) begin
      sad_terms <= pixel_sad;
      s4_first <= w_first;
      s4_bp_allowed <= w_bp_allowed;
      s4_above <= comp_above;
    end
  end

  wire [69:0] sad_total;

  generate
    for (v = 0; v < 5; v = v + 1) begin : total
      assign sad_total[14*v+13:14*v] = {3'd0, sad_terms[66*v+10:66*v]} + {3'd0, sad_terms[66*v+21:66*v+11]}
                                     + {3'd0, sad_terms[66*v+32:66*v+22]} + {3'd0, sad_terms[66*v+43:66*v+33]}
                                     + {3'd0, sad_terms[66*v+54:66*v+44]} + {3'd0, sad_terms[66*v+65:66*v+55]};
    end
  endgenerate

  // mmap inputs: b and n per pixel, the left neighbour of group 0
  wire [119:0] next_b = window0;
  wire [119:0] next_n;
  wire [39:0]  edge_left;
  wire [9:0]   midpoint = cfg_bpc10 ? 10'd512 : 10'd128;

  assign next_n[39:0] = s4_first ? window0[39:0] : window1[119:80];
  assign next_n[119:40] = window0[79:0];

  generate
    for (c = 0; c < 4; c = c + 1) begin : left0
      assign edge_left[10*c+9:10*c] = s4_above[c] ? window0[10*c+9:10*c] : midpoint;
    end
  endgenerate

  // c5: totals
  reg [69:0]  sad;
  reg [119:0] s5_b;
  reg [119:0] s5_n;
  reg [39:0]  s5_left;
  reg         s5_first;
  reg         s5_bp_allowed;
  reg [3:0]   s5_above;

  always @(posedge clk) begin
    if (en4) begin
      sad <= sad_total;
      s5_b <= next_b;
      s5_n <= next_n;
      s5_left <= edge_left;
      s5_first <= s4_first;
      s5_bp_allowed <= s4_bp_allowed;
      s5_above <= s4_above;
    end
  end

  // vector choice, the smaller vector on a tie
  wire       pick4 = sad[27:14] < sad[13:0];
  wire       pick6 = sad[55:42] < sad[41:28];
  wire [13:0] best_lo = pick4 ? sad[27:14] : sad[13:0];
  wire [13:0] best_hi = pick6 ? sad[55:42] : sad[41:28];
  wire       pick_hi = best_hi < best_lo;
  wire [13:0] best = pick_hi ? best_hi : best_lo;
  wire [1:0] vector = pick_hi ? {1'b1, pick6} : {1'b0, pick4};
  wire       use_bp = s5_bp_allowed & (best < sad[69:56]);

  // stage 0: differences that do not wait for the left neighbour
  wire [143:0] diff_b_next;
  wire [143:0] diff_gradient_next;
  wire [119:0] slope_next;
  wire [11:0]  above_b_next;
  wire [11:0]  below_b_next;

  generate
    for (k = 0; k < 3; k = k + 1) begin : early
      for (c = 0; c < 4; c = c + 1) begin : comp
        wire [11:0] x = {2'b00, orig[40*k+10*c+9:40*k+10*c]};
        wire [11:0] b = {2'b00, s5_b[40*k+10*c+9:40*k+10*c]};
        wire [11:0] n = {2'b00, s5_n[40*k+10*c+9:40*k+10*c]};
        assign diff_b_next[12*(4*k+c)+11:12*(4*k+c)] = x - b;
        assign diff_gradient_next[12*(4*k+c)+11:12*(4*k+c)] = x + n - b;
        assign slope_next[40*k+10*c+9:40*k+10*c] = b[9:0] - n[9:0];
        assign above_b_next[4*k+c] = n[9:0] >= b[9:0];
        assign below_b_next[4*k+c] = n[9:0] <= b[9:0];
      end
    end
  endgenerate

  // stage 1 registers
  reg         s1_bp;
  reg [1:0]   s1_vector;
  reg [119:0] s1_b;
  reg [119:0] s1_n;
  reg [143:0] s1_diff_b;
  reg [143:0] s1_diff_gradient;
  reg [119:0] s1_slope;
  reg [11:0]  s1_n_above_b;
  reg [11:0]  s1_n_below_b;
  reg [3:0]   s1_above;

  always @(posedge clk) begin
    if (en5) begin
      s1_bp <= use_bp;
      s1_vector <= vector;
      s1_b <= s5_b;
      s1_n <= s5_n;
      s1_diff_b <= diff_b_next;
      s1_diff_gradient <= diff_gradient_next;
      s1_slope <= slope_next;
      s1_n_above_b <= above_b_next;
      s1_n_below_b <= below_b_next;
      s1_above <= s5_above;
    end
  end

  assign diff_b = s1_diff_b;
  assign diff_gradient = s1_diff_gradient;
  assign above_b = s1_b;
  assign slope = s1_slope;

  // The decision loads the left neighbour of the next group into its copies, except
  // after the first group of a line, whose left neighbour is loaded here instead.
  assign first_load = en5 & s5_first;
  assign first_left = s5_left;

  // stage 1: pixel k reads its own copy of the left neighbour
  wire [239:0] current = {recon_block, recon_prev};

  generate
    for (k = 0; k < 3; k = k + 1) begin : pixel
      wire [2:0] source = k + 3 - {1'b0, s1_vector};
      assign block[40*k+39:40*k] = current[40*source +: 40];
      for (c = 0; c < 4; c = c + 1) begin : comp
        wire [9:0] a = recon_left[40*k+10*c+9:40*k+10*c];
        wire [9:0] b = s1_b[40*k+10*c+9:40*k+10*c];
        wire [9:0] n = s1_n[40*k+10*c+9:40*k+10*c];
        wire       a_below_b = a < b;
        wire       take_low = (n >= a) & s1_n_above_b[4*k+c];
        wire       take_high = (n <= a) & s1_n_below_b[4*k+c];
        wire [1:0] med = take_low ? {1'b0, ~a_below_b} : take_high ? {1'b0, a_below_b} : 2'd2;
        assign choice[8*k+2*c+1:8*k+2*c] = s1_bp ? 2'd3 : s1_above[c] ? med : 2'd0;
      end
    end
  endgenerate

endmodule
