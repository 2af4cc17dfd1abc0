  // review runs of the two-engine build
  // words that can wait behind the engines: 16 in the link FIFO, one in the output muxer, one in the output stage
  localparam int OUTPUT_PATH_WORDS = 18;
  localparam longint PRESS_CYCLES = 1000;
  localparam int HOLD_LIMIT_LINK_CYCLES = 8000;
  localparam longint PPS_WAIT_CYCLES = 2000;

  bit review_checks = 1'b0;
  bit review_hold_active = 1'b0;
  bit review_after_pps = 1'b0;
  int review_frame = -1;
  int review_case_pps [MAX_CASES] = '{default: 0};
  longint review_wait_run = 0;
  longint review_pps_wait_longest = 0;
  int review_press_count [MAX_FRAMES] = '{default: 0};
  int review_path_words [MAX_FRAMES] = '{default: -1};

  // frames before this one are dropped at the next PPS after a reset
  function automatic int first_open_frame();
    return flush_pending ? flush_keep : 0;
  endfunction

  // words of the open frames before the given one, and PPS words of that frame, not yet out of the block
  function automatic int words_before_frame(int frame);
    int count;
    int first;
    count = 0;
    first = first_open_frame();
    foreach (pps_queue[i])
      if (pps_queue[i].frame >= first && pps_queue[i].frame <= frame)
        count++;
    foreach (slice0_queue[i])
      if (slice0_queue[i].frame >= first && slice0_queue[i].frame < frame)
        count++;
    foreach (slice1_queue[i])
      if (slice1_queue[i].frame >= first && slice1_queue[i].frame < frame)
        count++;
    return count;
  endfunction

  // sampled at the falling edge, so that a transfer seen here happens at the next rising edge
  initial begin : review_input
    source_word_t word;
    forever begin
      @(negedge clk);
      if (!review_checks || failed || !judging || rst_n !== 1'b1 || source_queue.size() == 0 || !in_valid) begin
        review_wait_run = 0;
      end else if (in_ready === 1'b1) begin
        word = source_queue[0];
        if (!word.cfg && review_after_pps && review_frame >= 0 && review_path_words[review_frame] < 0) begin
          review_path_words[review_frame] = words_before_frame(review_frame);
          if (review_path_words[review_frame] > OUTPUT_PATH_WORDS)
            fail($sformatf("the first data word of %s was taken with %0d words of the frames before it and of its PPS still in the block, more than the %0d that fit behind the engines",
                           frame_label(review_frame), review_path_words[review_frame], OUTPUT_PATH_WORDS));
        end
        if (word.pps_end) begin
          review_frame = case_first_frame[word.case_id] + review_case_pps[word.case_id];
          review_case_pps[word.case_id]++;
          review_after_pps = 1'b1;
        end else if (!word.cfg) begin
          review_after_pps = 1'b0;
        end
        review_wait_run = 0;
      end else if (!source_queue[0].cfg) begin
        review_wait_run++;
        if (review_after_pps && review_wait_run > review_pps_wait_longest)
          review_pps_wait_longest = review_wait_run;
        if (!review_after_pps && review_wait_run == PRESS_CYCLES && review_frame >= 0)
          review_press_count[review_frame]++;
      end
    end
  end

  // a PPS word must follow the last word of every earlier frame
  initial begin : review_output
    int first;
    int frame;
    int older;
    forever begin
      @(negedge link_clk);
      if (review_checks && judging && !failed && out_valid === 1'b1 && out_ready && out_cfg === 1'b1) begin
        first = first_open_frame();
        frame = -1;
        foreach (pps_queue[i])
          if (frame < 0 && pps_queue[i].frame >= first)
            frame = pps_queue[i].frame;
        older = -1;
        foreach (slice0_queue[i])
          if (slice0_queue[i].frame >= first && slice0_queue[i].frame < frame && older < 0)
            older = slice0_queue[i].frame;
        foreach (slice1_queue[i])
          if (slice1_queue[i].frame >= first && slice1_queue[i].frame < frame && (older < 0 || slice1_queue[i].frame < older))
            older = slice1_queue[i].frame;
        if (frame >= 0 && older >= 0)
          fail($sformatf("a PPS word of %s came out before the last coded word of %s",
                         frame_label(frame), frame_label(older)));
      end
    end
  end

  // out_ready low until the input has been held back for PRESS_CYCLES, then high for a short while
  task automatic review_hold_pattern();
    while (review_hold_active && source_queue.size() > 0) begin
      sink_hold = 1'b1;
      for (int i = 0; i < HOLD_LIMIT_LINK_CYCLES; i++) begin
        if (!review_hold_active || source_queue.size() == 0 ||
            (review_wait_run >= PRESS_CYCLES && !review_after_pps) ||
            (review_wait_run >= PPS_WAIT_CYCLES && review_after_pps))
          break;
        @(posedge link_clk);
      end
      sink_hold = 1'b0;
      repeat (random_between(100, 400)) begin
        if (!review_hold_active)
          break;
        @(posedge link_clk);
      end
    end
    sink_hold = 1'b0;
  endtask

  task automatic review_report();
    for (int f = 0; f < frame_count; f++)
      $display("frame %0d (%s): input held back %0d times for %0d cycles or more", f, frame_label(f),
               review_press_count[f], PRESS_CYCLES);
    $display("longest wait of a first data word behind its PPS: %0d cycles", review_pps_wait_longest);
  endtask

  // flat, then noisy at 10 bits a pixel, under the stalls of the store run
  task automatic run_review_d1();
    set_profile(0, 1, 100);
    review_checks = 1'b1;
    store_active = 1'b1;
    fork
      store_pattern();
    join_none
    load_case("review_flat_noisy");
    wait_done();
    store_active = 1'b0;
    if (!failed)
      review_report();
  endtask

  // one slice noisy and the other flat, each frame held until its input is pressed back
  task automatic run_review_d2();
    set_profile(0, 1, 100);
    review_checks = 1'b1;
    review_hold_active = 1'b1;
    fork
      review_hold_pattern();
    join_none
    load_case("review_one_slice");
    wait_done();
    review_hold_active = 1'b0;
    if (failed)
      return;
    review_report();
    for (int f = 0; f < frame_count; f++)
      if (review_press_count[f] == 0) begin
        fail($sformatf("the input of %s was never held back for %0d cycles, so no rate buffer reached its bound",
                       frame_label(f), PRESS_CYCLES));
        return;
      end
  endtask

  // the second frame's PPS is taken while the first frame waits in the engines behind a stalled link, and
  // then the next PPS after a link reset while the engines still hold a frame
  task automatic run_review_d3();
    longint held;
    int reset_frame;
    int next_frame;
    int words;

    set_profile(0, 1, 100);
    review_checks = 1'b1;
    sink_hold = 1'b1;
    load_case("review_pps_pair");
    if (failed)
      return;
    if (frame_total[0][1] + frame_total[0][2] <= OUTPUT_PATH_WORDS) begin
      fail($sformatf("the first frame of review_pps_pair has %0d coded words, too few to fill the path behind the engines",
                     frame_total[0][1] + frame_total[0][2]));
      return;
    end
    held = 0;
    while (!failed && !(review_frame == 1 && review_after_pps && review_wait_run >= PPS_WAIT_CYCLES)) begin
      @(posedge clk);
      held++;
      if (held > 20000) begin
        fail("the second PPS of review_pps_pair was not taken with the link stalled");
        return;
      end
    end
    $display("link stalled for %0d cycles, with %0d words of frame 0 and of the PPS of frame 1 in the block", held,
             words_before_frame(1));
    // a slow sink keeps the link FIFO full to the end of the frame, where a PPS could overtake the last words
    sink_hold = 1'b0;
    set_profile(0, 1, 5);
    while (!failed && review_path_words[1] < 0)
      @(posedge clk);
    set_profile(0, 1, 100);
    wait_done();
    if (failed)
      return;
    $display("%0d words of frame 0 and of the PPS of frame 1 were still in the block when frame 1's first data word was taken",
             review_path_words[1]);

    // the next frame coded behind a stalled link, then dropped by a link reset; the frame after it is never sent
    sink_hold = 1'b1;
    set_profile(0, 1, 100);
    reset_frame = frame_count;
    load_case("review_pps_pair");
    while (!failed && source_queue.size() > 0 && source_queue[0].cfg)
      @(posedge clk);
    truncate_source();
    wait_source_empty();
    repeat (200) @(posedge clk);
    if (failed)
      return;
    words = 0;
    for (int k = 0; k < 3; k++)
      words += frame_total[reset_frame][k] - frame_checked[reset_frame][k];
    $display("link reset with %0d words of frame %0d in the block", words, reset_frame);
    link_reset_begin();
    repeat (random_between(4, 12)) @(posedge link_clk);
    wait_random_ps(100, 2400);
    link_rst_n = 1'b1;
    sink_hold = 1'b0;
    next_frame = frame_count;
    load_case("review_pps_pair");
    wait_done();
    if (failed)
      return;
    review_report();
    $display("%0d PPS words of frame %0d were still in the block when its first data word was taken",
             review_path_words[next_frame], next_frame);
  endtask
