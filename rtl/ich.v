module ich (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              clear,
  input              match_valid,
  input      [119:0] match_pixels,
  input              cand_valid,
  input      [119:0] cand_p_pixels,
  input      [119:0] cand_m_pixels,
  input              upd_valid,
  input              upd_ich,
  input              upd_mpp,
  input      [119:0] upd_pixels,
  input      [14:0]  upd_index,
  output reg [14:0]  best_index,
  output reg [35:0]  best_error,
  output reg [119:0] best_pixels,
  output reg         hit
);

  genvar i;
  genvar j;
  genvar k;
  genvar n;

  // entry bank and count
  wire          bank_clk;
  reg  [1279:0] bank;
  wire [1279:0] bank_next;
  reg  [5:0]    count;

  // match pixels, one copy for each eight entries
  reg  [479:0]  match_copy;
  reg           match_now;

  // match stage registers
  reg  [323:0]  group_least;
  reg  [95:0]   tie_mask;
  reg  [8:0]    group_live;
  reg  [215:0]  cand_error;
  reg           match_pending;

  wire [31:0]   live;
  wire [1151:0] entry_error;
  wire [323:0]  group_least_next;
  wire [95:0]   tie_mask_next;
  wire [215:0]  cand_error_next;

  // update decode
  wire          apply_push;
  wire          apply_ich;
  wire [95:0]   used_onehot;
  wire [8:0]    used_order;
  wire          keep1;
  wire          keep2;
  wire [31:0]   used_mask;
  wire [63:0]   used_before;
  wire [63:0]   used_after;
  wire [159:0]  position;

  // result
  wire [14:0]   index_next;
  wire [35:0]   error_next;
  wire [119:0]  pixels_next;
  wire          hit_next;

  assign apply_push = upd_valid & ~upd_ich;
  assign apply_ich = upd_valid & upd_ich;

  // The request comes a cycle ahead of the match, so that the pixels are registered in copies beside their
  // error units. Each copy serves eight entries and two candidates of every pixel.
  always @(posedge clk) begin
    if (match_valid) begin
      match_copy <= {4{match_pixels}};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      match_now <= 1'b0;
    end else begin
      match_now <= match_valid;
    end
  end

  // valid entries seen by the match, which misses an update given in its own cycle
  generate
    for (j = 0; j < 32; j = j + 1) begin : live_bit
      assign live[j] = (count > j) & ~clear;
    end
  endgenerate

  // cycle t-2: errors and least entries of each quad
  generate
    for (k = 0; k < 3; k = k + 1) begin : early
      wire [83:0] quad_min;
      wire [27:0] quad_tie;
      wire [11:0] tail_min;
      wire [2:0]  tail_tie;

      for (j = 0; j < 32; j = j + 1) begin : unit
        ich_error u_error (
          .pixel (match_copy[120*(j/8)+40*k +: 40]),
          .entry (bank[40*j +: 40]),
          .error (entry_error[12*(32*k+j) +: 12])
        );
      end

      for (j = 0; j < 7; j = j + 1) begin : quad
        ich_least #(.N(4)) u_least (
          .value   (entry_error[12*(32*k+4*j) +: 48]),
          .valid   (live[4*j +: 4]),
          .least   (quad_tie[4*j +: 4]),
          .minimum (quad_min[12*j +: 12])
        );
      end

      ich_least #(.N(3)) u_tail (
        .value   (entry_error[12*(32*k+29) +: 36]),
        .valid   (live[31:29]),
        .least   (tail_tie),
        .minimum (tail_min)
      );

      // entry 28 stays a group of its own, because a push drops 29 to 31 but keeps 28
      assign group_least_next[108*k +: 108] = {tail_min, entry_error[12*(32*k+28) +: 12], quad_min};
      assign tie_mask_next[32*k +: 32] = {tail_tie, live[28], quad_tie};

      // errors of the three entries that a push of the previous group would add
      for (n = 0; n < 3; n = n + 1) begin : candidate
        ich_error u_p (
          .pixel (match_copy[120*((2*n)%3)+40*k +: 40]),
          .entry (cand_p_pixels[40*(2-n) +: 40]),
          .error (cand_error_next[72*k+12*n +: 12])
        );
        ich_error u_m (
          .pixel (match_copy[120*((2*n+1)%3)+40*k +: 40]),
          .entry (cand_m_pixels[40*(2-n) +: 40]),
          .error (cand_error_next[72*k+36+12*n +: 12])
        );
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (match_now) begin
      group_least <= group_least_next;
      tie_mask <= tie_mask_next;
      group_live <= {live[29], live[28], live[24], live[20], live[16], live[12], live[8], live[4], live[0]};
    end
  end

  // a push in the cycle after a match relies on candidates given in the match cycle
  always @(posedge clk) begin
    if (cand_valid) begin
      cand_error <= cand_error_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      match_pending <= 1'b0;
    end else begin
      match_pending <= match_now;
    end
  end

  // used indices of an ich update
  assign keep1 = upd_index[9:5] != upd_index[4:0];
  assign keep2 = (upd_index[14:10] != upd_index[4:0]) & (upd_index[14:10] != upd_index[9:5]);

  generate
    for (n = 0; n < 3; n = n + 1) begin : used_index
      for (i = 0; i < 3; i = i + 1) begin : order
        if (i < n) begin : lower
          assign used_order[3*n+i] = upd_index[5*n +: 5] < upd_index[5*i +: 5];
        end else if (i > n) begin : upper
          assign used_order[3*n+i] = upd_index[5*n +: 5] <= upd_index[5*i +: 5];
        end else begin : self
          assign used_order[3*n+i] = 1'b1;
        end
      end
    end
  endgenerate

  // new position of every old entry after an ich update or a push
  generate
    for (j = 0; j < 32; j = j + 1) begin : remap
      localparam [4:0] SLOT = j;
      wire [2:0] below;
      wire [2:0] above;
      wire [4:0] ich_position;
      wire [4:0] plain_position;

      for (n = 0; n < 3; n = n + 1) begin : decode
        assign used_onehot[32*n+j] = upd_index[5*n +: 5] == SLOT;
        if (j == 0) begin : bottom
          assign below[n] = 1'b0;
          assign above[n] = upd_index[5*n +: 5] != SLOT;
        end else if (j == 31) begin : top
          assign below[n] = upd_index[5*n +: 5] != SLOT;
          assign above[n] = 1'b0;
        end else begin : middle
          assign below[n] = upd_index[5*n +: 5] < SLOT;
          assign above[n] = upd_index[5*n +: 5] > SLOT;
        end
      end

      assign used_mask[j] = used_onehot[j] | used_onehot[32+j] | used_onehot[64+j];
      assign used_before[2*j +: 2] = {1'b0, below[0]} + {1'b0, keep1 & below[1]} + {1'b0, keep2 & below[2]};
      assign used_after[2*j +: 2] = {1'b0, above[0]} + {1'b0, keep1 & above[1]} + {1'b0, keep2 & above[2]};
      assign ich_position = used_mask[j] ? {3'd0, used_before[2*j +: 2]} : SLOT + {3'd0, used_after[2*j +: 2]};
      assign plain_position = apply_push ? SLOT + 5'd3 : SLOT;
      assign position[5*j +: 5] = apply_ich ? ich_position : plain_position;
    end
  endgenerate

  // cycle t-1: the match ran on the entries before an update that lands in this cycle. A push ranks the
  // three new entries ahead of the least of old entries 0 to 28, and an ich update changes only the tie order.
  generate
    for (k = 0; k < 3; k = k + 1) begin : late
      wire [107:0]  least_in;
      wire [31:0]   mask_in;
      wire [47:0]   octet_min;
      wire [28:0]   octet_mask;
      wire [3:0]    octet_live;
      wire [4:0]    all_least;
      wire [11:0]   all_min;
      wire [3:0]    kept_least;
      wire [11:0]   kept_min;
      wire [35:0]   new_error;
      wire [3:0]    push_least;
      wire [11:0]   push_min;
      wire [2:0]    push_new;
      wire          push_old;
      wire [31:0]   all_mask;
      wire [31:0]   kept_mask;
      wire [2:0]    used_hit;
      wire [2:0]    used_first;
      wire [31:0]   first_all;
      wire [31:0]   first_kept;
      wire [31:0]   first_used;
      wire [31:0]   pick;
      wire [159:0]  index_or;
      wire [1279:0] pixel_or;
      wire [4:0]    old_index;
      wire [39:0]   old_pixel;
      wire [39:0]   new_pixel;

      assign least_in = group_least[108*k +: 108];
      assign mask_in = tie_mask[32*k +: 32];

      // pairs of quads, the last pair being quad 6 and entry 28
      for (j = 0; j < 4; j = j + 1) begin : octet
        wire [1:0] pair;
        ich_least #(.N(2)) u_least (
          .value   (least_in[24*j +: 24]),
          .valid   (group_live[2*j +: 2]),
          .least   (pair),
          .minimum (octet_min[12*j +: 12])
        );
        if (j < 3) begin : two_quads
          assign octet_mask[8*j +: 8] = mask_in[8*j +: 8] & {{4{pair[1]}}, {4{pair[0]}}};
        end else begin : quad_and_one
          assign octet_mask[28:24] = mask_in[28:24] & {pair[1], {4{pair[0]}}};
        end
        assign octet_live[j] = group_live[2*j];
      end

      // least over all entries, and over the 29 that survive a push
      ich_least #(.N(5)) u_all (
        .value   ({least_in[96 +: 12], octet_min}),
        .valid   ({group_live[8], octet_live}),
        .least   (all_least),
        .minimum (all_min)
      );

      ich_least #(.N(4)) u_kept (
        .value   (octet_min),
        .valid   (octet_live),
        .least   (kept_least),
        .minimum (kept_min)
      );

      assign all_mask = {mask_in[31:29] & {3{all_least[4]}}, octet_mask[28:24] & {5{all_least[3]}},
                         octet_mask[23:16] & {8{all_least[2]}}, octet_mask[15:8] & {8{all_least[1]}},
                         octet_mask[7:0] & {8{all_least[0]}}};
      assign kept_mask = {3'd0, octet_mask[28:24] & {5{kept_least[3]}}, octet_mask[23:16] & {8{kept_least[2]}},
                          octet_mask[15:8] & {8{kept_least[1]}}, octet_mask[7:0] & {8{kept_least[0]}}};

      // pushed entries rank ahead of the survivors
      assign new_error = upd_mpp ? cand_error[72*k+36 +: 36] : cand_error[72*k +: 36];

      ich_least #(.N(4)) u_push (
        .value   ({kept_min, new_error}),
        .valid   ({octet_live[0], 3'b111}),
        .least   (push_least),
        .minimum (push_min)
      );

      assign push_new[0] = push_least[0];
      assign push_new[1] = push_least[1] & ~push_least[0];
      assign push_new[2] = push_least[2] & ~push_least[1] & ~push_least[0];
      assign push_old = push_least[3] & ~push_least[2] & ~push_least[1] & ~push_least[0];

      // after an ich update a tied entry that moved to the front wins, the lowest old index first
      for (n = 0; n < 3; n = n + 1) begin : used_tie
        assign used_hit[n] = |(all_mask & used_onehot[32*n +: 32]);
      end

      for (n = 0; n < 3; n = n + 1) begin : used_pick
        assign used_first[n] = used_hit[n] & (&(~used_hit | used_order[3*n +: 3]));
      end

      assign first_used = (used_onehot[31:0] & {32{used_first[0]}}) | (used_onehot[63:32] & {32{used_first[1]}}) |
                          (used_onehot[95:64] & {32{used_first[2]}});
      assign first_all = all_mask & (~all_mask + 32'd1);
      assign first_kept = kept_mask & (~kept_mask + 32'd1);

      assign pick = apply_ich ? (|used_hit ? first_used : first_all) :
                    apply_push ? (first_kept & {32{push_old}}) :
                    first_all;

      for (j = 0; j < 32; j = j + 1) begin : select
        if (j == 0) begin : first
          assign index_or[4:0] = position[4:0] & {5{pick[0]}};
          assign pixel_or[39:0] = bank[39:0] & {40{pick[0]}};
        end else begin : next
          assign index_or[5*j +: 5] = index_or[5*(j-1) +: 5] | (position[5*j +: 5] & {5{pick[j]}});
          assign pixel_or[40*j +: 40] = pixel_or[40*(j-1) +: 40] | (bank[40*j +: 40] & {40{pick[j]}});
        end
      end

      assign old_index = index_or[155 +: 5];
      assign old_pixel = pixel_or[1240 +: 40];
      assign new_pixel = (upd_pixels[80 +: 40] & {40{push_new[0]}}) |
                         (upd_pixels[40 +: 40] & {40{push_new[1]}}) |
                         (upd_pixels[0 +: 40] & {40{push_new[2]}});

      assign index_next[5*k +: 5] = apply_push ? (old_index | {3'd0, push_new[2], push_new[1]}) : old_index;
      assign error_next[12*k +: 12] = apply_push ? push_min : all_min;
      assign pixels_next[40*k +: 40] = apply_push ? (old_pixel | new_pixel) : old_pixel;
    end
  endgenerate

  assign hit_next = apply_push | group_live[0];

  // a clear in the cycle after the match empties the history that the match sees
  always @(posedge clk) begin
    if (match_pending) begin
      best_index <= index_next & {15{~clear}};
      best_error <= error_next & {36{~clear}};
      best_pixels <= pixels_next & {120{~clear}};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else if (match_pending) begin
      hit <= hit_next & ~clear;
    end
  end

  // history update
  generate
    for (j = 0; j < 32; j = j + 1) begin : shift
      wire [159:0] moved_or;
      wire [39:0]  front;

      // an entry that was not used moves up by the number of used entries above it, a push moves all by 3
      for (n = 0; n < 4; n = n + 1) begin : gather
        if (n > j) begin : pass
          assign moved_or[40*n +: 40] = moved_or[40*(n-1) +: 40];
        end else begin : source
          wire        shifted;
          wire        take;
          wire [39:0] term;
          assign shifted = ~used_mask[j-n] & (used_after[2*(j-n) +: 2] == n);
          if (n == 3) begin : push
            assign take = ~upd_ich | shifted;
          end else begin : move
            assign take = upd_ich & shifted;
          end
          assign term = bank[40*(j-n) +: 40] & {40{take}};
          if (n == 0) begin : first
            assign moved_or[39:0] = term;
          end else begin : next
            assign moved_or[40*n +: 40] = moved_or[40*(n-1) +: 40] | term;
          end
        end
      end

      if (j < 3) begin : to_front
        wire [1279:0] front_or;
        wire [39:0]   used_value;
        for (i = 0; i < 32; i = i + 1) begin : source
          wire chosen;
          assign chosen = used_mask[i] & (used_before[2*i +: 2] == j);
          if (i == 0) begin : first
            assign front_or[39:0] = bank[39:0] & {40{chosen}};
          end else begin : next
            assign front_or[40*i +: 40] = front_or[40*(i-1) +: 40] | (bank[40*i +: 40] & {40{chosen}});
          end
        end
        assign used_value = front_or[1240 +: 40];
        assign front = upd_ich ? used_value : upd_pixels[40*(2-j) +: 40];
      end else begin : no_front
        assign front = 40'd0;
      end

      assign bank_next[40*j +: 40] = front | moved_or[120 +: 40];
    end
  endgenerate

  // the bank is clocked only when an update is applied
  clock_gate u_bank_gate (
    .clk     (clk),
    .en      (upd_valid),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  always @(posedge bank_clk) begin
    bank <= bank_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 6'd0;
    end else if (clear) begin
      count <= 6'd0;
    end else if (apply_push) begin
      count <= (count > 6'd29) ? 6'd32 : count + 6'd3;
    end
  end

endmodule
