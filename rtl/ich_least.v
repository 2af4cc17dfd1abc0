module ich_least #(
  parameter N = 4,
  parameter W = 12
) (
  input  [N*W-1:0] value,
  input  [N-1:0]   valid,
  output [N-1:0]   least,
  output [W-1:0]   minimum
);

  // beats[N*x+y]: value x is valid and no larger than value y, or y is not valid
  wire [N*N-1:0] beats;
  wire [N*W-1:0] picked;

  genvar x;
  genvar y;
  generate
    for (x = 0; x < N; x = x + 1) begin : row
      for (y = 0; y < N; y = y + 1) begin : column
        if (x == y) begin : self
          assign beats[N*x+y] = valid[x];
        end else if (x < y) begin : upper
          wire below;
          wire equal;
          assign below = value[W*x +: W] < value[W*y +: W];
          assign equal = value[W*x +: W] == value[W*y +: W];
          assign beats[N*x+y] = ~valid[y] | below | equal;
          assign beats[N*y+x] = ~valid[x] | ~below;
        end
      end
      assign least[x] = &beats[N*x +: N];
      if (x == 0) begin : first
        assign picked[W-1:0] = value[W-1:0] & {W{least[0]}};
      end else begin : next
        assign picked[W*x +: W] = picked[W*(x-1) +: W] | (value[W*x +: W] & {W{least[x]}});
      end
    end
  endgenerate

  // every least value is equal, so an OR of them needs no priority
  assign minimum = picked[W*(N-1) +: W];

endmodule
