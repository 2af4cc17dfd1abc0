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
    .rd_take(rd_take), .rd_active(rd_active)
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
  (* keep *) wire [4:0] wr_gray_probe;
  (* keep *) wire [4:0] rd_gray_probe;
  (* keep *) wire [4:0] wr_view_first_probe;
  (* keep *) wire [4:0] wr_view_late_probe;
  (* keep *) wire [4:0] wr_view_probe;
  (* keep *) wire [4:0] rd_view_first_probe;
  (* keep *) wire [4:0] rd_view_late_probe;
  (* keep *) wire [4:0] rd_view_probe;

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

  // events at this step
  wire core_reset = clk & ~rst_n;
  wire link_reset = link_clk & ~link_rst_n;
  wire any_reset = core_reset | link_reset;
  wire push = clk & wr_valid & wr_ready;
  wire pop = link_clk & rd_valid & rd_take;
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

  // The properties below make the two above inductive, and are proven with them. A late bit resolves to the
  // value its source had one edge earlier, so each stage of a copy is tracked through the pointer values at
  // the last three edges of the reading clock, restarted by the pointer's clear.
  function [4:0] gray(input [4:0] value);
    gray = value ^ {1'b0, value[4:1]};
  endfunction

  reg [4:0] wr_sample_1 = 5'd0;
  reg [4:0] wr_sample_2 = 5'd0;
  reg [4:0] wr_sample_3 = 5'd0;
  reg [4:0] rd_sample_1 = 5'd0;
  reg [4:0] rd_sample_2 = 5'd0;
  reg [4:0] rd_sample_3 = 5'd0;

  always @($global_clock) begin
    if (wr_clears) begin
      wr_sample_1 <= 5'd0;
      wr_sample_2 <= 5'd0;
      wr_sample_3 <= 5'd0;
    end else if (link_clk) begin
      wr_sample_1 <= wr_ptr_probe;
      wr_sample_2 <= wr_sample_1;
      wr_sample_3 <= wr_sample_2;
    end

    if (rd_clears) begin
      rd_sample_1 <= 5'd0;
      rd_sample_2 <= 5'd0;
      rd_sample_3 <= 5'd0;
    end else if (clk) begin
      rd_sample_1 <= rd_ptr_probe;
      rd_sample_2 <= rd_sample_1;
      rd_sample_3 <= rd_sample_2;
    end
  end

  // distances along the pointer sequence
  wire       same_clear = !wr_never && !rd_never && wr_fresh == rd_fresh;
  wire [4:0] fill = wr_ptr_probe - rd_ptr_probe;
  wire [3:0] entry_offset = entry - rd_ptr_probe[3:0];
  wire [4:0] wr_lead_3 = wr_sample_3 - rd_ptr_probe;
  wire [4:0] wr_lead_2 = wr_sample_2 - rd_ptr_probe;
  wire [4:0] wr_lead_1 = wr_sample_1 - rd_ptr_probe;
  wire [4:0] rd_lead_2 = rd_sample_2 - rd_sample_3;
  wire [4:0] rd_lead_1 = rd_sample_1 - rd_sample_3;
  wire [4:0] rd_lead_0 = rd_ptr_probe - rd_sample_3;
  wire [4:0] wr_lead_0 = wr_ptr_probe - rd_sample_3;

  always @* begin
    // flags of the harness
    if (wr_never)
      assert (!wr_fresh && !wr_view_meta);
    if (rd_never)
      assert (!rd_fresh && !rd_view_meta);
    if (wr_view_seen)
      assert (wr_view_meta);
    if (rd_view_seen)
      assert (rd_view_meta);

    // pointers
    if (!wr_never)
      assert (wr_gray_probe == gray(wr_ptr_probe));
    if (!rd_never)
      assert (rd_gray_probe == gray(rd_ptr_probe));
    if (wr_fresh)
      assert (wr_ptr_probe == 5'd0 && wr_sample_1 == 5'd0 && wr_sample_2 == 5'd0 && wr_sample_3 == 5'd0);
    if (rd_fresh)
      assert (rd_ptr_probe == 5'd0 && rd_sample_1 == 5'd0 && rd_sample_2 == 5'd0 && rd_sample_3 == 5'd0);

    // These properties do not rule out a push at the edge where the read side clears. Its word would then be
    // held until the write side clears too, and no pointer moves before that.
    if (held)
      assert ((same_clear && rd_view_seen) ||
              (rd_fresh && !wr_fresh && entry == wr_ptr_probe[3:0] - 4'd1));

    // order of the pointers and their copies
    if (same_clear) begin
      assert (fill <= 5'd16);
      assert (held == ({1'b0, entry_offset} < fill));
      assert (wr_lead_3 <= wr_lead_2 && wr_lead_2 <= wr_lead_1 && wr_lead_1 <= fill);
      assert (rd_lead_2 <= rd_lead_1 && rd_lead_1 <= rd_lead_0 && rd_lead_0 <= wr_lead_0 &&
              wr_lead_0 <= 5'd16);
    end

    // each bit of a first stage holds the latest sample, or the one before if it is late
    if (wr_view_meta)
      assert (wr_view_first_probe == ((wr_view_late_probe & gray(wr_sample_2)) |
                                      (~wr_view_late_probe & gray(wr_sample_1))) &&
              !(wr_view_late_probe & ~(gray(wr_sample_1) ^ gray(wr_sample_2))));
    if (rd_view_meta)
      assert (rd_view_first_probe == ((rd_view_late_probe & gray(rd_sample_2)) |
                                      (~rd_view_late_probe & gray(rd_sample_1))) &&
              !(rd_view_late_probe & ~(gray(rd_sample_1) ^ gray(rd_sample_2))));

    // each bit of a copy holds one of the two samples before
    if (wr_view_seen)
      assert (!((wr_view_probe ^ gray(wr_sample_2)) & (wr_view_probe ^ gray(wr_sample_3))));
    if (rd_view_seen)
      assert (!((rd_view_probe ^ gray(rd_sample_2)) & (rd_view_probe ^ gray(rd_sample_3))));
  end

`endif

  // the handshake's own checks, proven on their own in the handshake task, narrow the search in the words
  // task. The restart task needs none of them.
`ifdef HANDSHAKE
`define CHECK assert
`else
`define CHECK assume
`endif

`ifndef NOMINAL_CLOCKS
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
    if (wr_valid & wr_ready)
      `CHECK (mem_write_probe);

    // no transfer in reset
    if (!rst_n)
      `CHECK (!wr_ready);
    if (!link_rst_n)
      `CHECK (!rd_valid);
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
