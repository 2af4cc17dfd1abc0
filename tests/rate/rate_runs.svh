  // input rate with slices of one line, and slices of four lines for comparison
  bit rate_report = 1'b0;
  int rate_frames = 0;
  int rate_ready_percent = 100;
  string rate_case = "";

  // called by close_rate with the figure of the frame that it closes
  task automatic report_frame_rate(longint rate);
    if (!rate_report)
      return;
    $display("rate: %s, %0d data words in %0d cycles, %0d source pixels per 1000 cycles",
             frame_label(rate_frames), rate_words, rate_last - rate_first + 1, rate);
    rate_frames++;
  endtask

  task automatic run_rate();
    longint bar;

    if (!$value$plusargs("rate_ready_percent=%d", rate_ready_percent))
      rate_ready_percent = 100;
    if (rate_ready_percent < 1 || rate_ready_percent > 100) begin
      fail($sformatf("+rate_ready_percent=%0d is not a percentage of link cycles", rate_ready_percent));
      return;
    end
    if (rate_ready_percent != 100)
      $display("rate: out_ready high in %0d%% of link cycles", rate_ready_percent);

    set_profile(0, 1, rate_ready_percent);
    measuring_rate = 1'b1;
    rate_report = 1'b1;

    // one case alone, for the bad inputs
    if ($value$plusargs("rate_case=%s", rate_case)) begin
      load_case(rate_case);
    end else begin
      load_case("rate_narrow");
      if (!failed && engines == 2)
        load_case("rate_wide");
      if (!failed)
        load_case("rate_sparse");
      load_case("rate_four_lines");
    end
    wait_done();
    close_rate();
    if (failed)
      return;

    // every frame must have been measured, or the lowest figure would leave one out
    if (rate_frames != frame_count) begin
      fail($sformatf("rate: %0d of %0d frames measured", rate_frames, frame_count));
      return;
    end
    bar = MIN_PIXELS_PER_KCYCLE_PER_ENGINE * engines;
    $display("rate: lowest %0d source pixels per 1000 cycles over %0d frames, bar %0d for %0d engines",
             rate_lowest, rate_frames, bar, engines);
    if (rate_lowest < bar)
      fail($sformatf("%0d source pixels per 1000 cycles, below %0d for %0d engines", rate_lowest, bar,
                     engines));
  endtask

