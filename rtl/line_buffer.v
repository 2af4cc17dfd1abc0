module line_buffer #(
  parameter NUM_BANKS = 5
) (
  input              clk,
  input              rst_n,
  input      [10:0]  cfg_groups,
  input      [15:0]  cfg_slice_height,
  input              frame_start,

  input              arrive,
  output reg [119:0] above_data,

  input              wr_valid,
  input      [119:0] wr_data
);

  // An arrival fetches the line above of the next group in raster order, and
  // the window takes it two cycles after that group arrives, so one fetch ahead
  // and one held word pair are enough. A reconstruction is queued 8 cycles after
  // its arrival and waits while a read holds its bank. At the full input rate
  // only an input gap drains that wait, and each line wrap moves the bank
  // distance between reads and writes by G mod NUM_BANKS. Schedules of every G
  // with random and periodic gaps never left more than 4 groups waiting, so the
  // queue holds 5. A line above is read at least 2 (G - 1) cycles after its
  // group arrived, which covers the 8 cycles to the queue and 10 in it.
  localparam QUEUE_DEPTH = 5;
  localparam BANK_BITS = (NUM_BANKS > 8) ? 4 : 3;
  localparam [BANK_BITS-1:0] LAST_BANK = NUM_BANKS - 1;

  genvar b;

  // read pointer, one group ahead of the arrivals
  reg [10:0]          read_group;
  reg [BANK_BITS-1:0] read_bank;
  reg [6:0]           read_row;
  reg [15:0]          read_line;

  wire read_wrap = read_group == cfg_groups - 11'd1;
  wire bank_wrap = read_bank == LAST_BANK;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_group <= 11'd1;
      read_bank <= 1;
      read_row <= 7'd0;
      read_line <= 16'd0;
    end else if (frame_start) begin
      read_group <= 11'd1;
      read_bank <= 1;
      read_row <= 7'd0;
      read_line <= 16'd0;
    end else if (arrive) begin
      if (read_wrap) begin
        read_group <= 11'd0;
        read_bank <= 0;
        read_row <= 7'd0;
        read_line <= (read_line == cfg_slice_height - 16'd1) ? 16'd0 : read_line + 16'd1;
      end else begin
        read_group <= read_group + 11'd1;
        read_bank <= bank_wrap ? 0 : read_bank + 1;
        read_row <= read_row + {6'd0, bank_wrap};
      end
    end
  end

  // two reads per group, nothing on the first line of a slice
  reg                 read_first;
  reg                 read_second;
  reg [BANK_BITS-1:0] read_bank_now;
  reg [6:0]           read_row_now;
  reg                 take_first;
  reg                 take_second;
  reg [BANK_BITS-1:0] take_bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      take_first <= 1'b0;
      take_second <= 1'b0;
    end else begin
      read_first <= arrive & ~frame_start & (read_line != 16'd0);
      read_second <= read_first;
      take_first <= read_first;
      take_second <= read_second;
    end
  end

  always @(posedge clk) begin
    if (arrive)
      read_row_now <= read_row;
    if (arrive)
      read_bank_now <= read_bank;
    if (read_first | read_second)
      take_bank <= read_bank_now;
  end

  wire reading = read_first | read_second;

  // write pointer and queue
  reg [BANK_BITS-1:0] write_bank;
  reg [6:0]           write_row;
  reg [10:0]          write_group;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_group <= 11'd0;
      write_bank <= 0;
      write_row <= 7'd0;
    end else if (frame_start) begin
      write_group <= 11'd0;
      write_bank <= 0;
      write_row <= 7'd0;
    end else if (wr_valid) begin
      if (write_group == cfg_groups - 11'd1) begin
        write_group <= 11'd0;
        write_bank <= 0;
        write_row <= 7'd0;
      end else begin
        write_group <= write_group + 11'd1;
        write_bank <= (write_bank == LAST_BANK) ? 0 : write_bank + 1;
        write_row <= write_row + {6'd0, write_bank == LAST_BANK};
      end
    end
  end

  reg [119:0]         queue_data [0:QUEUE_DEPTH-1];
  reg [BANK_BITS-1:0] queue_bank [0:QUEUE_DEPTH-1];
  reg [6:0]           queue_row [0:QUEUE_DEPTH-1];
  reg [2:0]           head;
  reg [2:0]           tail;
  reg [2:0]           count;
  reg                 second_word;

  reg  [119:0]         head_data;
  reg  [BANK_BITS-1:0] head_bank;
  reg  [6:0]           head_row;
  integer              entry;

  always @* begin
    head_data = 120'd0;
    head_bank = 0;
    head_row = 7'd0;
    for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
      if (head == entry[2:0]) begin
        head_data = queue_data[entry];
        head_bank = queue_bank[entry];
        head_row = queue_row[entry];
      end
    end
  end

  wire                 writing = (count != 3'd0) & ~(reading & (read_bank_now == head_bank));
  wire                 pop = writing & second_word;

  always @(posedge clk) begin
    if (wr_valid) begin
      queue_data[tail] <= wr_data;
      queue_bank[tail] <= write_bank;
      queue_row[tail] <= write_row;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 3'd0;
      second_word <= 1'b0;
    end else begin
      if (wr_valid)
        tail <= (tail == QUEUE_DEPTH - 1) ? 3'd0 : tail + 3'd1;
      if (pop)
        head <= (head == QUEUE_DEPTH - 1) ? 3'd0 : head + 3'd1;
      if (writing)
        second_word <= ~second_word;
      count <= count + {2'd0, wr_valid} - {2'd0, pop};
    end
  end

  wire [63:0] write_word = second_word ? {4'd0, head_data[119:60]} : {4'd0, head_data[59:0]};

  // banks
  wire [64*NUM_BANKS-1:0] bank_rdata;

  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : u_bank
      wire read_here = reading & (read_bank_now == b);
      wire write_here = writing & (head_bank == b);

      sram_256x64 u_sram (
        .clk  (clk),
        .ce   (read_here | write_here),
        .we   (write_here),
        .addr (read_here ? {read_row_now, read_second} : {head_row, second_word}),
        .wdata(write_word),
        .rdata(bank_rdata[64*b+63:64*b])
      );
    end
  endgenerate

  reg [63:0] taken;
  integer    bank;

  always @* begin
    taken = 64'd0;
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1)
      if (take_bank == bank[BANK_BITS-1:0])
        taken = bank_rdata[64*bank +: 64];
  end

  always @(posedge clk) begin
    if (take_first)
      above_data[59:0] <= taken[59:0];
    if (take_second)
      above_data[119:60] <= taken[59:0];
  end

endmodule
