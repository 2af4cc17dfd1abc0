module pps_decode #(
  parameter NUM_ENGINES = 2
) (
  input             clk,
  input             rst_n,

  input             check_start,
  input      [127:0] word,
  output            check_done,
  output            check_ok,

  input             cfg_load,
  output reg        cfg_bpc10,
  output reg        cfg_fmt420,
  output reg [9:0]  cfg_bpp16,
  output reg [10:0] cfg_groups,
  output reg [15:0] cfg_slice_height,
  output reg [15:0] cfg_pic_height,
  output reg        cfg_rc_l13
);

  localparam [15:0] MAX_SLICE_WIDTH = 16'd7680 / NUM_ENGINES;

  // fields of word 0
  reg [7:0]  version;
  reg [3:0]  bpc;
  reg        native_422;
  reg        native_420;
  reg [9:0]  bpp;
  reg [15:0] pic_width;
  reg [15:0] pic_height;
  reg [15:0] slice_width;
  reg [15:0] slice_height;
  reg [15:0] rc_model_size;

  always @(posedge clk) begin
    if (check_start) begin
      version <= word[7:0];
      bpc <= word[11:8];
      native_422 <= word[12];
      native_420 <= word[13];
      bpp <= word[25:16];
      pic_width <= word[47:32];
      pic_height <= word[63:48];
      slice_width <= word[79:64];
      slice_height <= word[95:80];
      rc_model_size <= word[111:96];
    end
  end

  // bit-serial division, one quotient bit a cycle, most significant first:
  // pic_height by slice_height for the remainder, slice_width by 6 for G
  reg        busy;
  reg        done;
  reg [4:0]  count;
  reg [15:0] height_left;
  reg [15:0] height_rem;
  reg [15:0] width_left;
  reg [2:0]  width_rem;
  reg [10:0] groups;

  wire [16:0] height_try = {height_rem, height_left[15]};
  wire [16:0] height_diff = height_try - {1'b0, slice_height};
  wire        height_fits = ~height_diff[16];
  wire [3:0]  width_try = {width_rem, width_left[15]};
  wire        width_fits = width_try >= 4'd6;
  wire [2:0]  width_diff = width_try[2:0] - 3'd6;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 5'd0;
    end else if (check_start) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= 5'd0;
    end else if (busy) begin
      count <= count + 5'd1;
      if (count == 5'd16) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // the first busy cycle loads the dividends from the captured fields
  always @(posedge clk) begin
    if (busy) begin
      if (count == 5'd0) begin
        height_left <= pic_height;
        height_rem <= 16'd0;
        width_left <= slice_width;
        width_rem <= 3'd0;
        groups <= 11'd0;
      end else begin
        height_left <= {height_left[14:0], 1'b0};
        height_rem <= height_fits ? height_diff[15:0] : height_try[15:0];
        width_left <= {width_left[14:0], 1'b0};
        width_rem <= width_fits ? width_diff : width_try[2:0];
        groups <= {groups[9:0], width_fits};
      end
    end
  end

  // field checks, registered while the division runs
  reg fields_ok;

  always @(posedge clk) begin
    if (busy & (count == 5'd1)) begin
      fields_ok <= (version == 8'h12)
                 & ((bpc == 4'd8) | (bpc == 4'd10))
                 & (native_422 ^ native_420)
                 & (bpp >= 10'd96) & (bpp <= 10'd160)
                 & (pic_width == slice_width * NUM_ENGINES)
                 & (slice_width >= 16'd96) & (slice_width <= MAX_SLICE_WIDTH)
                 & (slice_height != 16'd0) & ~(native_420 & slice_height[0])
                 & (pic_height != 16'd0)
                 & ((rc_model_size == 16'd4096) | (rc_model_size == 16'd8192));
    end
  end

  assign check_done = done;
  assign check_ok = fields_ok & (height_rem == 16'd0) & (width_rem == 3'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_bpc10 <= 1'b0;
      cfg_fmt420 <= 1'b0;
      cfg_bpp16 <= 10'd0;
      cfg_groups <= 11'd0;
      cfg_slice_height <= 16'd0;
      cfg_pic_height <= 16'd0;
      cfg_rc_l13 <= 1'b0;
    end else if (cfg_load) begin
      cfg_bpc10 <= bpc == 4'd10;
      cfg_fmt420 <= native_420;
      cfg_bpp16 <= bpp;
      cfg_groups <= groups;
      cfg_slice_height <= slice_height;
      cfg_pic_height <= pic_height;
      cfg_rc_l13 <= rc_model_size == 16'd8192;
    end
  end

endmodule
