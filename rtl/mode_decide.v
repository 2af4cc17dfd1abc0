module mode_decide (
  input              clk,
  input              rst_n,
  input              cfg_bpc10,
  input              cfg_fmt420,

  // stage 1
  input              prepare,
  input              prepare_first,
  input      [3:0]   prepare_q,

  // stage 2
  input              en,
  input              first,
  input              last,
  input      [131:0] quotient,
  input      [11:0]  round_up,
  input      [119:0] recon_p,
  input      [119:0] error_p,
  input      [119:0] recon_m,
  input      [119:0] error_m,
  input      [131:0] mpp_value,

  input      [14:0]  ich_index,
  input      [35:0]  ich_error,
  input      [119:0] ich_pixels,
  input              ich_hit,

  input              first_load,
  input      [39:0]  first_left,

  output reg         grp_valid,
  output reg         grp_first,
  output reg         grp_last,
  output reg [1:0]   grp_mode,
  output reg [3:0]   grp_q,
  output reg [15:0]  grp_size,
  output reg [15:0]  grp_delta,
  output reg [131:0] grp_value,
  output reg [14:0]  grp_index,
  output reg [19:0]  grp_len,
  output reg [7:0]   rc_bits,
  output reg [119:0] recon,
  output reg [119:0] recon_left,
  output reg [119:0] recon_block
);

  genvar k;
  genvar c;
  genvar s;

  localparam MODE_P = 2'd0;
  localparam MODE_ICH = 2'd1;
  localparam MODE_MPP = 2'd2;

  wire [3:0] comp_on = cfg_fmt420 ? 4'b0111 : 4'b1111;
  wire [3:0] size_cap = cfg_bpc10 ? 4'd11 : 4'd9;

  reg  [15:0] predicted;

  function [3:0] larger;
    input [3:0] one;
    input [3:0] other;
    begin
      larger = (one > other) ? one : other;
    end
  endfunction

  // stage 1: the sizes at which a p-mode unit outgrows its midpoint unit
  wire [15:0] prepare_old = prepare_first ? 16'd0 : predicted;
  wire [3:0]  prepare_depth = (cfg_bpc10 ? 4'd10 : 4'd8) - prepare_q;
  wire [47:0] longer_from_next;
  wire [23:0] len_m_next;

  generate
    for (c = 0; c < 4; c = c + 1) begin : table_unit
      wire [3:0] old = prepare_old[4*c+3:4*c];
      wire [5:0] m_len = {2'd0, prepare_depth} + {1'd0, prepare_depth, 1'b0} + ((c == 0) ? 6'd2 : 6'd0);
      for (s = 0; s < 12; s = s + 1) begin : size
        wire [3:0] sent = larger(s, old);
        wire [5:0] p_len = {2'd0, sent - old} + {5'd0, sent < size_cap} + {2'd0, sent} + {1'd0, sent, 1'b0}
                         + ((c == 0) ? 6'd1 : 6'd0);
        assign longer_from_next[12*c+s] = comp_on[c] & (p_len > m_len);
      end
      assign len_m_next[6*c+5:6*c] = comp_on[c] ? m_len : 6'd0;
    end
  endgenerate

  // a p-mode group takes 4 u - p bits a unit, one more below the size cap, one for the mode
  wire [5:0] old_total = {2'd0, prepare_old[3:0]} + {2'd0, prepare_old[7:4]} + {2'd0, prepare_old[11:8]}
                       + {2'd0, prepare_old[15:12]};

  reg [47:0] longer_from;
  reg [23:0] len_m;
  reg [15:0] size_old;
  reg [7:0]  bits_base;
  reg [3:0]  q;

  always @(posedge clk) begin
    if (prepare) begin
      longer_from <= longer_from_next;
      len_m <= len_m_next;
      size_old <= prepare_old;
      bits_base <= 8'd1 - {2'd0, old_total};
      q <= prepare_q;
    end
  end

  // stage 2: residuals and unit sizes
  wire [131:0] residual;
  wire [15:0]  size_need;
  wire [15:0]  size_sent;
  wire [15:0]  size_delta;
  wire [23:0]  len_p;
  wire [3:0]   longer;

  function [3:0] bit_length;
    input [10:0] value;
    integer i;
    begin
      bit_length = 4'd0;
      for (i = 0; i < 11; i = i + 1)
        if (value[i])
          bit_length = i[3:0] + 4'd1;
    end
  endfunction

  generate
    for (c = 0; c < 4; c = c + 1) begin : unit
      for (k = 0; k < 3; k = k + 1) begin : value
        assign residual[11*(3*c+k)+10:11*(3*c+k)] = quotient[11*(3*c+k)+10:11*(3*c+k)]
                                                  + {10'd0, round_up[4*k+c]};
      end
      wire [10:0] e0 = residual[11*(3*c)+10:11*(3*c)];
      wire [10:0] e1 = residual[11*(3*c+1)+10:11*(3*c+1)];
      wire [10:0] e2 = residual[11*(3*c+2)+10:11*(3*c+2)];
      wire [10:0] magnitude = (e0 ^ {11{e0[10]}}) | (e1 ^ {11{e1[10]}}) | (e2 ^ {11{e2[10]}});
      wire        nonzero = |{e0, e1, e2};
      wire [3:0]  need = (nonzero & comp_on[c]) ? bit_length(magnitude) + 4'd1 : 4'd0;
      wire [3:0]  old = size_old[4*c+3:4*c];
      wire [3:0]  sent = larger(need, old);
      wire [3:0]  delta = sent - old;
      wire [5:0]  p_len = {2'd0, delta} + {5'd0, sent < size_cap} + {2'd0, sent} + {1'd0, sent, 1'b0}
                        + ((c == 0) ? 6'd1 : 6'd0);

      // the size reaches s when a magnitude bit at s - 2 or above is set
      wire [11:0] reach;
      assign reach[0] = 1'b1;
      assign reach[1] = nonzero;
      for (s = 2; s < 12; s = s + 1) begin : threshold
        assign reach[s] = |magnitude[10:s-2];
      end

      assign size_need[4*c+3:4*c] = need;
      assign size_sent[4*c+3:4*c] = sent;
      assign size_delta[4*c+3:4*c] = delta;
      assign len_p[6*c+5:6*c] = comp_on[c] ? p_len : 6'd0;
      assign longer[c] = |(reach & longer_from[12*c+11:12*c]);
    end
  endgenerate

  wire use_mpp = |longer;

  // errors: the history wins when no pixel of the candidate is closer than its worst pixel
  function [11:0] largest;
    input [35:0] value;
    reg   [11:0] pair;
    begin
      pair = (value[23:12] > value[11:0]) ? value[23:12] : value[11:0];
      largest = (value[35:24] > pair) ? value[35:24] : pair;
    end
  endfunction

  wire [11:0] worst_ich = largest(ich_error);
  wire [2:0]  p_at_least;
  wire [2:0]  m_at_least;

  generate
    for (k = 0; k < 3; k = k + 1) begin : pixel
      wire [11:0] p_sum = {2'd0, error_p[40*k+9:40*k]} + {2'd0, error_p[40*k+19:40*k+10]}
                        + {2'd0, error_p[40*k+29:40*k+20]} + {2'd0, error_p[40*k+39:40*k+30]};
      wire [11:0] m_sum = {2'd0, error_m[40*k+9:40*k]} + {2'd0, error_m[40*k+19:40*k+10]}
                        + {2'd0, error_m[40*k+29:40*k+20]} + {2'd0, error_m[40*k+39:40*k+30]};
      assign p_at_least[k] = p_sum >= worst_ich;
      assign m_at_least[k] = m_sum >= worst_ich;
    end
  endgenerate

  wire use_ich = ich_hit & (use_mpp ? |m_at_least : |p_at_least);

  wire [1:0] mode = use_ich ? MODE_ICH : use_mpp ? MODE_MPP : MODE_P;
  wire [119:0] decided = use_ich ? ich_pixels : use_mpp ? recon_m : recon_p;

  // unit lengths and the group's bits
  wire [19:0] len_ich = cfg_fmt420 ? {5'd0, 5'd5, 5'd5, 5'd7} : {5'd5, 5'd5, 5'd5, 5'd2};
  wire [19:0] len_p_unit = {len_p[22:18], len_p[16:12], len_p[10:6], len_p[4:0]};
  wire [19:0] len_m_unit = {len_m[22:18], len_m[16:12], len_m[10:6], len_m[4:0]};
  wire [5:0]  sent_total = {2'd0, size_sent[3:0]} + {2'd0, size_sent[7:4]} + {2'd0, size_sent[11:8]}
                         + {2'd0, size_sent[15:12]};
  wire [2:0]  below_cap = {2'd0, comp_on[0] & (size_sent[3:0] < size_cap)} + {2'd0, comp_on[1] & (size_sent[7:4] < size_cap)}
                        + {2'd0, comp_on[2] & (size_sent[11:8] < size_cap)} + {2'd0, comp_on[3] & (size_sent[15:12] < size_cap)};
  wire [7:0]  bits_p = {sent_total, 2'b00} + {5'd0, below_cap} + bits_base;
  wire [7:0]  bits_m = {2'd0, len_m[5:0]} + {2'd0, len_m[11:6]} + {2'd0, len_m[17:12]} + {2'd0, len_m[23:18]};

  // predicted sizes follow p-mode groups only
  always @(posedge clk) begin
    if (!rst_n)
      predicted <= 16'd0;
    else if (en)
      predicted <= (mode == MODE_P) ? size_need : size_old;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_first <= 1'b0;
      grp_last <= 1'b0;
      grp_mode <= MODE_P;
    end else begin
      grp_valid <= en;
      if (en) begin
        grp_first <= first;
        grp_last <= last;
        grp_mode <= mode;
      end
    end
  end

  always @(posedge clk) begin
    if (en) begin
      grp_q <= q;
      grp_size <= size_sent;
      grp_delta <= size_delta;
      grp_value <= use_mpp ? mpp_value : residual;
      grp_index <= ich_index;
      grp_len <= use_ich ? len_ich : use_mpp ? len_m_unit : len_p_unit;
      rc_bits <= use_ich ? 8'd17 : use_mpp ? bits_m : bits_p;
      recon <= decided;
      recon_block <= decided;
    end
  end

  // Stage 1 of the next group reads the reconstruction from its own copies, so that
  // no register drives all the predictors. Pixel k of that group takes the left
  // neighbour from recon_left[40k+39:40k].
  generate
    for (k = 0; k < 3; k = k + 1) begin : left_copy
      always @(posedge clk) begin
        if (first_load)
          recon_left[40*k+39:40*k] <= first_left;
        else if (en)
          recon_left[40*k+39:40*k] <= decided[119:80];
      end
    end
  endgenerate

endmodule
