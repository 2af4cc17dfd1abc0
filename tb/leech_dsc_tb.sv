`timescale 1ns/1ps

module leech_dsc_tb;

  localparam int MAX_WORDS = 1 << 18;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_CASES = 64;
  localparam int NO_CASE = 255;
  localparam longint ERROR_LATENCY = 16;
  localparam longint STALE_LINK_CYCLES = 12;
  localparam longint STALL_LIMIT = 30000;
  localparam int CORE_RESTART_EDGES = 4;
  localparam int RESTART_LINK_CYCLES = 19;
  localparam longint MIN_PIXELS_PER_KCYCLE_PER_ENGINE = 2970;

  typedef struct packed {
    logic [127:0] data;
    logic         cfg;
    logic         marked;
    logic         pps_end;
    int           case_id;
    int           index;
  } source_word_t;

  typedef struct packed {
    logic [130:0] word;
    int           frame;
  } expected_word_t;

  typedef enum int {
    ERROR_OFF,
    ERROR_LOW,
    ERROR_RISING,
    ERROR_HIGH,
    ERROR_CLEARING,
    ERROR_FALLING
  } error_state_t;

  // clocks and resets
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  longint cycle = 0;
  longint link_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // 2.507 ns instead of 2.5 ns, so that the link clock drifts against clk
  initial begin
    #0.3;
    forever begin
      link_clk = 1'b1;
      #1.254;
      link_clk = 1'b0;
      #1.253;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge link_clk)
    link_cycle <= link_cycle + 1;

  // design under test
  logic [127:0] in_data = '0;
  logic in_cfg = 1'b0;
  logic in_valid = 1'b0;
  wire in_ready;
  wire in_error;
  wire [127:0] out_data;
  wire out_cfg;
  wire out_slice;
  wire out_last;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [7:0] scan_out;

  leech_dsc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    (in_data),
    .in_cfg     (in_cfg),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_error   (in_error),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .out_data   (out_data),
    .out_cfg    (out_cfg),
    .out_slice  (out_slice),
    .out_last   (out_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  // run state
  string test_name = "";
  string case_dir = "";
  string failure = "";
  int seed = 1;
  longint max_cycles = 4000000;
  bit judging = 1'b0;
  bit failed = 1'b0;
  logic [31:0] random_state = 32'h1;

  // case and frame tables
  string case_name [MAX_CASES];
  int case_total [MAX_CASES];
  int case_left [MAX_CASES];
  int case_checked [MAX_CASES];
  int case_dropped [MAX_CASES];
  int case_taken [MAX_CASES];
  int case_first_frame [MAX_CASES];
  longint case_started [MAX_CASES];
  int case_count = 0;
  int frame_case [MAX_FRAMES];
  int frame_pps_left [MAX_FRAMES];
  int frame_total [MAX_FRAMES][3];
  int frame_checked [MAX_FRAMES][3];
  int frame_count = 0;
  int engines = 0;

  logic [131:0] input_memory [MAX_WORDS];
  logic [131:0] expected_memory [MAX_WORDS];
  logic [3:0] error_memory [MAX_WORDS];
  logic [31:0] count_memory [2];
  bit pps_end_mark [MAX_WORDS];
  int pps_start [MAX_FRAMES];

  source_word_t source_queue [$];
  expected_word_t pps_queue [$];
  expected_word_t slice0_queue [$];
  expected_word_t slice1_queue [$];

  // source and sink behaviour
  int gap_percent = 0;
  int gap_longest = 1;
  int gap_left = 0;
  int ready_percent = 100;
  bit sink_hold = 1'b0;
  bit shaping = 1'b0;
  bit store_active = 1'b0;
  bit offering = 1'b0;

  // scoreboard and statistics
  bit flush_pending = 1'b0;
  int flush_keep = 0;
  longint flush_start = 0;
  longint stale_until = 0;
  int stale_words = 0;
  longint taken_count = 0;
  longint checked_count = 0;
  longint dropped_count = 0;
  longint last_progress = 0;
  longint ready_low_run = 0;
  longint ready_low_longest = 0;
  bit measuring_rate = 1'b0;
  longint rate_first = -1;
  longint rate_last = 0;
  longint rate_words = 0;
  longint rate_lowest = -1;
  error_state_t error_state = ERROR_OFF;
  longint error_deadline = 0;
  int error_case = NO_CASE;
  int error_index = 0;
  string last_taken = "none";

  // restart after a reset
  bit core_restart_watch = 1'b0;
  int core_restart_edges = 0;
  bit output_restart_watch = 1'b0;
  int output_restart_edges = 0;
  realtime output_restart_from = 0.0;
  int restart_kind = 0;
  int restart_limit = RESTART_LINK_CYCLES;
  int restart_longest [6] = '{0, 0, 0, 0, 0, 0};

  // random numbers
  function automatic logic [31:0] random_bits();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_bits() % limit;
  endfunction

  function automatic int unsigned random_between(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [127:0] random_word();
    return {random_bits(), random_bits(), random_bits(), random_bits()};
  endfunction

  task automatic wait_random_ps(int unsigned low, int unsigned high);
    #(random_between(low, high) / 1000.0);
  endtask

  // failure and reporting
  function automatic string case_label(int id);
    if (id == NO_CASE)
      return "the bench";
    return case_name[id];
  endfunction

  function automatic string frame_label(int frame);
    return $sformatf("frame %0d of %s", frame - case_first_frame[frame_case[frame]],
                     case_name[frame_case[frame]]);
  endfunction

  function automatic string part_name(int part);
    if (part == 0)
      return "PPS";
    return part == 1 ? "slice 0" : "slice 1";
  endfunction

  function automatic string word_text(logic [130:0] word);
    return $sformatf("cfg %0d slice %0d last %0d data %032h", word[129], word[130], word[128], word[127:0]);
  endfunction

  task automatic fail(input string message, input string details = "");
    if (failed)
      return;
    failed = 1'b1;
    failure = message;
    $display("at %0.3f ns (clk cycle %0d, link cycle %0d) in test %s:", $realtime, cycle, link_cycle, test_name);
    $display("  %s", message);
    if (details != "")
      $display("%s", details);
    $finish;
  endtask

  final begin
    if (failed) begin
      $error("%s", failure);
      $display("BENCH FAIL");
    end
  end

  function automatic int words_outstanding();
    return pps_queue.size() + slice0_queue.size() + slice1_queue.size();
  endfunction

  // case loading
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string stem;
    int input_count;
    int expected_count;
    int id;
    int next_frame;
    int last_end;
    bit match;
    expected_word_t entry;
    source_word_t word;

    stem = {case_dir, "/", name};
    if (!file_exists({stem, ".cnt.hex"}) || !file_exists({stem, ".in.hex"}) ||
        !file_exists({stem, ".exp.hex"}) || !file_exists({stem, ".err.hex"})) begin
      fail($sformatf("case %s: its files are missing under %s", name, case_dir));
      return;
    end

    count_memory[0] = '0;
    count_memory[1] = '0;
    $readmemh({stem, ".cnt.hex"}, count_memory);
    input_count = int'(count_memory[0]);
    expected_count = int'(count_memory[1]);
    if (input_count < 1 || input_count >= MAX_WORDS || expected_count < 8 || expected_count >= MAX_WORDS) begin
      fail($sformatf("case %s: counts %0d and %0d are out of range", name, input_count, expected_count));
      return;
    end

    // all-ones sentinels show a file shorter or longer than its count
    input_memory[input_count - 1] = '1;
    input_memory[input_count] = '1;
    expected_memory[expected_count - 1] = '1;
    expected_memory[expected_count] = '1;
    error_memory[input_count - 1] = '1;
    error_memory[input_count] = '1;
    $readmemh({stem, ".in.hex"}, input_memory);
    $readmemh({stem, ".exp.hex"}, expected_memory);
    $readmemh({stem, ".err.hex"}, error_memory);
    if (input_memory[input_count - 1][131:129] != 3'b000 || input_memory[input_count][131:129] != 3'b111) begin
      fail($sformatf("case %s: the input file does not hold %0d words", name, input_count));
      return;
    end
    if (expected_memory[expected_count - 1][131] != 1'b0 || expected_memory[expected_count][131] != 1'b1) begin
      fail($sformatf("case %s: the expected file does not hold %0d words", name, expected_count));
      return;
    end
    if (error_memory[input_count - 1] > 4'd1 || error_memory[input_count] != 4'hf) begin
      fail($sformatf("case %s: the error file does not hold %0d digits", name, input_count));
      return;
    end
    if (case_count >= MAX_CASES - 1) begin
      fail("too many cases in one run");
      return;
    end

    id = case_count;
    case_count++;
    case_name[id] = name;
    case_total[id] = expected_count;
    case_left[id] = expected_count;
    case_checked[id] = 0;
    case_dropped[id] = 0;
    case_taken[id] = 0;
    case_started[id] = -1;
    case_first_frame[id] = frame_count;

    // expected frames
    if (expected_memory[0][129] != 1'b1) begin
      fail($sformatf("case %s: the expected words do not start with a PPS", name));
      return;
    end
    for (int i = 0; i < expected_count; i++) begin
      if (expected_memory[i][129] && (i == 0 || !expected_memory[i - 1][129])) begin
        if (frame_count > case_first_frame[id] && frame_pps_left[frame_count - 1] != 8) begin
          fail($sformatf("case %s: expected frame %0d has %0d PPS words", name,
                         frame_count - 1 - case_first_frame[id], frame_pps_left[frame_count - 1]));
          return;
        end
        if (frame_count >= MAX_FRAMES) begin
          fail("too many frames in one run");
          return;
        end
        frame_case[frame_count] = id;
        frame_pps_left[frame_count] = 0;
        pps_start[frame_count] = i;
        for (int k = 0; k < 3; k++) begin
          frame_total[frame_count][k] = 0;
          frame_checked[frame_count][k] = 0;
        end
        frame_count++;
      end
      entry.word = expected_memory[i][130:0];
      entry.frame = frame_count - 1;
      if (expected_memory[i][129]) begin
        pps_queue.push_back(entry);
        frame_pps_left[frame_count - 1]++;
        frame_total[frame_count - 1][0]++;
      end else if (expected_memory[i][130]) begin
        slice1_queue.push_back(entry);
        frame_total[frame_count - 1][2]++;
      end else begin
        slice0_queue.push_back(entry);
        frame_total[frame_count - 1][1]++;
      end
    end
    if (frame_pps_left[frame_count - 1] != 8) begin
      fail($sformatf("case %s: expected frame %0d has %0d PPS words", name,
                     frame_count - 1 - case_first_frame[id], frame_pps_left[frame_count - 1]));
      return;
    end

    // engine count of the build that the cases were made for
    for (int f = case_first_frame[id]; f < frame_count; f++) begin
      int width;
      int slice_width;
      width = int'(expected_memory[pps_start[f]][47:32]);
      slice_width = int'(expected_memory[pps_start[f]][79:64]);
      if (slice_width == 0 || (width != slice_width && width != 2 * slice_width) ||
          (engines != 0 && width != engines * slice_width)) begin
        fail($sformatf("case %s: frame %0d is %0d pixels wide in slices of %0d, against %0d engines",
                       name, f - case_first_frame[id], width, slice_width, engines));
        return;
      end
      engines = width / slice_width;
    end

    // accepted PPS, found as eight unmarked PPS words equal to the frame's forwarded ones
    for (int i = 0; i < input_count; i++)
      pps_end_mark[i] = 1'b0;
    next_frame = case_first_frame[id];
    last_end = -1;
    for (int i = 7; i < input_count && next_frame < frame_count; i++) begin
      match = (i - 7 > last_end);
      for (int k = 0; k < 8 && match; k++) begin
        if (!input_memory[i - 7 + k][128] || error_memory[i - 7 + k] != 4'd0 ||
            input_memory[i - 7 + k][127:0] != expected_memory[pps_start[next_frame] + k][127:0])
          match = 1'b0;
      end
      if (match) begin
        pps_end_mark[i] = 1'b1;
        last_end = i;
        next_frame++;
      end
    end
    if (next_frame != frame_count) begin
      fail($sformatf("case %s: the PPS of expected frame %0d is not found in the input", name,
                     next_frame - case_first_frame[id]));
      return;
    end

    for (int i = 0; i < input_count; i++) begin
      word.data = input_memory[i][127:0];
      word.cfg = input_memory[i][128];
      word.marked = (error_memory[i] != 4'd0);
      word.pps_end = pps_end_mark[i];
      word.case_id = id;
      word.index = i;
      source_queue.push_back(word);
    end
  endtask

  // a data word with no frame open, which the block must drop and flag
  task automatic push_stray_word();
    source_word_t word;
    word.data = random_word();
    word.cfg = 1'b0;
    word.marked = 1'b1;
    word.pps_end = 1'b0;
    word.case_id = NO_CASE;
    word.index = 0;
    source_queue.push_back(word);
  endtask

  // keeps the frame being sent and drops the later frames of its case
  task automatic truncate_source();
    int keep;
    keep = source_queue.size();
    for (int i = 1; i < source_queue.size(); i++) begin
      if (source_queue[i].cfg) begin
        keep = i;
        break;
      end
    end
    while (source_queue.size() > keep)
      void'(source_queue.pop_back());
  endtask

  // in_error against the marked words
  task automatic check_error_level();
    case (error_state)
      ERROR_LOW:
        if (in_error !== 1'b0)
          fail($sformatf("in_error is high, but no word that sets it has been taken since it was last cleared (last word taken: %s)",
                         last_taken));
      ERROR_RISING:
        if (in_error === 1'b1)
          error_state = ERROR_HIGH;
        else if (cycle > error_deadline)
          fail(error_case == NO_CASE ?
               $sformatf("in_error did not rise within %0d cycles of taking a stray data word", ERROR_LATENCY) :
               $sformatf("in_error did not rise within %0d cycles of taking input word %0d of %s",
                         ERROR_LATENCY, error_index, case_label(error_case)));
      ERROR_HIGH:
        if (in_error !== 1'b1)
          fail("in_error fell before a PPS was accepted");
      ERROR_FALLING:
        if (in_error === 1'b0)
          error_state = ERROR_LOW;
        else if (cycle > error_deadline)
          fail($sformatf("in_error still high %0d cycles after the word following an accepted PPS",
                         ERROR_LATENCY));
      default: ;
    endcase
  endtask

  task automatic note_error_event(source_word_t word);
    if (error_state == ERROR_OFF)
      return;
    if (word.marked) begin
      if (error_state != ERROR_HIGH && error_state != ERROR_RISING) begin
        error_state = ERROR_RISING;
        error_deadline = cycle + ERROR_LATENCY;
        error_case = word.case_id;
        error_index = word.index;
      end
    end else if (word.pps_end) begin
      if (error_state != ERROR_LOW)
        error_state = ERROR_CLEARING;
    end else if (error_state == ERROR_CLEARING) begin
      error_state = ERROR_FALLING;
      error_deadline = cycle + ERROR_LATENCY;
    end
  endtask

  // source pixel rate over the data words of each frame
  task automatic close_rate();
    longint rate;
    if (rate_words > 0) begin
      rate = rate_words * 6000 / (rate_last - rate_first + 1);
      if (rate_lowest < 0 || rate < rate_lowest)
        rate_lowest = rate;
    end
    rate_first = -1;
    rate_words = 0;
  endtask

  task automatic note_rate(source_word_t word);
    if (!measuring_rate)
      return;
    if (word.pps_end) begin
      close_rate();
    end else if (!word.cfg && !word.marked) begin
      if (rate_first < 0)
        rate_first = cycle;
      rate_last = cycle;
      rate_words++;
    end
  endtask

  // source
  task automatic take_word();
    source_word_t word;
    if (source_queue.size() == 0) begin
      fail("a word was taken while the source had nothing to offer");
      return;
    end
    word = source_queue.pop_front();
    last_taken = $sformatf("word %0d of %s, in_cfg %0d", word.index, case_label(word.case_id), word.cfg);
    taken_count++;
    last_progress = cycle;
    offering = 1'b0;
    if (word.case_id != NO_CASE) begin
      if (case_started[word.case_id] < 0)
        case_started[word.case_id] = cycle;
      case_taken[word.case_id]++;
    end
    note_error_event(word);
    note_rate(word);
    if (random_below(100) < gap_percent)
      gap_left = random_between(1, gap_longest);
  endtask

  initial begin : source
    forever begin
      @(posedge clk);
      if (judging && rst_n && $isunknown({in_ready, in_error}))
        fail("in_ready or in_error is unknown after reset");
      check_error_level();
      if (core_restart_watch)
        core_restart_edges++;
      if (in_valid && in_ready === 1'b1) begin
        if (rst_n !== 1'b1)
          fail($sformatf("a word was taken while rst_n was low, after %0d input words", taken_count));
        else begin
          if (core_restart_watch && core_restart_edges < CORE_RESTART_EDGES)
            fail($sformatf("the first word after the core reset was taken at clk edge %0d after rst_n rose, before edge %0d",
                           core_restart_edges, CORE_RESTART_EDGES));
          core_restart_watch = 1'b0;
          take_word();
        end
        ready_low_run = 0;
      end else if (in_valid && !in_cfg && rst_n) begin
        ready_low_run++;
        if (ready_low_run > ready_low_longest)
          ready_low_longest = ready_low_run;
      end else begin
        ready_low_run = 0;
      end
      if (core_restart_watch && core_restart_edges >= CORE_RESTART_EDGES) begin
        if (in_valid && rst_n)
          fail($sformatf("in_ready was still low at clk edge %0d after rst_n rose, with a PPS word offered",
                         core_restart_edges));
        core_restart_watch = 1'b0;
      end

      #0.05;
      if (source_queue.size() > 0 && (offering || gap_left == 0)) begin
        in_valid = 1'b1;
        in_data = source_queue[0].data;
        in_cfg = source_queue[0].cfg;
        offering = 1'b1;
      end else begin
        if (gap_left > 0)
          gap_left--;
        in_valid = 1'b0;
        in_data = random_word();
        in_cfg = random_below(2) == 1;
        offering = 1'b0;
      end
    end
  end

  // scoreboard
  task automatic settle_word(expected_word_t entry, bit dropped);
    int id;
    int part;
    id = frame_case[entry.frame];
    part = entry.word[129] ? 0 : (entry.word[130] ? 2 : 1);
    if (dropped) begin
      case_dropped[id]++;
      dropped_count++;
    end else begin
      case_checked[id]++;
      checked_count++;
      frame_checked[entry.frame][part]++;
      if (part == 0)
        frame_pps_left[entry.frame]--;
    end
    case_left[id]--;
    if (case_left[id] == 0) begin
      if (case_dropped[id] > 0)
        $display("case %s: %0d words checked, %0d lost to a reset, %0d cycles", case_name[id],
                 case_checked[id], case_dropped[id], case_started[id] < 0 ? 0 : cycle - case_started[id]);
      else
        $display("case %s: %0d words checked, %0d cycles", case_name[id], case_checked[id],
                 cycle - case_started[id]);
    end
  endtask

  task automatic flush_old_frames();
    while (pps_queue.size() > 0 && pps_queue[0].frame < flush_keep)
      settle_word(pps_queue.pop_front(), 1'b1);
    while (slice0_queue.size() > 0 && slice0_queue[0].frame < flush_keep)
      settle_word(slice0_queue.pop_front(), 1'b1);
    while (slice1_queue.size() > 0 && slice1_queue[0].frame < flush_keep)
      settle_word(slice1_queue.pop_front(), 1'b1);
    flush_pending = 1'b0;
  endtask

  function automatic bit head_matches(logic [130:0] got, bit old_only);
    expected_word_t head;
    if (got[129]) begin
      if (pps_queue.size() == 0)
        return 1'b0;
      head = pps_queue[0];
    end else if (got[130]) begin
      if (slice1_queue.size() == 0)
        return 1'b0;
      head = slice1_queue[0];
    end else begin
      if (slice0_queue.size() == 0)
        return 1'b0;
      head = slice0_queue[0];
    end
    if (old_only && head.frame >= flush_keep)
      return 1'b0;
    if (!got[129] && frame_pps_left[head.frame] != 0)
      return 1'b0;
    return head.word === got;
  endfunction

  // where a wrong word would have fitted, to tell a skip or a swap from bad data
  function automatic string locate_word(logic [130:0] got);
    for (int i = 0; i < slice0_queue.size() && i < 256; i++)
      if (slice0_queue[i].word[127:0] === got[127:0])
        return $sformatf("its data equals slice 0 word %0d of %s, %0d on from the expected one",
                         frame_checked[slice0_queue[i].frame][1] + i, frame_label(slice0_queue[i].frame), i);
    for (int i = 0; i < slice1_queue.size() && i < 256; i++)
      if (slice1_queue[i].word[127:0] === got[127:0])
        return $sformatf("its data equals slice 1 word %0d of %s, %0d on from the expected one",
                         frame_checked[slice1_queue[i].frame][2] + i, frame_label(slice1_queue[i].frame), i);
    for (int i = 0; i < pps_queue.size() && i < 64; i++)
      if (pps_queue[i].word[127:0] === got[127:0])
        return $sformatf("its data equals a PPS word of %s", frame_label(pps_queue[i].frame));
    return "its data equals none of the next expected words";
  endfunction

  task automatic report_mismatch(string what, expected_word_t head, logic [130:0] got);
    int part;
    string place;
    part = head.word[129] ? 0 : (head.word[130] ? 2 : 1);
    place = $sformatf("%s word %0d of %0d in %s, after %0d words checked in this run",
                      part_name(part),
                      frame_checked[head.frame][part], frame_total[head.frame][part],
                      frame_label(head.frame), checked_count);
    fail({what, ": ", place},
         {"  expected ", word_text(head.word), "\n  received ", word_text(got), "\n  ", locate_word(got)});
  endtask

  task automatic check_output(logic [130:0] got);
    expected_word_t head;

    last_progress = cycle;
    if (flush_pending) begin
      if (link_cycle < stale_until && head_matches(got, 1'b1)) begin
        stale_words++;
      end else if (got[129] === 1'b1) begin
        flush_old_frames();
        if (output_restart_watch)
          note_output_restart();
      end else begin
        fail($sformatf("a coded word came out %0d link cycles after the reset, before the next PPS: %s",
                       link_cycle - flush_start, word_text(got)));
        return;
      end
    end

    if (got[129] === 1'b1) begin
      if (pps_queue.size() == 0) begin
        fail($sformatf("an unexpected PPS word came out: %s", word_text(got)));
        return;
      end
      head = pps_queue[0];
      if (head.word !== got) begin
        report_mismatch("PPS word mismatch", head, got);
        return;
      end
      void'(pps_queue.pop_front());
    end else begin
      if (got[130] === 1'b1 ? slice1_queue.size() == 0 : slice0_queue.size() == 0) begin
        fail($sformatf("an unexpected coded word came out, with no word of its slice left to check: %s",
                       word_text(got)));
        return;
      end
      head = got[130] === 1'b1 ? slice1_queue[0] : slice0_queue[0];
      if (frame_pps_left[head.frame] != 0) begin
        report_mismatch($sformatf("a coded word came out while %0d PPS words of its frame were missing",
                                  frame_pps_left[head.frame]), head, got);
        return;
      end
      if (head.word !== got) begin
        report_mismatch("coded word mismatch", head, got);
        return;
      end
      if (got[130] === 1'b1)
        void'(slice1_queue.pop_front());
      else
        void'(slice0_queue.pop_front());
    end
    settle_word(head, 1'b0);
  endtask

  // sink
  initial begin : sink
    forever begin
      @(posedge link_clk);
      if (judging) begin
        if (link_rst_n !== 1'b1 && out_valid !== 1'b0)
          fail("out_valid is high while link_rst_n is low");
        else if ($isunknown(out_valid))
          fail("out_valid is unknown after reset");
        else begin
          if (output_restart_watch && link_rst_n && rst_n)
            count_output_restart();
          if (out_valid && out_ready)
            check_output({out_slice, out_cfg, out_last, out_data});
        end
      end

      #0.05;
      out_ready = !sink_hold && random_below(100) < ready_percent;
    end
  end

  // stall profiles, changed every few hundred cycles while shaping
  initial begin : shaper
    forever begin
      repeat (random_between(200, 1200)) @(posedge clk);
      if (shaping) begin
        case (random_below(4))
          0: gap_percent = 0;
          1: gap_percent = random_between(5, 20);
          default: gap_percent = random_between(20, 70);
        endcase
        gap_longest = random_between(1, 12);
        case (random_below(4))
          0: ready_percent = 100;
          1: ready_percent = random_between(80, 99);
          default: ready_percent = random_between(25, 80);
        endcase
      end
    end
  end

  // long stretches of out_ready low, to fill the rate buffer regions
  task automatic store_pattern();
    while (store_active) begin
      sink_hold = 1'b1;
      repeat (random_between(600, 3000)) begin
        if (!store_active)
          break;
        @(posedge link_clk);
      end
      sink_hold = 1'b0;
      repeat (random_between(200, 800)) begin
        if (!store_active)
          break;
        @(posedge link_clk);
      end
    end
    sink_hold = 1'b0;
  endtask

  initial begin : watchdog
    forever begin
      repeat (1000) @(posedge clk);
      if (cycle > max_cycles)
        fail($sformatf("watchdog: the run took more than %0d cycles", max_cycles));
      else if (judging && (source_queue.size() > 0 || words_outstanding() > 0) &&
               cycle - last_progress > STALL_LIMIT)
        fail($sformatf("watchdog: no transfer for %0d cycles, with %0d words to send and %0d expected",
                       STALL_LIMIT, source_queue.size(), words_outstanding()));
    end
  end

  // sequencing tasks
  task automatic set_profile(int gaps, int longest, int ready);
    gap_percent = gaps;
    gap_longest = longest;
    ready_percent = ready;
  endtask

  task automatic wait_done();
    while (!failed && (source_queue.size() > 0 || words_outstanding() > 0))
      @(posedge clk);
  endtask

  task automatic wait_source_empty();
    while (!failed && source_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_checked(int id, int count);
    while (!failed && case_checked[id] < count && case_left[id] > 0)
      @(posedge link_clk);
  endtask

  // a reset during another never reopens the window for old words
  task automatic begin_flush(longint window);
    if (!flush_pending || link_cycle + window < stale_until)
      stale_until = link_cycle + window;
    if (!flush_pending)
      flush_start = link_cycle;
    flush_pending = 1'b1;
    flush_keep = frame_count;
  endtask

  task automatic core_reset_begin();
    rst_n = 1'b0;
    error_state = ERROR_OFF;
    begin_flush(STALE_LINK_CYCLES);
    source_queue.delete();
    gap_left = 0;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    error_state = ERROR_LOW;
    core_restart_watch = 1'b1;
    core_restart_edges = 0;
  endtask

  // link edges from the end of the last reset to the first word of the next frame
  task automatic watch_output_restart(int kind);
    output_restart_watch = 1'b1;
    output_restart_edges = 0;
    output_restart_from = $realtime;
    restart_kind = kind;
  endtask

  function automatic string restart_name(int kind);
    case (kind)
      0: return "core reset";
      1: return "link reset";
      2: return "two resets, rst_n falling first and rising first";
      3: return "two resets, rst_n falling first and rising last";
      4: return "two resets, link_rst_n falling first and rising first";
      default: return "two resets, link_rst_n falling first and rising last";
    endcase
  endfunction

  task automatic count_output_restart();
    output_restart_edges++;
    if (output_restart_edges > restart_limit)
      fail($sformatf("no word of the next frame came out within %0d link cycles of the end of the %s",
                     restart_limit, restart_name(restart_kind)));
  endtask

  task automatic note_output_restart();
    output_restart_watch = 1'b0;
    if (output_restart_edges > restart_longest[restart_kind])
      restart_longest[restart_kind] = output_restart_edges;
    $display("first output word at link edge %0d (%0.3f ns) after the end of the %s", output_restart_edges,
             $realtime - output_restart_from, restart_name(restart_kind));
  endtask

  task automatic link_reset_begin();
    link_rst_n = 1'b0;
    begin_flush(0);
    #0.001;
    if (out_valid !== 1'b0)
      fail("out_valid did not fall at once when link_rst_n fell");
  endtask

  task automatic start_up();
    #0.1;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge link_clk);
    link_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    error_state = ERROR_LOW;
    last_progress = cycle;
    judging = 1'b1;
  endtask

  // runs
  task automatic run_workload();
    set_profile(0, 1, 100);
    measuring_rate = 1'b1;
    load_case("workload");
    wait_done();
    close_rate();
    if (failed)
      return;
    $display("FIGURE pixels_per_kcycle %0d", rate_lowest);
    if (rate_lowest < MIN_PIXELS_PER_KCYCLE_PER_ENGINE * engines)
      fail($sformatf("%0d source pixels per 1000 cycles, below %0d for %0d engines", rate_lowest,
                     MIN_PIXELS_PER_KCYCLE_PER_ENGINE * engines, engines));
  endtask

  task automatic run_formats();
    set_profile(0, 1, 100);
    load_case("f422_8");
    load_case("f422_10");
    load_case("f420_8");
    load_case("f420_10");
    wait_done();
  endtask

  task automatic run_stalls();
    shaping = 1'b1;
    set_profile(30, 6, 60);
    if (seed % 2 == 1) begin
      load_case("f422_8");
      load_case("f420_10");
      load_case("pps_change");
    end else begin
      load_case("f422_10");
      load_case("f420_8");
      load_case("multi_slice");
    end
    wait_done();
  endtask

  task automatic run_core_reset();
    int id;
    int threshold;

    // a third of the frame out and the link FIFO full
    set_profile(0, 1, 100);
    load_case("f422_10");
    id = case_count - 1;
    threshold = 8 + (case_total[id] - 8) / 3;
    wait_checked(id, threshold);
    if (case_left[id] == 0) begin
      fail("case f422_10 is too short to reset it in mid-traffic");
      return;
    end
    sink_hold = 1'b1;
    repeat (200) @(posedge link_clk);
    sink_hold = 1'b0;
    repeat (random_between(0, 3)) @(posedge link_clk);
    wait_random_ps(100, 2400);
    $display("core reset with %0d words of f422_10 outstanding", case_left[id]);
    stale_words = 0;
    core_reset_begin();
    load_case("f420_8");
    repeat (random_between(4, 12)) @(posedge clk);
    @(negedge clk);
    core_reset_end();

    // in_error raised by a stray word, which the next reset must clear
    id = case_count - 1;
    push_stray_word();
    while (!failed && (source_queue.size() > 0 || error_state != ERROR_HIGH))
      @(posedge clk);
    repeat (random_between(1, 40)) @(posedge clk);
    wait_random_ps(100, 1100);
    $display("%0d words of f422_10 came out after rst_n fell", stale_words);
    $display("core reset with in_error high and %0d words of f420_8 outstanding", case_left[id]);
    core_reset_begin();
    load_case("f422_8");
    repeat (random_between(4, 12)) @(posedge clk);
    @(negedge clk);
    core_reset_end();
    wait_done();
  endtask

  task automatic run_link_reset();
    int id;
    int pending;
    longint taken_before;

    set_profile(0, 1, 100);
    load_case("f420_10");
    id = case_count - 1;
    wait_checked(id, 12);
    if (case_left[id] == 0) begin
      fail("case f420_10 is too short to reset the link in mid-traffic");
      return;
    end
    wait_random_ps(100, 2400);

    pending = source_queue.size();
    taken_before = taken_count;
    link_reset_begin();
    truncate_source();
    repeat (random_between(4, 12)) @(posedge link_clk);
    wait_random_ps(100, 2400);
    link_rst_n = 1'b1;
    repeat (100) @(posedge clk);
    if (pending > 0 && taken_count == taken_before) begin
      fail("no input word was taken during or after the link reset");
      return;
    end
    $display("link reset with %0d words of f420_10 outstanding, %0d input words taken since",
             case_left[id], taken_count - taken_before);

    wait_source_empty();
    repeat (40) @(posedge clk);
    load_case("f422_8");
    overlap_resets(case_count - 1, 1'b1, "f420_8");
    overlap_resets(case_count - 1, 1'b0, "f422_10");
    wait_done();
  endtask

  // both resets at once in mid-traffic, with the next frame offered after both have ended
  task automatic overlap_resets(int id, bit core_first, string next_case);
    wait_checked(id, 12);
    if (case_left[id] == 0) begin
      fail($sformatf("case %s is too short to reset it in mid-traffic", case_name[id]));
      return;
    end
    wait_random_ps(100, 2400);
    $display("%s reset first, then the other, with %0d words of %s outstanding",
             core_first ? "core" : "link", case_left[id], case_name[id]);
    if (core_first)
      core_reset_begin();
    else
      link_reset_begin();
    repeat (random_between(1, 6)) @(posedge clk);
    wait_random_ps(100, 1100);
    if (core_first)
      link_reset_begin();
    else
      core_reset_begin();
    repeat (random_between(2, 8)) @(posedge link_clk);
    wait_random_ps(100, 2400);
    if (core_first)
      core_reset_end();
    else
      link_rst_n = 1'b1;
    repeat (random_between(1, 6)) @(posedge link_clk);
    wait_random_ps(100, 2400);
    if (core_first)
      link_rst_n = 1'b1;
    else
      core_reset_end();
    repeat (100) @(posedge clk);
    load_case(next_case);
  endtask

  task automatic run_reset_edge();
    int id;
    longint taken_before;
    longint checked_before;

    // core reset on an input transfer
    set_profile(0, 1, 100);
    load_case("f422_8");
    id = case_count - 1;
    while (!failed && case_taken[id] < 40)
      @(posedge clk);
    do begin
      @(posedge clk);
      wait_random_ps(100, int'(period_ns * 1000.0) - 50);
    end while (!(in_valid && in_ready === 1'b1));
    taken_before = taken_count;
    core_reset_begin();
    load_case("f420_10");
    @(posedge clk);
    #0.01;
    if (taken_count != taken_before) begin
      fail("the word offered in the cycle in which rst_n fell was taken");
      return;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    core_reset_end();

    // link reset on an output transfer
    id = case_count - 1;
    wait_checked(id, 12);
    set_profile(0, 1, 70);
    do begin
      @(posedge link_clk);
      wait_random_ps(100, 2400);
    end while (!(out_valid === 1'b1 && out_ready));
    checked_before = checked_count;
    link_reset_begin();
    truncate_source();
    @(posedge link_clk);
    #0.01;
    if (checked_count != checked_before) begin
      fail("the word offered in the link cycle in which link_rst_n fell was taken");
      return;
    end
    repeat (random_between(2, 6)) @(posedge link_clk);
    wait_random_ps(100, 2400);
    link_rst_n = 1'b1;
    set_profile(0, 1, 100);
    wait_source_empty();
    repeat (100) @(posedge clk);
    load_case("f422_10");
    wait_done();
  endtask

  // the next reset falls 1 to 4 cycles of its own clock after the first
  task automatic reset_gap(bit core_next);
    if (core_next)
      wait_random_ps(int'(period_ns * 1000.0), int'(period_ns * 4000.0));
    else
      wait_random_ps(2507, 4 * 2507);
  endtask

  // a release away from the edges of its own clock, so that the edge count is exact
  task automatic release_core(int edges);
    repeat (edges) @(posedge clk);
    wait_random_ps(100, int'(period_ns * 1000.0) - 100);
    core_reset_end();
  endtask

  task automatic release_link(int edges);
    repeat (edges) @(posedge link_clk);
    wait_random_ps(100, 2400);
    link_rst_n = 1'b1;
  endtask

  // one reset with words in the link FIFO and on the output, and the next case offered from the first
  // cycle in which it can be taken
  task automatic reset_pair(int id, int kind, string next_case);
    bit core_used;
    bit link_used;
    bit core_falls_first;
    bit core_rises_first;

    core_used = kind != 1;
    link_used = kind != 0;
    core_falls_first = kind <= 3;
    core_rises_first = kind == 2 || kind == 5;

    // a link reset alone comes after the frame's input, so that the next PPS waits for its end
    if (kind == 1) begin
      while (!failed && source_queue.size() > 48)
        @(posedge clk);
    end else begin
      wait_checked(id, 8 + (case_total[id] - 8) / 4);
    end
    sink_hold = 1'b1;
    if (kind == 1)
      wait_source_empty();
    repeat (60) @(posedge link_clk);
    sink_hold = 1'b0;
    repeat (random_between(0, 2)) @(posedge link_clk);
    wait_random_ps(100, 2400);
    if (failed)
      return;
    if (case_left[id] == 0 || out_valid !== 1'b1) begin
      fail($sformatf("no output word of %s was waiting when the %s began", case_name[id], restart_name(kind)));
      return;
    end
    $display("%s with %0d words of %s outstanding", restart_name(kind), case_left[id], case_name[id]);

    stale_words = 0;
    if (core_used && (core_falls_first || !link_used)) begin
      core_reset_begin();
      if (link_used) begin
        reset_gap(1'b0);
        link_reset_begin();
      end
    end else begin
      link_reset_begin();
      if (core_used) begin
        reset_gap(1'b1);
        core_reset_begin();
      end
    end
    if (core_used)
      load_case(next_case);

    if (!link_used) begin
      release_core(random_between(4, 12));
    end else if (!core_used) begin
      release_link(random_between(4, 12));
      load_case(next_case);
    end else if (core_rises_first) begin
      release_core(random_between(4, 12));
      release_link(random_between(1, 4));
    end else begin
      release_link(random_between(4, 12));
      release_core(random_between(1, 4));
    end
    watch_output_restart(kind);
  endtask

  task automatic run_reset_pairs();
    string cases [7] = '{"f422_8", "f420_10", "f422_10", "f420_8", "f422_8", "f420_10", "f422_10"};
    set_profile(0, 1, 100);
    load_case(cases[0]);
    for (int kind = 0; kind < 6 && !failed; kind++)
      reset_pair(case_count - 1, kind, cases[kind + 1]);
    wait_done();
    if (!failed)
      for (int kind = 0; kind < 6; kind++)
        $display("restart after the %s: %0d link cycles", restart_name(kind), restart_longest[kind]);
  endtask

  task automatic run_pps();
    shaping = 1'b1;
    set_profile(0, 1, 100);
    load_case("pps_change");
    load_case("pps_error");
    wait_done();
  endtask

  task automatic run_width();
    shaping = 1'b1;
    set_profile(0, 1, 100);
    load_case("odd_width");
    load_case("multi_slice");
    wait_done();
  endtask

  task automatic run_store();
    set_profile(0, 1, 100);
    store_active = 1'b1;
    fork
      store_pattern();
    join_none
    load_case("burst");
    load_case("flat_after_texture");
    load_case("chroma_flat");
    load_case("store_bound");
    wait_done();
    store_active = 1'b0;
  endtask

  task automatic run_ich();
    shaping = 1'b1;
    set_profile(20, 4, 70);
    load_case("ich_palette");
    wait_done();
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 4000000;
    if (!$value$plusargs("restart_limit=%d", restart_limit))
      restart_limit = RESTART_LINK_CYCLES;
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 32'h1;

    start_up();
    case (test_name)
      "workload":    run_workload();
      "formats":     run_formats();
      "stalls":      run_stalls();
      "core_reset":  run_core_reset();
      "link_reset":  run_link_reset();
      "reset_edge":  run_reset_edge();
      "pps":         run_pps();
      "width":       run_width();
      "store":       run_store();
      "ich":         run_ich();
      "reset_pairs": run_reset_pairs();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing more may come out
    shaping = 1'b0;
    sink_hold = 1'b0;
    set_profile(0, 1, 100);
    repeat (200) @(posedge link_clk);
    if (!failed && flush_pending)
      fail("a reset was not followed by a frame");
    if (!failed) begin
      $display("test %s: %0d cases, %0d words checked, %0d lost to resets, %0d input words, longest in_ready low on a data word %0d cycles",
               test_name, case_count, checked_count, dropped_count, taken_count, ready_low_longest);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
