`timescale 1ns / 1ps

module ich_tb;

  logic         clk;
  logic         rst_n;
  logic         clear;
  logic         match_valid;
  logic [119:0] match_pixels;
  logic         cand_valid;
  logic [119:0] cand_p_pixels;
  logic [119:0] cand_m_pixels;
  logic         upd_valid;
  logic         upd_ich;
  logic         upd_mpp;
  logic [119:0] upd_pixels;
  logic [14:0]  upd_index;
  logic [14:0]  best_index;
  logic [35:0]  best_error;
  logic [119:0] best_pixels;
  logic         hit;

  ich u_ich (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .clear         (clear),
    .match_valid   (match_valid),
    .match_pixels  (match_pixels),
    .cand_valid    (cand_valid),
    .cand_p_pixels (cand_p_pixels),
    .cand_m_pixels (cand_m_pixels),
    .upd_valid     (upd_valid),
    .upd_ich       (upd_ich),
    .upd_mpp       (upd_mpp),
    .upd_pixels    (upd_pixels),
    .upd_index     (upd_index),
    .best_index    (best_index),
    .best_error    (best_error),
    .best_pixels   (best_pixels),
    .hit           (hit)
  );

  initial clk = 1'b0;
  always #0.625 clk = ~clk;

  string        path;
  int           file;
  int           fields;
  int           cycles;
  int           checks;
  int           hits;
  int           failures;
  logic [7:0]   control;
  logic [119:0] next_match;
  logic [119:0] next_cand_p;
  logic [119:0] next_cand_m;
  logic [119:0] next_upd;
  logic [15:0]  next_index;
  logic [3:0]   check;
  logic [3:0]   want_hit;
  logic [15:0]  want_index;
  logic [35:0]  want_error;
  logic [119:0] want_pixels;

  task automatic idle_inputs();
    clear = 1'b0;
    match_valid = 1'b0;
    cand_valid = 1'b0;
    upd_valid = 1'b0;
    upd_ich = 1'b0;
    upd_mpp = 1'b0;
    match_pixels = '0;
    cand_p_pixels = '0;
    cand_m_pixels = '0;
    upd_pixels = '0;
    upd_index = '0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/ich/ich_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    rst_n = 1'b0;
    idle_inputs();
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    cycles = 0;
    checks = 0;
    hits = 0;
    failures = 0;
    forever begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", control, next_match, next_cand_p,
                       next_cand_m, next_upd, next_index, check, want_hit, want_index, want_error,
                       want_pixels);
      if (fields != 11) begin
        break;
      end

      {clear, match_valid, cand_valid, upd_valid, upd_ich, upd_mpp} = control[5:0];
      match_pixels = next_match;
      cand_p_pixels = next_cand_p;
      cand_m_pixels = next_cand_m;
      upd_pixels = next_upd;
      upd_index = next_index[14:0];

      if (check[0]) begin
        checks++;
        hits += int'(hit);
        if (hit !== want_hit[0] || best_index !== want_index[14:0] || best_error !== want_error ||
            best_pixels !== want_pixels) begin
          failures++;
          if (failures <= 10) begin
            $display("cycle %0d: hit %b index %h error %h pixels %h, expected hit %b index %h error %h pixels %h",
                     cycles, hit, best_index, best_error, best_pixels, want_hit[0], want_index[14:0],
                     want_error, want_pixels);
          end
        end
      end

      @(posedge clk);
      #0.1;
      cycles++;
    end

    $display("ich_tb: %0d cycles, %0d groups checked, %0d with a hit, %0d mismatches", cycles, checks, hits,
             failures);
    if (failures != 0 || checks == 0) begin
      $fatal(1, "ich_tb failed");
    end
    $finish;
  end

endmodule
