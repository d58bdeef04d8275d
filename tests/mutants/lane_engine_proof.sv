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

`ifdef QUIET_ENGINE
  // Grant a fetch in its third cycle at the latest, as the grid unit does behind lane one
  logic       fetch_req;
  logic [1:0] waiting;

  always_ff @(posedge clk) begin
    if (rst || !fetch_req || fetch_grant) begin
      waiting <= 2'd0;
    end else begin
      waiting <= waiting + 2'd1;
    end
  end

`ifndef FREE_GRANT
  always @(posedge clk) if (!rst && fetch_req && waiting == 2'd2) assume (fetch_grant);
`endif

  // Feed no value between a reset and the next stripe start
  logic started;

  always_ff @(posedge clk) started <= !rst && (started || stripe_start);

  always @(posedge clk) if (!rst && !started) assume (!in_valid);

  // Count the cycles since the last high value, open row or stripe start
  logic       start_pending;
  logic [8:0] quiet;

  always_ff @(posedge clk) begin
    if (rst || high_input || row_open || stripe_start || start_pending) begin
      quiet <= 9'd0;
    end else if (quiet != 9'h1ff) begin
      quiet <= quiet + 9'd1;
    end
  end
`endif

`ifdef ENGINE_RESTS
  // Bound the work left to the fetch, ten cycles a column with its response, and to the engine, four
  logic [2:0]  fetch_state;
  logic [3:0]  fetch_column;
  logic [3:0]  window_columns;
  logic [3:0]  engine_column;
  logic [11:0] window_loaded;
  logic        response_valid;
  logic        response_final;
  logic [3:0]  response_column;
  logic [3:0]  fetch_step;
  logic [8:0]  fetch_left;
  logic [8:0]  engine_left;

  always_comb begin
    case (fetch_state)
      3'd1: fetch_step = 4'd10;
      3'd2: fetch_step = 4'd9;
      3'd3: fetch_step = 4'd8;
      3'd4: fetch_step = 4'd7 - 4'(waiting);
      3'd5: fetch_step = 4'd4 - 4'(waiting);
      default: fetch_step = 4'd0;
    endcase
    if (fetch_state == 3'd0) begin
      fetch_left = 9'(response_valid);
    end else begin
      fetch_left = 9'd10 * 9'(window_columns - 4'd1 - fetch_column) + 9'(fetch_step);
    end
    engine_left = 9'd4 * 9'(window_columns - engine_column) - 9'(engine_tap);
  end

  // Quiet cycles and work left add up to 176 at most while the engine runs, because every quiet cycle
  // takes at least one cycle off the fetch or the engine. The invariants below make that inductive.
  always @(posedge clk) if (!rst) begin
    if (quiet >= 9'd176) assert (!engine_active);
    if (engine_active && quiet != 9'd0) assert (10'(quiet) + 10'(fetch_left) + 10'(engine_left) <= 10'd176);
`ifndef FREE_GRANT
    assert (window_columns >= 4'd4 && window_columns <= 4'd12);
    if (!started) assert (!engine_active && !start_pending && fetch_state == 3'd0);
    if (engine_active) assert (engine_column < window_columns);
    if (fetch_state != 3'd0) assert (fetch_column < window_columns && fetch_state <= 3'd5);
    assert (fetch_req == (fetch_state == 3'd4 || fetch_state == 3'd5));
    if (fetch_req) assert (waiting <= 2'd2);
    for (int column = 0; column < 12; column++) begin
      if (started && !start_pending && 4'(column) < window_columns
          && (fetch_state == 3'd0 || 4'(column) < fetch_column)
          && !(response_valid && response_final && response_column == 4'(column))) begin
        assert (window_loaded[column]);
      end
    end
`endif
  end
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
  // Hold a reset for two cycles at least and start a stripe only after 256 quiet cycles, so that the engine
  // rests and leaves no tap behind. The interface asks four cycles of reset, and the stripe timing gives
  // the quiet cycles. The engine rests after 176 quiet cycles, as task engine_rests proves.
  logic reset_late;

  always_ff @(posedge clk) reset_late <= rst;

  always @(posedge clk) if (reset_late && !$past(reset_late)) assume (rst);
  always @(posedge clk) if (!rst) assume ((quiet < 9'd176 && started) || !engine_active);
`ifndef STRIPE_WHILE_ACTIVE
  always @(posedge clk) if (!rst && stripe_start) assume (!started || quiet >= 9'd256);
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
