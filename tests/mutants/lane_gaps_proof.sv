// Lane two input gap proof harness

module lane_gaps_proof (
  input logic               clk,
  input logic               rst,
  input logic               stripe_start,
  input logic [11:0]        desc_x_offset,
  input logic [9:0]         desc_width,
  input logic [11:0]        desc_frame_width,
  input logic [11:0]        desc_frame_height,
  input logic               in_valid,
  input logic signed [15:0] in_data,
  input logic [1:0]         in_band,
  input logic [10:0]        in_row,
  input logic [8:0]         in_col,
  input logic               in_real,
  input logic               in_first,
  input logic               in_last,
  input logic               in_first_row,
  input logic               grid_valid,
  input logic [15:0]        default_sigma,
  input logic [15:0]        band_hl,
  input logic [15:0]        band_lh,
  input logic [15:0]        band_hh,
  input logic [3:0]         class_value,
  input logic [191:0]       class_gain,
  input logic               fetch_grant,
  input logic [127:0]       fetch_data
);

  knr_thresh_lane u_lane2 (
    .clk               (clk),
    .rst               (rst),
    .stripe_start      (stripe_start),
    .desc_x_offset     (desc_x_offset),
    .desc_width        (desc_width),
    .desc_frame_width  (desc_frame_width),
    .desc_frame_height (desc_frame_height),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_band           (in_band),
    .in_row            (in_row),
    .in_col            (in_col),
    .in_real           (in_real),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_first_row      (in_first_row),
    .grid_valid        (grid_valid),
    .default_sigma     (default_sigma),
    .band_hl           (band_hl),
    .band_lh           (band_lh),
    .band_hh           (band_hh),
    .class_gain        (class_gain),
    .class_row         (),
    .class_col         (),
    .class_value       (class_value),
    .fetch_req         (),
    .fetch_addr        (),
    .fetch_grant       (fetch_grant),
    .fetch_data        (fetch_data),
    .out_valid         (),
    .out_data          (),
    .out_band          (),
    .out_real          (),
    .out_first         (),
    .out_last          (),
    .out_first_row     ()
  );

  initial assume (rst);

  // Take the input exactly as lift_rows.sby task level_two_gaps proves it at the analysis filter's output
`ifdef EARLY_ROWS
  localparam int EARLIEST_ROW = 32;
`else
  localparam int EARLIEST_ROW = 693;
`endif

  logic        input_legal;
  logic        input_open;
  logic        input_started;
  logic [9:0]  input_since_open;
  logic [9:0]  input_since_close;
  logic [9:0]  input_since_start;
  logic        kind_legal;
  logic        kind_high;
  logic [10:0] kind_row;

  stripe_stream #(
    .SPACING (2), .GAP (192), .PERIOD (320), .LENGTH (256), .DELAY (EARLIEST_ROW), .QUIET (267), .SEPARATION (320)
  ) u_input (
    .clk (clk), .rst (rst), .tick (1'b1), .stripe_start (stripe_start), .width (desc_width),
    .valid (in_valid), .first (in_valid && in_first), .last (in_valid && in_last),
    .first_row (in_valid && in_first_row),
    .open (input_open), .started (input_started), .since_beat (), .since_open (input_since_open),
    .since_close (input_since_close), .since_start (input_since_start), .legal (input_legal)
  );

  lane_rows u_kind (
    .clk (clk), .valid (in_valid), .first (in_valid && in_first), .band (in_band), .row (in_row),
    .row_high (kind_high), .row_number (kind_row), .legal (kind_legal)
  );

  always @(posedge clk) if (!rst) assume (input_legal && kind_legal);

  // Track the open high row, as lane_engine_proof.sv does
  logic       high_input;
  logic       high_input_late;
  logic       row_open;
  logic [8:0] row_column;

  lane_order u_order (
    .clk (clk), .rst (rst), .valid (in_valid), .band (in_band), .col (in_col), .last (in_last),
    .high (high_input), .high_late (high_input_late), .open (row_open), .column (row_column)
  );

  // Probe the start delay, the pass arms and the input register, connected by name after flattening
  logic        start_pending;
  logic [4:0]  start_count;
  logic        arm_fill;
  logic        arm_pass;
  logic        stage0_valid;
  logic [12:0] engine_row_position;

  // Count the quiet cycles and the cycles since an arm with the same code as lane_engine_proof.sv
  logic        started;
  logic [8:0]  quiet;
  logic [8:0]  since_arm;
  logic [10:0] row_held;

  always_ff @(posedge clk) started <= !rst && (started || stripe_start);

  always_ff @(posedge clk) begin
    if (rst || high_input || row_open || stripe_start || start_pending) begin
      quiet <= 9'd0;
    end else if (quiet != 9'h1ff) begin
      quiet <= quiet + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !started || stripe_start || start_pending || arm_fill || arm_pass) begin
      since_arm <= 9'd0;
    end else if (since_arm != 9'h1ff) begin
      since_arm <= since_arm + 9'd1;
    end
    if (high_input) begin
      row_held <= in_row;
    end
  end

  // Prove what the inverted_* tasks of lane_engine.sby assume about the input
  localparam int GAP = 128;
  localparam int SPACING = 256;

  always @(posedge clk) if (!rst) begin
    if (stripe_start) assert ((!started || quiet >= 9'd256) && !in_valid && !stage0_valid);
    if (in_valid && (!high_input || !row_open)) assert (quiet >= 9'(GAP) && since_arm >= 9'(SPACING));
    if (high_input && row_open) assert (in_row == row_held);
    if (stripe_start) assert (!row_open && !high_input && !high_input_late);
    if (!started) assert (!in_valid);
  end

  // Check the margins that the line period leaves
  always @(posedge clk) if (!rst) begin
    if (in_valid && (!high_input || !row_open)) assert (quiet >= 9'd191 && since_arm >= 9'd318);
    if (stripe_start && started) assert (quiet >= 9'd267);
  end

`ifndef EARLY_ROWS
  // Tie the counts to the rows since the last stripe start
  logic        row_since_start;
  logic [9:0]  after_fill;

  function automatic logic at_least(input [8:0] count, input int bound);
    at_least = count == 9'h1ff || 32'(count) >= bound;
  endfunction

  assign row_since_start = input_started && (input_open || input_since_open < input_since_start
                                              || input_since_close < input_since_start);
  assign after_fill = (input_since_start >= 10'd16) ? input_since_start - 10'd16 : 10'd0;

  always @(posedge clk) if (!rst) begin
    assert (started == input_started && row_open == (input_open && kind_high));
    if (input_open) assert (input_since_open < 10'd512 && input_since_close > input_since_open);
    if (!input_open) assert (input_since_open >= input_since_close);
    if (!started) assert (!start_pending && !input_open && input_since_open == 10'h3ff);
    if (started) assert (start_pending == (input_since_start < 10'd16));
    if (start_pending) assert (start_count == 5'd15 - 5'(input_since_start));
    if (input_open && kind_high) assert (row_held == kind_row && quiet == 9'd0);

    // no row yet in this stripe
    if (started && !row_since_start) begin
      assert (!input_open && at_least(quiet, 32'(after_fill)) && at_least(since_arm, 32'(after_fill)));
    end

    // a high row arms a pass only with its first value
    if (row_since_start && kind_high && (input_open ? input_since_open >= 10'd1 : input_since_close == 10'd0))
      assert (engine_row_position != 13'(kind_row) << 2);
    if (row_since_start && kind_high && input_since_open >= 10'd1)
      assert (at_least(since_arm, 32'(input_since_open) - 1));
    if (row_since_start && kind_high && !input_open) assert (at_least(quiet, 32'(input_since_close)));

    // a low row arms nothing and follows the last high value by the row gap
    if (row_since_start && !kind_high)
      assert (at_least(quiet, 32'(input_since_open) + 192) && at_least(since_arm, 32'(input_since_open) + 318));
  end
`endif

endmodule
