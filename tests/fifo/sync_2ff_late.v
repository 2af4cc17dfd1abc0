// formal stand-in for sync_2ff: a bit that changes may resolve one cycle late, as the solver picks
module sync_2ff #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] sync;
  reg [WIDTH-1:0] late;
  wire [WIDTH-1:0] slip = $anyseq;
  wire [WIDTH-1:0] slip_now = (d ^ meta) & ~late & slip;
  integer i;

  always @(posedge clk) begin
    if (!rst_n) begin
      meta <= {WIDTH{1'b0}};
      sync <= {WIDTH{1'b0}};
      late <= {WIDTH{1'b0}};
    end else begin
      for (i = 0; i < WIDTH; i = i + 1) begin
        if (slip_now[i]) begin
          late[i] <= 1'b1;
        end else begin
          meta[i] <= d[i];
          late[i] <= 1'b0;
        end
      end
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
