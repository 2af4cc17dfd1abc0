`timescale 1ns/1ps

module engine_line_buffer_tb;

  parameter NUM_BANKS = 5;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.625 clk = ~clk;

  reg  [10:0]  groups = 11'd16;
  reg  [15:0]  slice_height = 16'd3;
  reg          frame_start = 1'b0;
  reg          arrive = 1'b0;
  wire [119:0] above_data;
  reg          wr_valid = 1'b0;
  reg  [119:0] wr_data = 120'd0;

  line_buffer #(.NUM_BANKS(NUM_BANKS)) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_groups      (groups),
    .cfg_slice_height(slice_height),
    .frame_start     (frame_start),
    .arrive          (arrive),
    .above_data      (above_data),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data)
  );

  function automatic [119:0] content(input integer frame, input integer position);
    begin
      content = {frame[15:0], position[23:0], 16'h5a5a, ~position[23:0], position[15:0], frame[7:0], 16'hc3c3};
    end
  endfunction

  integer cycle = 0;
  integer errors = 0;
  integer checks = 0;
  integer max_queue = 0;
  integer frame = 0;
  integer seed;

  // each arrival is checked when the window would take it, and written back
  // when the engine would write its reconstruction
  reg        arrive_above = 1'b0;
  reg [23:0] arrive_position = 24'd0;
  reg [7:0]  pipe_valid = 8'd0;
  reg        pipe_above [0:7];
  reg [23:0] pipe_position [0:7];

  always @(posedge clk) begin
    integer i;
    cycle <= cycle + 1;
    pipe_valid <= {pipe_valid[6:0], arrive};
    pipe_above[0] <= arrive_above;
    pipe_position[0] <= arrive_position;
    for (i = 1; i < 8; i = i + 1) begin
      pipe_above[i] <= pipe_above[i-1];
      pipe_position[i] <= pipe_position[i-1];
    end
    if (pipe_valid[1] && pipe_above[1]) begin
      checks = checks + 1;
      if (above_data !== content(frame, pipe_position[1] - groups)) begin
        errors = errors + 1;
        if (errors < 10)
          $display("MISMATCH G %0d cycle %0d: %h expected %h", groups, cycle, above_data,
                   content(frame, pipe_position[1] - groups));
      end
    end
    wr_valid <= pipe_valid[6];
    wr_data <= content(frame, pipe_position[6]);
    if (u_dut.count > max_queue)
      max_queue = u_dut.count;
    if (rst_n && u_dut.count == 3'd5 && u_dut.wr_valid && !u_dut.pop) begin
      errors = errors + 1;
      $display("ERROR queue overflow G %0d cycle %0d", groups, cycle);
    end
  end

  // enables known, and a bank never read and written in one cycle
  genvar b;

  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : bank_check
      always @(posedge clk) begin
        if (rst_n && (u_dut.u_bank[b].read_here === 1'bx || u_dut.u_bank[b].write_here === 1'bx ||
                      (u_dut.u_bank[b].read_here && u_dut.u_bank[b].write_here))) begin
          errors = errors + 1;
          $display("ERROR bank %0d access at cycle %0d", b, cycle);
        end
      end
    end
  endgenerate

  // one frame: lines of G groups, the slice restarting every slice_height lines
  task automatic frame_run(input integer g_count, input integer height, input integer lines, input integer style);
    integer y;
    integer g;
    integer position;
    integer gap;
    begin
      groups = g_count[10:0];
      slice_height = height[15:0];
      frame = frame + 1;
      @(posedge clk);
      frame_start <= 1'b1;
      @(posedge clk);
      frame_start <= 1'b0;
      position = 0;
      for (y = 0; y < lines; y = y + 1) begin
        for (g = 0; g < g_count; g = g + 1) begin
          case (style)
            0: gap = 0;
            1: gap = ($urandom_range(3) == 0) ? $urandom_range(3) : 0;
            2: gap = $urandom_range(1);
            default: gap = ($urandom_range(9) == 0) ? $urandom_range(40) : 0;
          endcase
          repeat (gap) @(posedge clk);
          arrive <= 1'b1;
          arrive_above <= (y % height) != 0;
          arrive_position <= position[23:0];
          @(posedge clk);
          arrive <= 1'b0;
          @(posedge clk);
          position = position + 1;
        end
      end
      repeat (30) @(posedge clk);
    end
  endtask

  initial begin
    integer g_count;
    integer i;
    integer last;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if (!$value$plusargs("last=%d", last))
      last = 128 * NUM_BANKS;
    for (g_count = 16; g_count <= last; g_count = g_count + 1)
      frame_run(g_count, 2 + g_count % 3, 2 + 2 * (g_count % 3) + 1, g_count % 4);
    $display("G 16 to %0d, %0d checks, largest write queue %0d groups, %0d cycles", last, checks, max_queue, cycle);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
