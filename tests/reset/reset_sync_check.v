module reset_sync_check (
  input clk,
  input rst_n_in
);

  // constant for a run, so the synchronized and the bypassed reset are each checked on their own
  wire test_mode = $anyconst;
  wire rst_n_out;

  reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  // previous step
  reg clk_before = 1'b1;
  reg in_before = 1'b1;
  reg out_before = 1'b1;

  always @($global_clock) begin
    clk_before <= clk;
    in_before <= rst_n_in;
    out_before <= rst_n_out;
  end

  wire rise = clk & ~clk_before;
  wire fall = in_before & ~rst_n_in;

  // rising edges since the input was last low, counted twice: early counts an edge at the step where the
  // input rises, late counts only edges after it. low_edges counts edges since the input's last fall at
  // which a register behind the output, which takes the value from just before the edge, finds it low.
  // All three stop at 2.
  reg       fallen = 1'b0;
  reg [1:0] early = 2'd0;
  reg [1:0] late = 2'd0;
  reg [1:0] low_edges = 2'd0;
  reg       edge_in_pulse = 1'b0;

  wire [1:0] early_now = !rst_n_in ? 2'd0 : (rise && early != 2'd2) ? early + 2'd1 : early;
  wire [1:0] late_now = !rst_n_in ? 2'd0 : (rise && in_before && late != 2'd2) ? late + 2'd1 : late;

  always @($global_clock) begin
    if (fall)
      fallen <= 1'b1;
    early <= early_now;
    late <= late_now;
    if (fall)
      edge_in_pulse <= 1'b0;
    else if (rise && !rst_n_in)
      edge_in_pulse <= 1'b1;
    if (fall)
      low_edges <= 2'd0;
    else if (rise && !out_before && low_edges != 2'd2)
      low_edges <= low_edges + 2'd1;
  end

  always @* begin
    if (!test_mode) begin
      // asserted at once, with no clock edge, and never released while the input is low
      if (!rst_n_in)
        assert (!rst_n_out);

      // released at the second rising edge after the input rises, an edge at the same step counting as
      // the first or not
      if ((fallen || fall) && early_now != 2'd2)
        assert (!rst_n_out);
      if (fallen && late_now == 2'd2)
        assert (rst_n_out);

      // every pulse, however short, is found low at two edges at least
      if (fallen && !fall && rise && out_before)
        assert (low_edges == 2'd2);
    end else begin
      assert (rst_n_out == rst_n_in);
    end
  end

  // the cases that matter are reached, among them a pulse with no edge while the input is low
  always @* begin
    cover (!test_mode && fallen && !edge_in_pulse && rst_n_in && rise && out_before && low_edges == 2'd2);
    cover (!test_mode && fallen && rise && out_before && low_edges == 2'd2);
    cover (!test_mode && fallen && early_now == 2'd2 && late_now == 2'd1 && !rst_n_out);
    cover (!test_mode && fallen && late_now == 2'd2 && !out_before);
  end

endmodule
