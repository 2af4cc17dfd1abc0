  // core resets as a tester gives them: test_mode high, so rst_n reaches the core without its synchronizer, and
  // low at exactly one clk edge
  localparam int TESTER_RESETS = 8;
  localparam int TESTER_RESET_TAKEN = 40;
  localparam longint TESTER_RESTART_CYCLES = 100;

  int tester_reset_count = 0;
  longint tester_restart_longest = 0;

  // test_mode is set before the first reset, as a tester sets it at power-up
  task automatic prepare_test_mode();
    if (test_name == "tester_reset") begin
      test_mode = 1'b1;
      core_restart_at = BYPASS_RESTART_EDGES;
    end
  endtask

  // rst_n falls after a clk edge and rises before the next but one, so that one edge sees it low
  task automatic tester_reset_pulse(string next_case);
    wait_random_ps(100, int'(period_ns * 500.0));
    core_reset_begin();
    load_case(next_case);
    @(posedge clk);
    wait_random_ps(100, int'(period_ns * 1000.0) - 100);
    core_reset_end();
    tester_reset_count++;
  endtask

  // the engines are empty after a reset, so the next frame's PPS must not wait for them
  task automatic wait_first_data(int id);
    longint start;
    start = cycle;
    while (!failed && case_taken[id] <= 8 && cycle - start <= TESTER_RESTART_CYCLES)
      @(posedge clk);
    if (failed)
      return;
    if (case_taken[id] <= 8) begin
      fail($sformatf("the first data word of %s was not taken within %0d cycles of the end of tester reset %0d",
                     case_name[id], TESTER_RESTART_CYCLES, tester_reset_count));
      return;
    end
    if (cycle - start > tester_restart_longest)
      tester_restart_longest = cycle - start;
  endtask

  // each reset lands 1 to TESTER_RESETS edges after a data word is taken, so that it meets every stage of the
  // engines' pipelines in turn, in both slots
  task automatic run_tester_reset();
    string cases [4] = '{"f422_10", "f420_8", "f422_8", "f420_10"};
    int id;
    int index;
    bit taken;

    if (test_mode !== 1'b1) begin
      fail("test_mode is not high in the tester_reset run");
      return;
    end
    set_profile(0, 1, 100);
    load_case(cases[0]);
    for (int offset = 1; offset <= TESTER_RESETS && !failed; offset++) begin
      id = case_count - 1;
      while (!failed && case_taken[id] < TESTER_RESET_TAKEN)
        @(posedge clk);
      do begin
        @(negedge clk);
        taken = in_valid && in_ready === 1'b1 && !in_cfg;
        index = case_taken[id];
      end while (!failed && !taken);
      if (failed)
        return;
      repeat (offset) @(posedge clk);
      $display("tester reset %0d, %0d clk edges after input word %0d of %s was taken, with %0d words outstanding",
               offset, offset, index, case_name[id], case_left[id]);
      tester_reset_pulse(cases[offset % 4]);
      wait_first_data(case_count - 1);
    end
    wait_done();
    if (!failed)
      $display("%0d one-edge core resets with test_mode high, first data word taken at most %0d cycles after a reset",
               tester_reset_count, tester_restart_longest);
  endtask

