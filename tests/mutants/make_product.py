#!/usr/bin/env python3
"""Copy of slice_engine that holds kept_b and its mutant, kept_b[22] inverted, side by side."""

import argparse
import re
import sys

# the mutant inverts the flop output, so its own hold path sees the inverted bit too
PRODUCT = """
  // mutant of kept_b, bit 22 inverted at the flop output
  reg  [29:0] kept_b_stored;
  wire [29:0] kept_b_mutant = kept_b_stored ^ (30'd1 << 22);

  always @(posedge clk) begin
    if (stage[2])
      kept_b_stored <= {load};
    else
`ifdef HOLD_UNINVERTED
      kept_b_stored <= kept_b_stored;
`else
      kept_b_stored <= kept_b_mutant;
`endif
  end

  // reset first, groups spaced by at least one cycle
  reg formal_first = 1'b1;
  reg grp_valid_last = 1'b0;

  always @(posedge clk) begin
    formal_first <= 1'b0;
    grp_valid_last <= grp_valid;
  end

  always @* begin
    if (formal_first)
      assume (!rst_n);
`ifndef NO_GAP
    assume (!(grp_valid_last && grp_valid));
`endif
    if (!formal_first && stage[4])
      assert (kept_b_mutant == kept_b);
  end
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="slice_engine.v of the RTL")
    parser.add_argument("product", help="written: the copy with both registers")
    args = parser.parse_args()

    with open(args.source) as handle:
        source = handle.read()

    loads = re.findall(r"if \(stage\[2\]\)\s*\n\s*kept_b <= ([^;]+);", source)
    ends = [match.start() for match in re.finditer(r"^endmodule\b", source, re.M)]
    if len(loads) != 1 or len(ends) != 1:
        sys.exit(f"make_product: expected one load of kept_b in stage 2 and one module in {args.source}, "
                 f"found {len(loads)} and {len(ends)}")

    product = source[:ends[0]] + PRODUCT.format(load=loads[0].strip()) + "\n" + source[ends[0]:]
    with open(args.product, "w") as handle:
        handle.write(product)


if __name__ == "__main__":
    main()
