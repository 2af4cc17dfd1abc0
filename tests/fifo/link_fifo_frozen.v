// frozen RTL of commit cb83fee, kept as the bad input of the link FIFO's formal check
module link_fifo (
  input          clk,
  input          rst_n,
  input          wr_valid,
  input  [130:0] wr_data,
  output         wr_ready,

  input          link_clk,
  input          link_rst_n,
  output         rd_valid,
  output [130:0] rd_data,
  input          rd_take,
  output         rd_active
);

  // handshake phases, one bit changes per step
  localparam [1:0] RUN  = 2'b00;
  localparam [1:0] STOP = 2'b01;
  localparam [1:0] CLR  = 2'b11;
  localparam [1:0] WAIT = 2'b10;

  reg [130:0] mem [0:15];

  reg  [1:0] wr_state;
  reg        wr_pend;
  reg        wr_req;
  reg        wr_ack;
  reg  [4:0] wr_ptr;
  reg  [4:0] wr_gray;

  reg  [1:0] rd_state;
  reg        rd_pend;
  reg        rd_req;
  reg        rd_ack;
  reg  [4:0] rd_ptr;
  reg  [4:0] rd_gray;

  wire [1:0] rd_state_seen;
  wire       rd_req_seen;
  wire       rd_ack_seen;
  wire [4:0] rd_gray_seen;

  wire [1:0] wr_state_seen;
  wire       wr_req_seen;
  wire       wr_ack_seen;
  wire [4:0] wr_gray_seen;

  // crossings into the core domain
  sync_2ff #(.WIDTH(2)) u_rd_state_sync (.clk(clk), .rst_n(1'b1), .d(rd_state), .q(rd_state_seen));
  sync_2ff #(.WIDTH(1)) u_rd_req_sync (.clk(clk), .rst_n(1'b1), .d(rd_req), .q(rd_req_seen));
  sync_2ff #(.WIDTH(1)) u_rd_ack_sync (.clk(clk), .rst_n(1'b1), .d(rd_ack), .q(rd_ack_seen));
  sync_2ff #(.WIDTH(5)) u_rd_ptr_sync (.clk(clk), .rst_n(1'b1), .d(rd_gray), .q(rd_gray_seen));

  // crossings into the link domain
  sync_2ff #(.WIDTH(2)) u_wr_state_sync (.clk(link_clk), .rst_n(1'b1), .d(wr_state), .q(wr_state_seen));
  sync_2ff #(.WIDTH(1)) u_wr_req_sync (.clk(link_clk), .rst_n(1'b1), .d(wr_req), .q(wr_req_seen));
  sync_2ff #(.WIDTH(1)) u_wr_ack_sync (.clk(link_clk), .rst_n(1'b1), .d(wr_ack), .q(wr_ack_seen));
  sync_2ff #(.WIDTH(5)) u_wr_ptr_sync (.clk(link_clk), .rst_n(1'b1), .d(wr_gray), .q(wr_gray_seen));

  // write side
  wire wr_hold = wr_req | rd_req_seen | rd_ack_seen;
  wire rd_stopped = (rd_state_seen == STOP) | (rd_state_seen == CLR);
  wire rd_cleared = (rd_state_seen == CLR) | (rd_state_seen == WAIT);
  wire rd_running = (rd_state_seen == RUN) | (rd_state_seen == WAIT);
  wire wr_open = rst_n & ~wr_hold & (wr_state == RUN) & rd_running;
  wire wr_full = wr_gray == {~rd_gray_seen[4:3], rd_gray_seen[2:0]};
  wire wr_push = wr_valid & wr_ready;
  wire wr_clear = ~wr_hold & (wr_state == STOP) & rd_stopped;
  wire [4:0] wr_ptr_next = wr_ptr + 5'd1;

  assign wr_ready = wr_open & ~wr_full;

  // the array's write leaves out the reset, whose assertion is untimed and would keep the array off its
  // clock gates. it differs from a push only in reset, where it writes the slot at wr_ptr, which the read
  // side cannot see before a later push publishes it.
  wire mem_write = wr_valid & ~wr_full & ~wr_hold & (wr_state == RUN) & rd_running;

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_pend <= 1'b1;
      wr_ack <= 1'b0;
    end else begin
      wr_pend <= wr_pend & ~wr_req;
      wr_ack <= rd_req_seen & (wr_state == STOP);
    end
  end

  // the request and the phase have no reset: the request stays up until the link side
  // acknowledges it, and both sides hold in STOP until that acknowledge has fallen again
  always @(posedge clk) begin
    if ((!rst_n | wr_pend) & ~rd_ack_seen)
      wr_req <= 1'b1;
    else if (rst_n & ~wr_pend & rd_ack_seen)
      wr_req <= 1'b0;
  end

  always @(posedge clk) begin
    if (wr_hold)
      wr_state <= STOP;
    else begin
      case (wr_state)
        RUN:
          if (rd_stopped)
            wr_state <= STOP;
        STOP:
          if (rd_stopped)
            wr_state <= CLR;
        CLR:
          if (rd_cleared)
            wr_state <= WAIT;
        default:
          if (rd_state_seen != CLR)
            wr_state <= RUN;
      endcase
    end
  end

  // pointers are cleared only by the handshake, never by the reset
  always @(posedge clk) begin
    if (wr_clear) begin
      wr_ptr <= 5'd0;
      wr_gray <= 5'd0;
    end else if (wr_push) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ {1'b0, wr_ptr_next[4:1]};
    end
  end

  always @(posedge clk) begin
    if (mem_write)
      mem[wr_ptr[3:0]] <= wr_data;
  end

  // read side
  wire rd_hold = rd_req | wr_req_seen | wr_ack_seen;
  wire wr_stopped = (wr_state_seen == STOP) | (wr_state_seen == CLR);
  wire wr_cleared = (wr_state_seen == CLR) | (wr_state_seen == WAIT);
  wire wr_running = (wr_state_seen == RUN) | (wr_state_seen == WAIT);
  wire rd_open = link_rst_n & ~rd_hold & (rd_state == RUN) & wr_running;
  wire rd_empty = rd_gray == wr_gray_seen;
  wire rd_pop = rd_take & rd_valid;
  wire rd_clear = ~rd_hold & (rd_state == STOP) & wr_stopped;
  wire [4:0] rd_ptr_next = rd_ptr + 5'd1;

  assign rd_valid = rd_open & ~rd_empty;
  assign rd_data = mem[rd_ptr[3:0]];
  assign rd_active = rd_open;

  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      rd_pend <= 1'b1;
      rd_ack <= 1'b0;
    end else begin
      rd_pend <= rd_pend & ~rd_req;
      rd_ack <= wr_req_seen & (rd_state == STOP);
    end
  end

  always @(posedge link_clk) begin
    if ((!link_rst_n | rd_pend) & ~wr_ack_seen)
      rd_req <= 1'b1;
    else if (link_rst_n & ~rd_pend & wr_ack_seen)
      rd_req <= 1'b0;
  end

  always @(posedge link_clk) begin
    if (rd_hold)
      rd_state <= STOP;
    else begin
      case (rd_state)
        RUN:
          if (wr_stopped)
            rd_state <= STOP;
        STOP:
          if (wr_stopped)
            rd_state <= CLR;
        CLR:
          if (wr_cleared)
            rd_state <= WAIT;
        default:
          if (wr_state_seen != CLR)
            rd_state <= RUN;
      endcase
    end
  end

  always @(posedge link_clk) begin
    if (rd_clear) begin
      rd_ptr <= 5'd0;
      rd_gray <= 5'd0;
    end else if (rd_pop) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ {1'b0, rd_ptr_next[4:1]};
    end
  end

endmodule
