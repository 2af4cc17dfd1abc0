`include "link_fifo_blocks.vh"

module fifo_check (
  input         clk,
  input         link_clk,
  input         rst_n,
  input         link_rst_n,
  input         wr_valid,
  input [130:0] wr_data,
  input         rd_take
);

  // rounds of power-up reset, or 0 where the script starts the FIFO idle and running
  parameter POWER_UP = 8;
  // link edges after a core reset at which a word from before it may still leave
  parameter DRAIN = 3;
  // restart after the last reset edge, in steps of 0.625 ns at nominal clocks: core reset only, link
  // reset only, both with the core reset first or at the same edge, both with the link reset first
  parameter RESTART_CORE = 76;
  parameter RESTART_LINK = 72;
  parameter RESTART_CORE_FIRST = 72;
  parameter RESTART_LINK_FIRST = 76;

  wire         wr_ready;
  wire         rd_valid;
  wire [130:0] rd_data;
  wire         rd_active;

  link_fifo u_fifo (
    .clk(clk), .rst_n(rst_n), .wr_valid(wr_valid), .wr_data(wr_data), .wr_ready(wr_ready),
    .link_clk(link_clk), .link_rst_n(link_rst_n), .rd_valid(rd_valid), .rd_data(rd_data),
    .rd_take(rd_take), .rd_active(rd_active), .rst_n_block(core_block), .link_rst_n_block(link_block)
  );

  // internal nets of u_fifo, connected by the script after flattening
  (* keep *) wire [4:0] wr_ptr_probe;
  (* keep *) wire [4:0] rd_ptr_probe;
  (* keep *) wire       wr_clear_probe;
  (* keep *) wire       rd_clear_probe;
  (* keep *) wire       mem_write_probe;
  (* keep *) wire       wr_open_probe;
  (* keep *) wire [4:0] wr_view_slip_probe;
  (* keep *) wire [4:0] rd_view_slip_probe;
  (* keep *) wire       push_probe;
  (* keep *) wire       pop_probe;

`ifdef NOMINAL_CLOCKS
  // clk rises every second step and link_clk every fourth, at a phase of its own, so a step is 0.625 ns
  reg  [1:0] phase;
  wire [1:0] link_phase = $anyconst;

  always @($global_clock)
    phase <= phase + 2'd1;

  always @* begin
    assume (clk == !phase[0]);
    assume (link_clk == (phase == link_phase));
  end
`else
  // a step is a rising edge of either clock or of both
  always @*
    assume (clk | link_clk);
`endif

  // split sampling. At the first edge after a reset falls, each block of the FIFO may still find it high,
  // as the solver picks, and from the next edge on every block finds it low. The power-up reset is low
  // from the start, so it has no such edge.
  reg core_before = POWER_UP == 0;
  reg link_before = POWER_UP == 0;
  reg core_fell = 1'b0;
  reg link_fell = 1'b0;

  wire core_split = clk & core_before & ~rst_n;
  wire link_split = link_clk & link_before & ~link_rst_n;
`ifdef SAME_EDGE
  wire [`CORE_BLOCKS-1:0] core_pick = 0;
  wire [`LINK_BLOCKS-1:0] link_pick = 0;
`else
  wire [`CORE_BLOCKS-1:0] core_pick = $anyseq;
  wire [`LINK_BLOCKS-1:0] link_pick = $anyseq;
`endif
  wire [`CORE_BLOCKS-1:0] core_late = {`CORE_BLOCKS{core_split}} & core_pick;
  wire [`LINK_BLOCKS-1:0] link_late = {`LINK_BLOCKS{link_split}} & link_pick;
  wire [`CORE_BLOCKS-1:0] core_block = {`CORE_BLOCKS{rst_n}} | core_late;
  wire [`LINK_BLOCKS-1:0] link_block = {`LINK_BLOCKS{link_rst_n}} | link_late;

  always @($global_clock) begin
    if (clk) begin
      core_before <= rst_n;
      core_fell <= core_split;
    end
    if (link_clk) begin
      link_before <= link_rst_n;
      link_fell <= link_split;
    end
  end

  // the reset synchronizer keeps its output low for two edges at least
  always @* begin
    if (clk & core_fell)
      assume (!rst_n);
    if (link_clk & link_fell)
      assume (!link_rst_n);
  end

  // events at this step. The FIFO sees a reset at the first edge at which every block finds it low, and
  // a push or read is what its pointer block does.
  wire core_reset = clk & ~rst_n & ~|core_late;
  wire link_reset = link_clk & ~link_rst_n & ~|link_late;
  wire any_reset = core_reset | link_reset;
  wire push = clk & push_probe;
  wire pop = link_clk & pop_probe;
  wire write = clk & mem_write_probe;
  wire clear = (clk & wr_clear_probe) | (link_clk & rd_clear_probe);

  // power-up: both resets stay low for POWER_UP rounds, a round ending once both clocks have risen in it
  reg [3:0] rounds = 4'd0;
  reg       core_risen = 1'b0;
  reg       link_risen = 1'b0;

  always @($global_clock) begin
    if ((core_risen | clk) & (link_risen | link_clk)) begin
      core_risen <= 1'b0;
      link_risen <= 1'b0;
      if (rounds != POWER_UP)
        rounds <= rounds + 4'd1;
    end else begin
      core_risen <= core_risen | clk;
      link_risen <= link_risen | link_clk;
    end
  end

  always @* begin
    if (rounds != POWER_UP) begin
      assume (!rst_n);
      assume (!link_rst_n);
    end
  end

  // shadow of one entry, which the solver picks, so the checks hold for every entry. held marks a word
  // written since the last clear and not yet read. A core reset drops it, but the read side sees that reset
  // late, so it may still leave at one of the next DRAIN link edges. A word dropped by a link reset, or whose
  // window has closed, is expired and may never leave.
  wire [3:0] entry = $anyconst;

  reg       held = 1'b0;
  reg       dropped = 1'b0;
  reg [2:0] edges = 3'd0;
  reg       expired = 1'b0;
  reg       resetting = POWER_UP != 0;

  wire push_here = push && wr_ptr_probe[3:0] == entry;
  wire pop_here = pop && rd_ptr_probe[3:0] == entry;
  wire write_here = write && wr_ptr_probe[3:0] == entry;
  wire drop_now = held & ~pop_here & ~dropped & any_reset;

  always @($global_clock) begin
    if (push_here) begin
      // words pushed between a reset and the write side's next clear never leave
      held <= 1'b1;
      dropped <= resetting | any_reset;
      expired <= resetting | any_reset;
    end else if (clear | pop_here) begin
      held <= 1'b0;
      dropped <= 1'b0;
      expired <= 1'b0;
    end else if (drop_now) begin
      dropped <= 1'b1;
      expired <= link_reset;
      edges <= 3'd0;
    end else if (held & dropped & ~expired) begin
      if (link_reset)
        expired <= 1'b1;
      else if (link_clk) begin
        edges <= edges + 3'd1;
        expired <= edges + 3'd1 == DRAIN;
      end
    end

    if (any_reset)
      resetting <= 1'b1;
    else if (clk & wr_clear_probe)
      resetting <= 1'b0;
  end

  // the two pointers count from the same clear: after one side clears, no word moves until the other
  // side has cleared too. fresh marks a pointer with no transfer on either side since its last clear, and
  // the two agree whenever both count from the same point.
  reg wr_fresh = 1'b0;
  reg rd_fresh = 1'b0;
  reg wr_never = POWER_UP != 0;
  reg rd_never = POWER_UP != 0;

  wire wr_clears = clk & wr_clear_probe;
  wire rd_clears = link_clk & rd_clear_probe;

  always @($global_clock) begin
    if (wr_clears) begin
      wr_fresh <= 1'b1;
      wr_never <= 1'b0;
    end else if (push | pop)
      wr_fresh <= 1'b0;

    if (rd_clears) begin
      rd_fresh <= 1'b1;
      rd_never <= 1'b0;
    end else if (push | pop)
      rd_fresh <= 1'b0;
  end

  // each side's copy of the other's Gray pointer is new once every stage holds bits taken after that
  // pointer's last clear. A stage bit that resolves late keeps what it held.
  reg wr_view_meta = POWER_UP == 0;
  reg wr_view_seen = POWER_UP == 0;
  reg rd_view_meta = POWER_UP == 0;
  reg rd_view_seen = POWER_UP == 0;

  always @($global_clock) begin
    if (wr_clears) begin
      wr_view_meta <= 1'b0;
      wr_view_seen <= 1'b0;
    end else if (link_clk) begin
      wr_view_meta <= ~wr_never & (wr_view_meta | ~|wr_view_slip_probe);
      wr_view_seen <= wr_view_meta;
    end

    if (rd_clears) begin
      rd_view_meta <= 1'b0;
      rd_view_seen <= 1'b0;
    end else if (clk) begin
      rd_view_meta <= ~rd_never & (rd_view_meta | ~|rd_view_slip_probe);
      rd_view_seen <= rd_view_meta;
    end
  end

`ifdef WORDS
  // the words themselves, which rest on the Gray pointers as much as on the handshake
  always @* begin
    // no word read that was not written since the last clear, or read twice
    if (pop_here)
      assert (held);

    // no unread word overwritten, by a push or by a write in reset
    if (write_here)
      assert (!held);
  end

`endif

  // the handshake's own checks, proven on their own in the handshake task, narrow the search elsewhere
`ifdef HANDSHAKE
`define CHECK assert
`else
`define CHECK assume
`endif

  always @* begin
    // no transfer while one side has cleared its pointer and the other has not, or while a side still
    // compares against the other's pointer from before its clear
    if (push | pop)
      `CHECK (!wr_never && !rd_never && wr_fresh == rd_fresh);
    if (push)
      `CHECK (rd_view_seen);
    if (pop)
      `CHECK (wr_view_seen);

    // a word dropped by a reset leaves only in the first DRAIN link edges after a core reset
    if (pop_here)
      `CHECK (!expired);

    // no word lost but to a reset, which may also fall at the same edge
    if (clear & ~any_reset)
      `CHECK (!(held & ~pop_here & ~dropped));

    // every push writes the array
    if ((wr_valid & wr_ready) | push_probe)
      `CHECK (mem_write_probe);

    // no transfer in reset
    if (!rst_n)
      `CHECK (!wr_ready);
    if (!link_rst_n)
      `CHECK (!rd_valid);
  end

`ifdef COVER
  // split sampling is reached: a word taken at the edge where the core reset falls is read, and a word is
  // read at the edge where the link reset falls
  reg taken_late = 1'b0;

  always @($global_clock) begin
    if (push_here)
      taken_late <= ~rst_n;
  end

  always @* begin
    cover (pop_here && held && taken_late);
    cover (pop && !link_rst_n);
  end
`endif

`ifdef NOMINAL_CLOCKS
  // restart. From a running FIFO, each domain is reset at most once before both sides are open again, for
  // any length, and the bound counts from the last edge at which a reset is seen.
  reg [7:0] quiet = 8'd0;
  reg       core_hit = 1'b0;
  reg       link_hit = 1'b0;
  reg       core_over = 1'b0;
  reg       link_over = 1'b0;
  reg       link_first = 1'b0;

  wire open = wr_open_probe & rd_active;

  always @($global_clock) begin
    if (any_reset)
      quiet <= 8'd0;
    else if (quiet != 8'd255)
      quiet <= quiet + 8'd1;

    if (open & ~any_reset) begin
      core_hit <= 1'b0;
      link_hit <= 1'b0;
      core_over <= 1'b0;
      link_over <= 1'b0;
      link_first <= 1'b0;
    end else begin
      if (core_reset)
        core_hit <= 1'b1;
      if (link_reset) begin
        link_hit <= 1'b1;
        if (!core_hit && !core_reset)
          link_first <= 1'b1;
      end
      if (clk & rst_n & core_hit)
        core_over <= 1'b1;
      if (link_clk & link_rst_n & link_hit)
        link_over <= 1'b1;
    end
  end

  always @* begin
    if (core_over)
      assume (rst_n);
    if (link_over)
      assume (link_rst_n);
  end

  wire [7:0] bound = !link_hit ? RESTART_CORE : !core_hit ? RESTART_LINK :
                     link_first ? RESTART_LINK_FIRST : RESTART_CORE_FIRST;

  // a reset asserted now closes the FIFO at once
  always @* begin
    if ((core_hit | link_hit) && rst_n && link_rst_n && quiet >= bound)
      assert (open);
  end
`endif

endmodule
