module out_mux #(
  parameter NUM_ENGINES = 2
) (
  input                           clk,
  input                           rst_n,
  input      [NUM_ENGINES-1:0]    mw_valid,
  input      [64*NUM_ENGINES-1:0] mw_data,
  input      [NUM_ENGINES-1:0]    mw_last,
  output     [NUM_ENGINES-1:0]    mw_ready,
  input                           pps_valid,
  input      [127:0]              pps_data,
  output                          pps_ready,
  input                           discard,
  output reg                      wr_valid,
  output reg [130:0]              wr_data,
  input                           wr_ready,
  output                          idle
);

  integer k;
  genvar e;

  reg  [NUM_ENGINES-1:0] half_valid;
  reg  [NUM_ENGINES-1:0] pair_valid;
  reg  [NUM_ENGINES-1:0] pair_last;
  reg  [63:0]            half [0:NUM_ENGINES-1];
  reg  [127:0]           pair [0:NUM_ENGINES-1];
  reg                    turn;

  wire load = !wr_valid | wr_ready;

  // round robin over complete pairs, behind PPS words
  reg                    found;
  reg                    grant;

  always @* begin
    found = 1'b0;
    grant = 1'b0;
    for (k = 0; k < NUM_ENGINES; k = k + 1)
      if (!found & pair_valid[(turn + 1 + k) % NUM_ENGINES]) begin
        found = 1'b1;
        grant = ((turn + 1 + k) % NUM_ENGINES) != 0;
      end
  end

  wire send_pps = load & pps_valid & !discard;
  wire send_pair = load & !pps_valid & found & !discard;

  assign pps_ready = discard | load;

  // pairing
  generate
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin : g_engine
      wire take = mw_valid[e] & mw_ready[e] & !discard;
      wire sent = send_pair & (grant == e);

      assign mw_ready[e] = discard | !half_valid[e] | !pair_valid[e];

      always @(posedge clk)
        if (!rst_n | discard) begin
          half_valid[e] <= 1'b0;
          pair_valid[e] <= 1'b0;
        end else begin
          if (take)
            half_valid[e] <= !half_valid[e];
          if (take & half_valid[e])
            pair_valid[e] <= 1'b1;
          else if (sent)
            pair_valid[e] <= 1'b0;
        end

      always @(posedge clk) begin
        if (take & !half_valid[e])
          half[e] <= mw_data[64*e+63:64*e];
        if (take & half_valid[e]) begin
          pair[e] <= {half[e], mw_data[64*e+63:64*e]};
          pair_last[e] <= mw_last[e];
        end
      end
    end
  endgenerate

  // output word {cfg, slice, last, data}
  always @(posedge clk)
    if (!rst_n | discard) begin
      wr_valid <= 1'b0;
      turn <= 1'b0;
    end else begin
      if (load)
        wr_valid <= send_pps | send_pair;
      if (send_pair)
        turn <= grant;
    end

  always @(posedge clk)
    if (send_pps)
      wr_data <= {3'b100, pps_data};
    else if (send_pair)
      wr_data <= {1'b0, grant, pair_last[grant], pair[grant]};

  assign idle = !wr_valid & !(|half_valid) & !(|pair_valid);

endmodule
