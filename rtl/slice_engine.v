module slice_engine #(
  parameter NUM_BANKS = 5
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          cfg_bpc10,
  input          cfg_fmt420,
  input  [9:0]   cfg_bpp16,
  input  [10:0]  cfg_groups,
  input  [15:0]  cfg_slice_height,
  input  [15:0]  cfg_pic_height,
  input          cfg_rc_l13,

  input          frame_start,
  input          grp_valid,
  input  [119:0] grp_data,
  output         space_ok,
  output reg     idle,

  output         rc_bits_valid,
  output [7:0]   rc_bits,
  output         rc_first,
  output reg [4:0] rc_left,
  input          rc_q_valid,
  input  [3:0]   rc_q,

  output         mw_valid,
  output [63:0]  mw_data,
  output         mw_last,
  input          mw_ready
);

  genvar k;

  // position of the arriving group
  reg  [10:0] group;
  reg  [15:0] line;
  reg  [15:0] pic_line;
  reg         parity;

  wire line_end = group == cfg_groups - 11'd1;
  wire slice_end = line == cfg_slice_height - 16'd1;
  wire pic_end = pic_line == cfg_pic_height - 16'd1;

  // groups of the slice after the arriving one, counted up to 31
  wire        next_to_end = line == cfg_slice_height - 16'd2;
  wire [10:0] line_left = cfg_groups - 11'd1 - group;
  wire [11:0] two_lines_left = {1'b0, line_left} + {1'b0, cfg_groups};
  wire [4:0]  slice_left = slice_end ? ((line_left > 11'd31) ? 5'd31 : line_left[4:0]) :
                           (next_to_end & (two_lines_left < 12'd31)) ? two_lines_left[4:0] : 5'd31;

  always @(posedge clk) begin
    if (!rst_n) begin
      group <= 11'd0;
      line <= 16'd0;
      pic_line <= 16'd0;
      parity <= 1'b0;
    end else if (frame_start) begin
      group <= 11'd0;
      line <= 16'd0;
      pic_line <= 16'd0;
      parity <= 1'b0;
    end else if (grp_valid) begin
      group <= line_end ? 11'd0 : group + 11'd1;
      if (line_end) begin
        line <= slice_end ? 16'd0 : line + 16'd1;
        pic_line <= pic_line + 16'd1;
      end
      parity <= ~(line_end & slice_end) & ~parity;
    end
  end

  // stage valids, one group at most every second cycle
  reg [8:1] stage;

  always @(posedge clk) begin
    if (!rst_n)
      stage <= 8'd0;
    else
      stage <= {stage[7:1], grp_valid};
  end

  // group flags, held two cycles at each step
  localparam FLAGS = 14;

  wire [FLAGS-1:0] flags_in = {
    slice_left,
    (line == 16'd0) & (group < 11'd2),
    parity,
    line_end & slice_end,
    (line == 16'd0) & (group == 11'd0),
    line[0],
    cfg_fmt420 ? (line >= 16'd2) : (line != 16'd0),
    line != 16'd0,
    (line != 16'd0) & (group >= 11'd2),
    group == 11'd0
  };

  reg [FLAGS-1:0] flags_a;
  reg [FLAGS-1:0] flags_b;
  reg [FLAGS-1:0] flags_c;
  reg [FLAGS-1:0] flags_d;

  always @(posedge clk) begin
    if (!rst_n) begin
      flags_a <= {FLAGS{1'b0}};
      flags_b <= {FLAGS{1'b0}};
      flags_c <= {FLAGS{1'b0}};
      flags_d <= {FLAGS{1'b0}};
    end else begin
      if (grp_valid)
        flags_a <= flags_in;
      if (stage[2])
        flags_b <= flags_a;
      if (stage[4])
        flags_c <= flags_b;
      if (stage[6])
        flags_d <= flags_c;
    end
  end

  wire a_first_group = flags_a[0];
  wire a_bp_allowed = flags_a[1];
  wire a_above_luma = flags_a[2];
  wire a_above_chroma = flags_a[3];
  wire a_line_odd = flags_a[4];
  wire c_slice_first = flags_c[5];
  wire c_parity = flags_c[7];
  wire c_start_q = flags_c[8];
  wire d_line_odd = flags_d[4];
  wire d_slice_first = flags_d[5];
  wire d_slice_last = flags_d[6];
  wire d_parity = flags_d[7];
  wire [4:0] d_slice_left = flags_d[13:9];

  // original pixels, pixel k as {Cr, Cb or C, Y2k+1, Y2k}
  wire [9:0]   sample_mask = cfg_bpc10 ? 10'h3ff : 10'h0ff;
  wire [119:0] grp_pixels;

  generate
    for (k = 0; k < 3; k = k + 1) begin : unpack
      assign grp_pixels[40*k+9:40*k] = grp_data[20*k+9:20*k] & sample_mask;
      assign grp_pixels[40*k+19:40*k+10] = grp_data[20*k+19:20*k+10] & sample_mask;
      assign grp_pixels[40*k+29:40*k+20] = grp_data[10*k+69:10*k+60] & sample_mask;
      assign grp_pixels[40*k+39:40*k+30] = cfg_fmt420 ? 10'd0 : grp_data[10*k+99:10*k+90] & sample_mask;
    end
  endgenerate

  reg [119:0] orig_a;
  reg [119:0] orig_b;
  reg [119:0] orig_c;

  always @(posedge clk) begin
    if (grp_valid)
      orig_a <= grp_pixels;
    if (stage[2])
      orig_b <= orig_a;
    if (stage[4])
      orig_c <= orig_b;
  end

  // line above
  wire [119:0] above_data;
  wire         line_write;
  wire [119:0] line_write_data;

  line_buffer #(.NUM_BANKS(NUM_BANKS)) u_line_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_groups      (cfg_groups),
    .cfg_slice_height(cfg_slice_height),
    .frame_start     (frame_start),
    .arrive          (grp_valid),
    .above_data      (above_data),
    .wr_valid        (line_write),
    .wr_data         (line_write_data)
  );

  // 4:2:0 chroma that the line leaves as it was
  reg [29:0] kept_b;
  reg [29:0] kept_c;
  reg [29:0] kept_d;

  always @(posedge clk) begin
    if (stage[2])
      kept_b <= ~a_above_luma ? 30'd0 : a_line_odd ? above_data[89:60] : above_data[119:90];
    if (stage[4])
      kept_c <= kept_b;
    if (stage[6])
      kept_d <= kept_c;
  end

  // prediction
  wire [119:0] recon_last;
  wire [119:0] recon_left;
  wire [119:0] recon_block;
  reg  [119:0] recon_prev;
  wire         first_load;
  wire [39:0]  first_left;
  wire [119:0] block;
  wire [23:0]  choice;
  wire [119:0] above_b;
  wire [119:0] slope;
  wire [143:0] diff_b;
  wire [143:0] diff_gradient;

  predict u_predict (
    .clk         (clk),
    .cfg_bpc10   (cfg_bpc10),
    .cfg_fmt420  (cfg_fmt420),
    .load_en     (stage[2]),
    .above_data  (above_data),
    .line_odd    (a_line_odd),
    .first_group (a_first_group),
    .bp_allowed  (a_bp_allowed),
    .above_luma  (a_above_luma),
    .above_chroma(a_above_chroma),
    .en3         (stage[3]),
    .en4         (stage[4]),
    .en5         (stage[5]),
    .orig        (orig_c),
    .first_load  (first_load),
    .first_left  (first_left),
    .recon_left  (recon_left),
    .recon_block (recon_block),
    .recon_prev  (recon_prev),
    .block       (block),
    .choice      (choice),
    .above_b     (above_b),
    .slope       (slope),
    .diff_b      (diff_b),
    .diff_gradient(diff_gradient)
  );

  // quantizer of the group: slot by parity, filled the cycle after its bits
  reg [3:0] q_slot0;
  reg [3:0] q_slot1;
  reg       bits_parity;
  reg       q_parity;

  always @(posedge clk) begin
    if (!rst_n) begin
      q_slot0 <= 4'd0;
      q_slot1 <= 4'd0;
    end else if (rc_q_valid) begin
      if (q_parity)
        q_slot1 <= rc_q;
      else
        q_slot0 <= rc_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bits_parity <= 1'b0;
      q_parity <= 1'b0;
    end else begin
      bits_parity <= d_parity;
      q_parity <= bits_parity;
    end
  end

  // the quantizer of the group in stage 1 is registered in stage 0, when the slot of its parity may be
  // written in that same cycle
  wire [3:0] q_start = cfg_bpc10 ? 4'd2 : 4'd0;
  wire [3:0] q_kept = c_parity ? q_slot1 : q_slot0;
  wire [3:0] q_next = c_start_q ? q_start : (rc_q_valid & (q_parity == c_parity)) ? rc_q : q_kept;
  reg  [3:0] q_now;

  always @(posedge clk)
    if (stage[5])
      q_now <= q_next;

  // stage 1
  wire [131:0] quotient;
  wire [11:0]  round_up;
  wire [119:0] recon_p;
  wire [119:0] error_p;
  wire [119:0] recon_m;
  wire [119:0] error_m;
  wire [131:0] mpp_value;

  quant_recon u_quant_recon (
    .clk       (clk),
    .en        (stage[6]),
    .cfg_bpc10 (cfg_bpc10),
    .cfg_fmt420(cfg_fmt420),
    .q         (q_now),
    .orig      (orig_c),
    .left      (recon_left),
    .block     (block),
    .choice    (choice),
    .above_b   (above_b),
    .slope     (slope),
    .diff_b    (diff_b),
    .diff_gradient(diff_gradient),
    .quotient  (quotient),
    .round_up  (round_up),
    .recon_p   (recon_p),
    .error_p   (error_p),
    .recon_m   (recon_m),
    .error_m   (error_m),
    .mpp_value (mpp_value)
  );

  // color history
  wire [14:0]  ich_index;
  wire [35:0]  ich_error;
  wire [119:0] ich_pixels;
  wire         ich_hit;

  wire         rec_valid;
  wire         rec_first;
  wire         rec_last;
  wire [1:0]   rec_mode;
  wire [3:0]   rec_q;
  wire [15:0]  rec_size;
  wire [15:0]  rec_delta;
  wire [131:0] rec_value;
  wire [14:0]  rec_index;
  wire [19:0]  rec_len;

  // The clear goes with the first match of a slice, because a clear one cycle
  // earlier would empty the result of the previous group, whose match is then
  // still in progress. The last group of a slice is not entered, so that the
  // clear never meets an update. The match is requested from orig_b a cycle
  // ahead, because the history registers its own copies of the pixels.
  ich u_ich (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (stage[5] & c_slice_first),
    .match_valid  (stage[4]),
    .match_pixels (orig_b),
    .cand_valid   (stage[5] & stage[7] & ~c_slice_first),
    .cand_p_pixels(recon_p),
    .cand_m_pixels(recon_m),
    .upd_valid    (rec_valid & ~rec_last),
    .upd_ich      (rec_mode == 2'd1),
    .upd_mpp      (rec_mode == 2'd2),
    .upd_pixels   (recon_last),
    .upd_index    (rec_index),
    .best_index   (ich_index),
    .best_error   (ich_error),
    .best_pixels  (ich_pixels),
    .hit          (ich_hit)
  );

  // stage 2
  mode_decide u_mode_decide (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_bpc10 (cfg_bpc10),
    .cfg_fmt420(cfg_fmt420),
    .prepare      (stage[6]),
    .prepare_first(c_slice_first),
    .prepare_q    (q_now),
    .en        (stage[7]),
    .first     (d_slice_first),
    .last      (d_slice_last),
    .quotient  (quotient),
    .round_up  (round_up),
    .recon_p   (recon_p),
    .error_p   (error_p),
    .recon_m   (recon_m),
    .error_m   (error_m),
    .mpp_value (mpp_value),
    .ich_index (ich_index),
    .ich_error (ich_error),
    .ich_pixels(ich_pixels),
    .ich_hit   (ich_hit),
    .first_load(first_load),
    .first_left(first_left),
    .grp_valid (rec_valid),
    .grp_first (rec_first),
    .grp_last  (rec_last),
    .grp_mode  (rec_mode),
    .grp_q     (rec_q),
    .grp_size  (rec_size),
    .grp_delta (rec_delta),
    .grp_value (rec_value),
    .grp_index (rec_index),
    .grp_len   (rec_len),
    .rc_bits   (rc_bits),
    .recon     (recon_last),
    .recon_left(recon_left),
    .recon_block(recon_block)
  );

  always @(posedge clk) begin
    if (stage[7])
      recon_prev <= recon_last;
  end

  assign rc_bits_valid = rec_valid;
  assign rc_first = rec_first;

  always @(posedge clk)
    if (stage[7])
      rc_left <= d_slice_left;

  // reconstruction back into the line buffer
  assign line_write = rec_valid;

  generate
    for (k = 0; k < 3; k = k + 1) begin : pack
      wire [9:0] chroma = recon_last[40*k+29:40*k+20];
      assign line_write_data[20*k+9:20*k] = recon_last[40*k+9:40*k];
      assign line_write_data[20*k+19:20*k+10] = recon_last[40*k+19:40*k+10];
      assign line_write_data[10*k+69:10*k+60] = (cfg_fmt420 & d_line_odd) ? kept_d[10*k+9:10*k] : chroma;
      assign line_write_data[10*k+99:10*k+90] = ~cfg_fmt420 ? recon_last[40*k+39:40*k+30]
                                              : d_line_odd ? chroma : kept_d[10*k+9:10*k];
    end
  endgenerate

  // entropy coder and rate buffer
  wire         len_valid;
  wire         len_first;
  wire         len_last;
  wire [19:0]  len_units;
  wire [1:0]   word_valid;
  wire         word_pair;
  wire [127:0] word_data;
  wire [1:0]   word_slast;
  wire         enc_busy;
  wire         buffer_idle;

  entropy_enc u_entropy_enc (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_bpc10 (cfg_bpc10),
    .cfg_fmt420(cfg_fmt420),
    .grp_valid (rec_valid),
    .grp_first (rec_first),
    .grp_last  (rec_last),
    .grp_mode  (rec_mode),
    .grp_q     (rec_q),
    .grp_size  (rec_size),
    .grp_delta (rec_delta),
    .grp_value (rec_value),
    .grp_index (rec_index),
    .grp_len   (rec_len),
    .len_valid (len_valid),
    .len_first (len_first),
    .len_last  (len_last),
    .len_units (len_units),
    .word_valid(word_valid),
    .word_pair (word_pair),
    .word_data (word_data),
    .word_slast(word_slast),
    .busy      (enc_busy)
  );

  rate_buffer u_rate_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_fmt420 (cfg_fmt420),
    .len_valid  (len_valid),
    .len_first  (len_first),
    .len_last   (len_last),
    .len_units  (len_units),
    .word_valid (word_valid),
    .word_pair  (word_pair),
    .word_data  (word_data),
    .word_slast (word_slast),
    .enc_busy   (enc_busy),
    .frame_start(frame_start),
    .space_ok   (space_ok),
    .idle       (buffer_idle),
    .mw_valid   (mw_valid),
    .mw_data    (mw_data),
    .mw_last    (mw_last),
    .mw_ready   (mw_ready)
  );

  // frame done once every slice begun has sent its last mux word
  reg       frame_in;
  reg [3:0] slices_open;

  wire slice_begin = grp_valid & (line == 16'd0) & (group == 11'd0);
  wire slice_done = mw_valid & mw_ready & mw_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_in <= 1'b0;
      slices_open <= 4'd0;
      idle <= 1'b1;
    end else begin
      if (frame_start)
        frame_in <= 1'b1;
      else if (grp_valid & pic_end & line_end & slice_end)
        frame_in <= 1'b0;
      slices_open <= slices_open + {3'd0, slice_begin} - {3'd0, slice_done};
      idle <= ~frame_start & ~frame_in & (slices_open == 4'd0) & ~slice_begin & buffer_idle & ~(|stage);
    end
  end

endmodule
