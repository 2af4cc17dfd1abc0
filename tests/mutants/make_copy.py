#!/usr/bin/env python3
"""Copies of RTL modules with the properties behind the surviving mutants of the 8K120 derivative."""

import argparse
import sys

# rate_buffer with free queue reads, the engine's admission latency assumed, and the bound of the request queue
# checked. the mutant writes entry 125 whenever the tail stands at 122 and fewer than four entries are pushed,
# which is harmless while entry 125 holds no unread request
REQUEST = """
`ifdef FORMAL
  // space_ok to len_valid, through in_ready_q, grp_valid of in_format, stages 1 to 7 and mode_decide
  localparam LATENCY = `LATENCY;

  reg             formal_started = 1'b0;
  reg             formal_len_last = 1'b0;
  reg             formal_queue_ok = 1'b0;
  reg [LATENCY:1] formal_room = {LATENCY{1'b0}};

  // only the queue's term of space_ok, which admits at least the groups that space_ok admits
  always @(posedge clk) begin
    formal_started <= 1'b1;
    formal_len_last <= len_valid;
    formal_queue_ok <= rst_n & !queue_high;
    formal_room <= {formal_room[LATENCY-1:1], formal_queue_ok};
  end

  wire formal_live125 = {1'b0, 8'd125 - request_head} < request_count;

  always @* begin
`ifdef FREE_START
    // out of reset with the queue at the room threshold, 256 - REQUEST_ROOM
    if (!formal_started)
      assume (rst_n & (request_count == 9'd214) & (request_tail == request_head + 8'd214) &
              !step_valid & !end_valid & !len_valid);
`else
    if (!formal_started)
      assume (!rst_n);
`endif
    assume (!(formal_len_last & len_valid));
    if (len_valid)
      assume (formal_room[LATENCY]);

    if (formal_started) begin
      assert (request_tail == request_head + request_count[7:0]);
      assert (!((request_tail == 8'd122) & (push_count < 3'd4) & formal_live125));
`ifdef BOUND
      assert (request_count <= 9'd`BOUND);
`endif
    end
`ifdef COVER
    cover (request_count >= 9'd`COVER);
`endif
  end
`endif
"""

# slice_engine that checks the admission latency from its own space_ok to len_valid of its rate buffer
LATENCY = """
`ifdef FORMAL
  reg              formal_started = 1'b0;
  reg [`LATENCY:1] formal_room = {`LATENCY{1'b0}};
  reg              formal_len_last = 1'b0;

  always @(posedge clk) begin
    formal_started <= 1'b1;
    formal_room <= {formal_room[`LATENCY-1:1], space_ok};
    formal_len_last <= len_valid;
  end

  // the reset comes with the first edge, so the registers are checked from the cycle after it
  always @* begin
    if (formal_started & len_valid)
      assert (formal_room[`LATENCY]);
    if (formal_started)
      assert (!(formal_len_last & len_valid));
`ifdef COVER
    cover (formal_started & len_valid);
`endif
  end
`endif
"""

# slice_engine that checks that the first group reaching the entropy coder after a reset opens a slice
FIRST = """
`ifdef FORMAL
  reg formal_started = 1'b0;
  reg formal_grp_last = 1'b0;
  reg formal_armed = 1'b1;
  reg formal_rec_seen = 1'b0;
  reg formal_reset_after_rec = 1'b0;

  always @(posedge clk) begin
    formal_started <= 1'b1;
    formal_grp_last <= grp_valid;
    if (!rst_n)
      formal_armed <= 1'b1;
    else if (rec_valid)
      formal_armed <= 1'b0;
    if (rst_n & rec_valid)
      formal_rec_seen <= 1'b1;
    if (!rst_n & formal_rec_seen)
      formal_reset_after_rec <= 1'b1;
  end

  always @* begin
    if (!formal_started)
      assume (!rst_n);
`ifndef NO_GAP
    assume (!(formal_grp_last & grp_valid));
`endif
    if (rst_n & formal_armed & rec_valid)
      assert (rec_first);
`ifdef COVER
    cover (formal_reset_after_rec & rst_n & formal_armed & rec_valid);
`endif
  end
`endif
"""

# per copy: the text added before endmodule, and lines that must be found exactly once, each with its
# replacement (None keeps it)
KINDS = {
    "request": (REQUEST, [
        ("  assign request_fetch = (request_count != 9'd0) & (!window1_valid | window_pop);\n",
         "  assign request_fetch = (request_count != 9'd0) & fetch_free;\n"),
        ("  input              mw_ready\n);\n",
         "  input              mw_ready,\n  input              fetch_free\n);\n"),
        # the start of the bad inputs sits at this threshold
        ("  localparam REQUEST_ROOM = 42;\n", None),
        ("  wire queue_high = (request_count > 9'd256 - REQUEST_ROOM);\n", None),
    ]),
    "latency": (LATENCY, [("  wire         len_valid;\n", None)]),
    "first": (FIRST, [("  wire         rec_first;\n", None)]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(KINDS), help="request: rate_buffer; latency, first: slice_engine")
    parser.add_argument("source", help="module of the RTL")
    parser.add_argument("copy", help="written: the copy with its properties")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    properties, edits = KINDS[args.kind]
    for old, new in edits + [("\nendmodule", None)]:
        if text.count(old) != 1:
            sys.exit(f"make_copy: {old.strip()!r} found {text.count(old)} times in {args.source}, expected once")
        if new is not None:
            text = text.replace(old, new)
    text = text.replace("\nendmodule", properties + "\nendmodule")

    with open(args.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
