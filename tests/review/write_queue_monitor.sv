module write_queue_monitor (
  input       clk,
  input       rst_n,
  input       frame_start,
  input [1:0] word_count,
  input       writing,
  input [2:0] write_count,
  input [6:0] held0,
  input [6:0] held1,
  input [6:0] held2,
  input [6:0] held3
);

  // own count of the queue, so that a count past the 3-bit write_count still shows
  int level = 0;
  int level_peak = 0;
  longint words = 0;
  longint count_differs = 0;

  // region peaks, also per frame; the next PPS goes out only once the rate buffer is empty
  int region = 0;
  int region_peak = 0;
  int frame_peak = 0;
  bit in_frame = 1'b0;
  string frame_peaks = "";

  always @(posedge clk)
    if (!rst_n) begin
      level = 0;
    end else begin
      if (level != int'(write_count))
        count_differs++;
      level = level + int'(word_count) - int'(writing);
      words += word_count;
      if (level > level_peak)
        level_peak = level;

      if (frame_start) begin
        if (in_frame)
          frame_peaks = {frame_peaks, $sformatf("%0d,", frame_peak)};
        in_frame = 1'b1;
        frame_peak = 0;
      end
      region = int'(held0);
      if (int'(held1) > region)
        region = int'(held1);
      if (int'(held2) > region)
        region = int'(held2);
      if (int'(held3) > region)
        region = int'(held3);
      if (region > region_peak)
        region_peak = region;
      if (region > frame_peak)
        frame_peak = region;
    end

  final
    $display("WRITE_QUEUE %m level_peak %0d region_peak %0d words %0d count_differs %0d frames %s%0d",
             level_peak, region_peak, words, count_differs, frame_peaks, frame_peak);

endmodule

bind rate_buffer write_queue_monitor u_write_queue_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .frame_start (frame_start),
  .word_count  (word_count),
  .writing     (writing),
  .write_count (write_count),
  .held0       (held[0]),
  .held1       (held[1]),
  .held2       (held[2]),
  .held3       (held[3])
);
