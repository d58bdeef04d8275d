// Level-two lane engine mutant proof harness

module lane_engine_proof (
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

  // The lane is read with LEVEL set to 2, and its gain table arrives as one packed vector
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

  // Start in reset
  initial assume (rst);

  // Track the open high row of the input stream
  logic       high_input;
  logic       high_input_late;
  logic       row_open;
  logic [8:0] row_column;

  lane_order u_order (
    .clk (clk), .rst (rst), .valid (in_valid), .band (in_band), .col (in_col), .last (in_last),
    .high (high_input), .high_late (high_input_late), .open (row_open), .column (row_column)
  );

  // Feed the high bands of a row in column order, end each high row with its last value, and change the
  // descriptor only with a stripe start between rows or with a reset. A stripe start also waits until the
  // input register holds no high value, because the lane skips the pass update in that cycle.
`ifndef FREE_ORDER
  always @(posedge clk) if (!rst) begin
    if (high_input && row_open) assume (in_col >= row_column);
    if (stripe_start) assume (!row_open && !high_input && !high_input_late);
    if (!stripe_start && !$past(rst)) assume (desc_x_offset == $past(desc_x_offset) && desc_width == $past(desc_width));
  end
`endif

  // Probe the engine, connected by name after flattening
  logic               engine_active;
  logic [1:0]         engine_tap;
  logic               engine_issue;
  logic               engine_term_valid;
  logic [1:0]         engine_term_tap;
  logic signed [17:0] engine_term;
  logic signed [19:0] engine_sum;

  // Relate the lane's pass to the open row, one stage behind the input register
  logic        pass_done;
  logic [3:0]  pass_column;
  logic [5:0]  stripe_phase;
  logic        row_open_late;
  logic [8:0]  row_column_late;
  logic [11:0] late_position;
  logic [3:0]  late_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_open_late <= 1'b0;
      row_column_late <= 9'd0;
    end else begin
      row_open_late <= row_open;
      row_column_late <= row_column;
    end
  end

  always_comb begin
    late_position = 12'(stripe_phase) + (12'(row_column_late) << 2);
    late_index = (late_position[11:6] > 6'd8) ? 4'd8 : late_position[9:6];
  end

`ifdef PASS_INVARIANT
  always @(posedge clk) if (!rst && !pass_done) assert (row_open_late && pass_column == late_index);
`endif

  // The engine never waits inside a column
`ifdef STALL_FREE_PROVED
  always @(posedge clk) if (!rst && engine_active && engine_tap != 2'd0) assume (engine_issue);
`else
  always @(posedge clk) if (!rst && engine_active && engine_tap != 2'd0) assert (engine_issue);
`endif

`ifdef STALL_FREE_PROVED
  // Rebuild the column sum of mutant 110, which loads on every cycle
  logic signed [19:0] mutant_sum;

  always_ff @(posedge clk) begin
`ifdef WRONG_RELOAD
    mutant_sum <= (engine_term_tap == 2'd1) ? 20'(engine_term) : mutant_sum + 20'(engine_term);
`else
    mutant_sum <= (engine_term_tap == 2'd0) ? 20'(engine_term) : mutant_sum + 20'(engine_term);
`endif
  end

  // Every valid term that adds to the sum finds the same sum in the mutant
  always @(posedge clk) if (!rst && engine_term_valid && engine_term_tap != 2'd0) assert (mutant_sum == engine_sum);
`endif

`ifdef GRID_VALID_AT_1
  // Hold a reset for two cycles at least, and start stripes only while the engine rests, so that no tap
  // is left behind
  logic reset_late;

  always_ff @(posedge clk) reset_late <= rst;

  always @(posedge clk) if (reset_late && !$past(reset_late)) assume (rst);
`ifndef STRIPE_WHILE_ACTIVE
  always @(posedge clk) if (!rst && stripe_start) assume (!engine_active);
  always @(posedge clk) if (!rst && !engine_active) assert (engine_tap == 2'd0);
`endif

  // Rebuild the term valid and column sum of mutant 106, whose product valid ignores the grid valid
  logic               mutant_product_valid;
  logic               mutant_term_valid;
  logic signed [19:0] mutant_valid_sum;

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      mutant_product_valid <= 1'b0;
      mutant_term_valid <= 1'b0;
    end else begin
      mutant_product_valid <= 1'b1;
      mutant_term_valid <= mutant_product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mutant_term_valid) begin
      mutant_valid_sum <= (engine_term_tap == 2'd0) ? 20'(engine_term) : mutant_valid_sum + 20'(engine_term);
    end
  end

  // The mutant writes a column value exactly where the lane does, and from the same sum
  always @(posedge clk) if (!rst) begin
    if (engine_term_valid) assert (mutant_term_valid);
    if (mutant_term_valid && engine_term_tap == 2'd3) assert (engine_term_valid);
    if (engine_term_valid && engine_term_tap != 2'd0) assert (mutant_valid_sum == engine_sum);
  end
`endif

endmodule
