module rate_buffer (
  input              clk,
  input              rst_n,
  input              cfg_fmt420,

  input              len_valid,
  input              len_first,
  input              len_last,
  input      [19:0]  len_units,
  input      [1:0]   word_valid,
  input              word_pair,
  input      [127:0] word_data,
  input      [1:0]   word_slast,
  input              enc_busy,

  input              frame_start,
  output reg         space_ok,
  output reg         idle,

  output             mw_valid,
  output     [63:0]  mw_data,
  output             mw_last,
  input              mw_ready
);

  localparam MAX_SE_SIZE = 26;
  localparam REGION_HIGH = 52;
  localparam REQUEST_ROOM = 42;

  genvar c;
  genvar i;
  integer k;

  wire [3:0] comp_on = cfg_fmt420 ? 4'b0111 : 4'b1111;

  // request model, funnels in bits and signed
  reg  [7:0]  funnel [0:3];
  reg  [7:0]  drained [0:3];
  reg         step_valid;
  reg         step_first;
  reg         step_last;
  reg         end_valid;
  reg         odd;

  always @(posedge clk)
    if (!rst_n) begin
      step_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      step_valid <= len_valid;
      end_valid <= step_valid & step_last;
    end

  reg  [7:0]  next_drained [0:3];

  always @* begin
    for (k = 0; k < 4; k = k + 1)
      next_drained[k] = (len_first ? 8'd64 : funnel[k]) - {3'd0, len_units[5*k +: 5]};
  end

  always @(posedge clk)
    if (len_valid) begin
      step_first <= len_first;
      step_last <= len_last;
      for (k = 0; k < 4; k = k + 1)
        drained[k] <= next_drained[k];
    end

  // a refill at the first group is impossible, because a unit is never longer than 38 bits.
  // after the last group only a funnel that went below empty asks again
  reg  [3:0] ask;

  always @(posedge clk)
    if (len_valid)
      for (k = 0; k < 4; k = k + 1)
        if (len_first)
          ask[k] <= comp_on[k];
        else if (len_last)
          ask[k] <= comp_on[k] & next_drained[k][7];
        else
          ask[k] <= comp_on[k] & ($signed(next_drained[k]) < MAX_SE_SIZE);

  always @(posedge clk)
    if (step_valid)
      for (k = 0; k < 4; k = k + 1)
        funnel[k] <= (ask[k] & !step_first) ? drained[k] + 8'd64 : drained[k];

  always @(posedge clk)
    if (step_valid)
      odd <= (step_first ? 1'b0 : odd) ^ ask[0] ^ ask[1] ^ ask[2] ^ ask[3];

  // entries are {1'b0, substream} for a request and {1'b1, pad, 1'b0} for a slice end
  reg  [2:0]  push_count;
  reg  [11:0] push_list;

  always @* begin
    push_count = 3'd0;
    push_list = 12'd0;
    if (end_valid) begin
      push_count = 3'd1;
      push_list[2:0] = {1'b1, odd, 1'b0};
    end else if (step_valid) begin
      for (k = 3; k >= 0; k = k - 1)
        if (ask[k]) begin
          push_list = {push_list[8:0], 1'b0, k[1:0]};
          push_count = push_count + 3'd1;
        end
    end
  end

  // request queue
  reg  [2:0] request_entry [0:255];
  reg  [7:0] request_head;
  reg  [7:0] request_tail;
  reg  [8:0] request_count;
  wire       request_fetch;

  generate
    for (i = 0; i < 256; i = i + 1) begin : g_request
      localparam [7:0] SLOT = i;
      wire hit0 = (push_count > 3'd0) & (request_tail == SLOT);
      wire hit1 = (push_count > 3'd1) & (request_tail == SLOT - 8'd1);
      wire hit2 = (push_count > 3'd2) & (request_tail == SLOT - 8'd2);
      wire hit3 = (push_count > 3'd3) & (request_tail == SLOT - 8'd3);

      always @(posedge clk)
        if (hit0 | hit1 | hit2 | hit3)
          request_entry[i] <= hit0 ? push_list[2:0] : hit1 ? push_list[5:3] : hit2 ? push_list[8:6] : push_list[11:9];
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n) begin
      request_head <= 8'd0;
      request_tail <= 8'd0;
      request_count <= 9'd0;
    end else begin
      request_tail <= request_tail + {5'd0, push_count};
      request_head <= request_head + {7'd0, request_fetch};
      request_count <= request_count + {6'd0, push_count} - {8'd0, request_fetch};
    end

  // two entries are held ahead in registers, so that a word can be marked last from the slice end behind it
  reg        window0_valid;
  reg        window1_valid;
  reg  [2:0] window0;
  reg  [2:0] window1;
  wire       window_pop;
  wire [2:0] request_next = request_entry[request_head];

  assign request_fetch = (request_count != 9'd0) & (!window1_valid | window_pop);

  always @(posedge clk)
    if (!rst_n) begin
      window0_valid <= 1'b0;
      window1_valid <= 1'b0;
    end else begin
      if (window_pop) begin
        window0_valid <= window1_valid | request_fetch;
        window1_valid <= window1_valid & request_fetch;
      end else begin
        window0_valid <= window0_valid | request_fetch;
        window1_valid <= window1_valid | (window0_valid & request_fetch);
      end
    end

  always @(posedge clk) begin
    if (window_pop & window1_valid)
      window0 <= window1;
    else if (request_fetch & (window_pop | !window0_valid))
      window0 <= request_next;
    if (request_fetch & ((window_pop & window1_valid) | (!window_pop & window0_valid)))
      window1 <= request_next;
  end

  // write queue and regions
  reg  [5:0]  write_ptr [0:3];
  reg  [6:0]  written [0:3];
  reg  [6:0]  read_ptr [0:3];
  reg  [6:0]  held [0:3];
  reg  [255:0] slice_end;

  reg  [72:0] write_queue [0:5];
  reg  [2:0]  write_head;
  reg  [2:0]  write_tail;
  reg  [2:0]  write_count;

  wire [1:0]  stream0 = {word_pair, 1'b0};
  wire [1:0]  stream1 = {word_pair, 1'b1};
  wire [72:0] word0 = {word_slast[0], stream0, write_ptr[stream0], word_data[63:0]};
  wire [72:0] word1 = {word_slast[1], stream1, write_ptr[stream1], word_data[127:64]};
  wire [72:0] first_word = word_valid[0] ? word0 : word1;
  wire [1:0]  word_count = {1'b0, word_valid[0]} + {1'b0, word_valid[1]};
  wire [2:0]  write_tail_next = (write_tail == 3'd5) ? 3'd0 : write_tail + 3'd1;
  wire        writing = (write_count != 3'd0);
  reg  [72:0] write_out;

  always @*
    case (write_head)
      3'd1: write_out = write_queue[1];
      3'd2: write_out = write_queue[2];
      3'd3: write_out = write_queue[3];
      3'd4: write_out = write_queue[4];
      3'd5: write_out = write_queue[5];
      default: write_out = write_queue[0];
    endcase

  generate
    for (i = 0; i < 6; i = i + 1) begin : g_write_queue
      always @(posedge clk)
        if ((word_count != 2'd0) & (write_tail == i))
          write_queue[i] <= first_word;
        else if ((word_count == 2'd2) & (write_tail_next == i))
          write_queue[i] <= word1;
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n) begin
      write_head <= 3'd0;
      write_tail <= 3'd0;
      write_count <= 3'd0;
    end else begin
      if (word_count == 2'd1)
        write_tail <= write_tail_next;
      else if (word_count == 2'd2)
        write_tail <= (write_tail_next == 3'd5) ? 3'd0 : write_tail_next + 3'd1;
      if (writing)
        write_head <= (write_head == 3'd5) ? 3'd0 : write_head + 3'd1;
      write_count <= write_count + {1'b0, word_count} - {2'd0, writing};
    end

  always @(posedge clk)
    if (writing)
      slice_end[write_out[71:64]] <= write_out[72];

  // reads in request order
  reg  [3:0]  exhausted;
  reg  [1:0]  fifo_count;
  reg         response_valid;
  reg         response_zero;
  reg         response_last;

  wire [1:0]  want = window0[1:0];
  wire        want_end = window0[2];
  wire        want_pad = window0[1];
  wire        next_end = window1_valid & window1[2] & !window1[1];
  wire [6:0]  want_ptr = read_ptr[want];
  wire        present = (want_ptr != written[want]);
  wire        credit = ({1'b0, fifo_count} + {2'd0, response_valid}) <= 3'd2;
  wire        ready = window0_valid & credit & (want_end | window1_valid);
  wire        go_end = ready & want_end;
  wire        go_zero = ready & !want_end & exhausted[want];
  wire        go_read = ready & !want_end & !exhausted[want] & present & !writing;

  assign window_pop = go_end | go_zero | go_read;

  always @(posedge clk)
    if (!rst_n) begin
      exhausted <= 4'd0;
      response_valid <= 1'b0;
    end else begin
      response_valid <= go_zero | go_read | (go_end & want_pad);
      if (go_end)
        exhausted <= 4'd0;
      else if (go_read & slice_end[{want, want_ptr[5:0]}])
        exhausted[want] <= 1'b1;
    end

  always @(posedge clk)
    if (window_pop) begin
      response_zero <= !go_read;
      response_last <= go_end | next_end;
    end

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_region
      wire take = (word_valid[0] & (stream0 == c)) | (word_valid[1] & (stream1 == c));
      wire store = writing & (write_out[71:70] == c);
      wire fetch = go_read & (want == c);

      always @(posedge clk)
        if (!rst_n) begin
          write_ptr[c] <= 6'd0;
          written[c] <= 7'd0;
          read_ptr[c] <= 7'd0;
          held[c] <= 7'd0;
        end else begin
          write_ptr[c] <= write_ptr[c] + {5'd0, take};
          written[c] <= written[c] + {6'd0, store};
          read_ptr[c] <= read_ptr[c] + {6'd0, fetch};
          held[c] <= held[c] + {6'd0, take} - {6'd0, fetch};
        end
    end
  endgenerate

  // writes go ahead of reads
  wire        ram_ce = writing | go_read;
  wire [7:0]  ram_addr = writing ? write_out[71:64] : {want, want_ptr[5:0]};
  wire [63:0] ram_rdata;

  sram_256x64 u_ram (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (writing),
    .addr (ram_addr),
    .wdata(write_out[63:0]),
    .rdata(ram_rdata)
  );

  // mux word output
  reg  [64:0] fifo [0:2];
  reg  [1:0]  fifo_head;
  reg  [1:0]  fifo_tail;
  wire        fifo_take = mw_valid & mw_ready;
  wire [64:0] fifo_out = (fifo_head == 2'd1) ? fifo[1] : (fifo_head == 2'd2) ? fifo[2] : fifo[0];

  always @(posedge clk)
    if (response_valid)
      fifo[fifo_tail] <= {response_last, response_zero ? 64'd0 : ram_rdata};

  always @(posedge clk)
    if (!rst_n) begin
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 2'd0;
    end else begin
      if (response_valid)
        fifo_tail <= (fifo_tail == 2'd2) ? 2'd0 : fifo_tail + 2'd1;
      if (fifo_take)
        fifo_head <= (fifo_head == 2'd2) ? 2'd0 : fifo_head + 2'd1;
      fifo_count <= fifo_count + {1'b0, response_valid} - {1'b0, fifo_take};
    end

  assign mw_valid = (fifo_count != 2'd0);
  assign mw_data = fifo_out[63:0];
  assign mw_last = mw_valid & fifo_out[64];

  // status
  wire region_high = (held[0] > REGION_HIGH) | (held[1] > REGION_HIGH) |
                     (held[2] > REGION_HIGH) | (held[3] > REGION_HIGH);
  wire queue_high = (request_count > 9'd256 - REQUEST_ROOM);
  wire empty = !step_valid & !end_valid & (request_count == 9'd0) & !window0_valid & !writing &
               (fifo_count == 2'd0) & !response_valid & !enc_busy & !len_valid &
               (held[0] == 7'd0) & (held[1] == 7'd0) & (held[2] == 7'd0) & (held[3] == 7'd0);

  always @(posedge clk)
    if (!rst_n) begin
      space_ok <= 1'b0;
      idle <= 1'b1;
    end else begin
      space_ok <= !region_high & !queue_high;
      idle <= empty & !frame_start;
    end

endmodule
