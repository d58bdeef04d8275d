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
`elsif REBUILD_CHECK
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

`ifdef INVERTED_ACTIVE
  // Probe the window, the weights, the column values and the engine pipeline
  logic [767:0]       window;
  logic [43:0]        engine_weight;
  logic [191:0]       column_value;
  logic               arm_fill;
  logic               arm_pass;
  logic               refill;
  logic               engine_grid_valid;
  logic [3:0]         engine_grid_column;
  logic [1:0]         engine_grid_tap;
  logic [15:0]        engine_grid;
  logic [10:0]        engine_grid_weight;
  logic               engine_product_valid;
  logic [3:0]         engine_product_column;
  logic [1:0]         engine_product_tap;
  logic [21:0]        engine_product_high;
  logic [20:0]        engine_product_low;
  logic [3:0]         engine_term_column;
`ifndef ENGINE_RESTS
  logic [3:0]         window_columns;
  logic [3:0]         engine_column;
  logic [11:0]        window_loaded;
`endif

  function automatic [15:0] window_word(input [767:0] words, input [3:0] column, input [1:0] tap);
    window_word = (column < 4'd12) ? 16'(words >> (16 * (47 - (4 * column + tap)))) : 16'd0;
  endfunction

  function automatic [10:0] weight_word(input [43:0] weights, input [1:0] tap);
    weight_word = 11'(weights >> (11 * (3 - tap)));
  endfunction

  function automatic [15:0] value_word(input [191:0] values, input [3:0] column);
    value_word = 16'(values >> (16 * (11 - column)));
  endfunction

  function automatic signed [17:0] term_of(input [21:0] high, input [20:0] low, input [1:0] tap);
    logic [27:0] rounded;
    logic [27:0] negated;
    rounded = ({6'd0, high} << 5) + {7'd0, low} + 28'd512;
    negated = 28'd512 - ({6'd0, high} << 5) - {7'd0, low};
    term_of = (tap == 2'd0 || tap == 2'd3) ? 18'($signed(negated) >>> 10) : 18'(rounded >> 10);
  endfunction

  function automatic signed [15:0] saturated(input signed [19:0] total);
    if (total > 20'sd32767) saturated = 16'sd32767;
    else if (total < -20'sd32768) saturated = -16'sd32768;
    else saturated = 16'(total);
  endfunction

  // Rebuild the engine of mutant 93. Every reader of its engine_active register, the hold path included,
  // sees the inverted value, so the register toggles while it holds and the engine issues every other cycle.
  logic        inverted_state;
  logic        inverted_active;
  logic [3:0]  inverted_column;
  logic [1:0]  inverted_tap;
  logic        inverted_issue;

  always_comb begin
    inverted_active = !inverted_state;
    inverted_issue = inverted_active && inverted_column < 4'd12 && window_loaded[inverted_column]
                     && (pass_done || pass_column > inverted_column);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inverted_state <= 1'b0;
      inverted_column <= 4'd0;
      inverted_tap <= 2'd0;
    end else if (stripe_start) begin
      inverted_state <= 1'b0;
    end else if (arm_fill || arm_pass) begin
      inverted_state <= 1'b1;
      inverted_column <= 4'd0;
      inverted_tap <= 2'd0;
    end else begin
      inverted_state <= inverted_active;
      if (inverted_issue) begin
        inverted_tap <= inverted_tap + 2'd1;
        if (inverted_tap == 2'd3) begin
          inverted_state <= inverted_column != window_columns - 4'd1;
          inverted_column <= inverted_column + 4'd1;
        end
      end
    end
  end

  // Carry its taps through the same three stages into its own column values
  logic               inverted_grid_valid;
  logic [3:0]         inverted_grid_column;
  logic [1:0]         inverted_grid_tap;
  logic [15:0]        inverted_grid;
  logic [10:0]        inverted_grid_weight;
  logic               inverted_product_valid;
  logic [3:0]         inverted_product_column;
  logic [1:0]         inverted_product_tap;
  logic [21:0]        inverted_product_high;
  logic [20:0]        inverted_product_low;
  logic               inverted_term_valid;
  logic [3:0]         inverted_term_column;
  logic [1:0]         inverted_term_tap;
  logic signed [17:0] inverted_term;
  logic signed [19:0] inverted_sum;
  logic signed [19:0] inverted_total;
  logic [191:0]       inverted_value;

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      inverted_grid_valid <= 1'b0;
      inverted_product_valid <= 1'b0;
      inverted_term_valid <= 1'b0;
    end else begin
      inverted_grid_valid <= inverted_issue;
      inverted_product_valid <= inverted_grid_valid;
      inverted_term_valid <= inverted_product_valid;
    end
  end

  assign inverted_total = (inverted_term_tap == 2'd0) ? 20'(inverted_term) : inverted_sum + 20'(inverted_term);

  always_ff @(posedge clk) begin
    inverted_grid_column <= inverted_column;
    inverted_grid_tap <= inverted_tap;
    inverted_grid <= window_word(window, inverted_column, inverted_tap);
    inverted_grid_weight <= weight_word(engine_weight, inverted_tap);
    inverted_product_column <= inverted_grid_column;
    inverted_product_tap <= inverted_grid_tap;
    inverted_product_high <= inverted_grid * inverted_grid_weight[10:5];
    inverted_product_low <= inverted_grid * inverted_grid_weight[4:0];
    inverted_term_column <= inverted_product_column;
    inverted_term_tap <= inverted_product_tap;
    inverted_term <= term_of(inverted_product_high, inverted_product_low, inverted_product_tap);
    if (inverted_term_valid) begin
      inverted_sum <= inverted_total;
    end
    if (inverted_term_valid && inverted_term_tap == 2'd3 && inverted_term_column < 4'd12) begin
      inverted_value[16 * (11 - inverted_term_column) +: 16] <= saturated(inverted_total);
    end
  end

`ifdef REBUILD_CHECK
  // The rebuilt engine follows the lane's own engine in every cycle
  always @(posedge clk) begin
    assert (inverted_active == engine_active && inverted_column == engine_column && inverted_tap == engine_tap);
    assert (inverted_grid_valid == engine_grid_valid && inverted_grid_column == engine_grid_column
            && inverted_grid_tap == engine_grid_tap && inverted_grid == engine_grid
            && inverted_grid_weight == engine_grid_weight);
    assert (inverted_product_valid == engine_product_valid && inverted_product_column == engine_product_column
            && inverted_product_tap == engine_product_tap && inverted_product_high == engine_product_high
            && inverted_product_low == engine_product_low);
    assert (inverted_term_valid == engine_term_valid && inverted_term_column == engine_term_column
            && inverted_term_tap == engine_term_tap && inverted_term == engine_term && inverted_sum == engine_sum);
    assert (inverted_value == column_value);
  end
`else
  // Probe the values that read the column values
  logic [21:0] stage0_coefficient;
  logic        stage0_valid;
  logic [3:0]  window_index;
  logic [8:0]  stage0_col;
  logic [10:0] stage0_row;
  logic        reading;

  assign reading = stage0_valid && stage0_coefficient[5:4] != 2'd3;

  // Open a lane-two row, or pass a low value, only 128 cycles after the last high value and 256 cycles
  // after the last pass was armed. The line period rule gives the rows far more than that.
`ifdef SHORT_GAP
  localparam int GAP = 16;
  localparam int SPACING = 16;
`else
  localparam int GAP = 128;
  localparam int SPACING = 256;
`endif
  logic [8:0]  since_arm;
  logic [10:0] row_held;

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

  always @(posedge clk) if (!rst) begin
    if (stripe_start) assume (!started || quiet >= 9'd256);
    if (in_valid && (!high_input || !row_open)) assume (quiet >= 9'(GAP) && since_arm >= 9'(SPACING));
    if (high_input && row_open) assume (in_row == row_held);
    if (in_valid) assume (desc_width[3:0] == 4'd0 && 12'(in_col) * 12'd4 < 12'(desc_width));
  end

  // Count the columns each engine has written since the pass was armed
  logic [3:0]  original_written;
  logic [3:0]  inverted_written;
  logic [3:0]  original_next;
  logic [3:0]  inverted_next;
  logic [11:0] stale;

  always_comb begin
    original_next = original_written + 4'(engine_term_valid && engine_term_tap == 2'd3);
    inverted_next = inverted_written + 4'(inverted_term_valid && inverted_term_tap == 2'd3);
  end

  // Note whether the open high row armed the pass
  logic row_armed;

  always_ff @(posedge clk) row_armed <= !rst && (arm_pass || (row_armed && row_open));

  // Note when the mutant has finished the fill of a stripe
  logic filled;

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      filled <= 1'b0;
    end else if (!start_pending && inverted_next == window_columns) begin
      filled <= 1'b1;
    end
  end

  // Mark the columns that a reset or an arm leaves written by the lane but not by the mutant
  always_ff @(posedge clk) begin
    for (int column = 0; column < 12; column++) begin
      if (rst || arm_fill || arm_pass) begin
        stale[column] <= stale[column] && !(inverted_next > 4'(column))
                         || (4'(column) >= inverted_next && 4'(column) < original_next);
      end else if (inverted_term_valid && inverted_term_tap == 2'd3 && inverted_term_column == 4'(column)) begin
        stale[column] <= 1'b0;
      end
    end
    if (rst || arm_fill || arm_pass) begin
      original_written <= 4'd0;
      inverted_written <= 4'd0;
    end else begin
      original_written <= original_next;
      inverted_written <= inverted_next;
    end
  end

  // Sum the terms of a column from the window and weights as they are now
  function automatic signed [17:0] window_term(input [767:0] words, input [43:0] weights, input [3:0] column,
                                               input [1:0] tap);
    logic [15:0] grid;
    logic [10:0] weight;
    grid = window_word(words, column, tap);
    weight = weight_word(weights, tap);
    window_term = term_of(grid * weight[10:5], grid * weight[4:0], tap);
  endfunction

  function automatic signed [19:0] window_sum(input [767:0] words, input [43:0] weights, input [3:0] column,
                                              input [2:0] taps);
    window_sum = 20'sd0;
    for (int tap = 0; tap < 4; tap++) begin
      if (3'(tap) < taps) window_sum = window_sum + 20'(window_term(words, weights, column, 2'(tap)));
    end
  endfunction

  // Track the position of the last term each engine summed
  logic [5:0] original_summed;
  logic [5:0] inverted_summed;

  always_ff @(posedge clk) begin
    if (engine_term_valid) original_summed <= {engine_term_column, engine_term_tap};
    if (inverted_term_valid) inverted_summed <= {inverted_term_column, inverted_term_tap};
  end

  // Derive the stripe constants as the lane does
  logic signed [12:0] expected_origin;
  logic [5:0]         expected_phase;
  logic [10:0]        expected_extent;
  logic [10:0]        expected_reach;
  logic [3:0]         expected_columns;

  always_comb begin
    expected_origin = $signed({1'b0, desc_x_offset}) - 13'sd32;
    expected_phase = expected_origin[5:0];
    expected_extent = 11'(expected_phase) + 11'(desc_width);
    expected_reach = (expected_extent < 11'd4) ? 11'd0 : expected_extent - 11'd4;
    expected_columns = (expected_reach[10:6] > 5'd8) ? 4'd12 : expected_reach[9:6] + 4'd4;
  end

  // A column is open while the next tap to reach the sum adds to it
  logic original_open;
  logic inverted_open;

  always_comb begin
    original_open = engine_term_valid ? engine_term_tap != 2'd0 : engine_product_valid ? engine_product_tap != 2'd0
                    : engine_grid_valid ? engine_grid_tap != 2'd0 : engine_tap != 2'd0;
    inverted_open = inverted_term_valid ? inverted_term_tap != 2'd0 : inverted_product_valid ? inverted_product_tap != 2'd0
                    : inverted_grid_valid ? inverted_grid_tap != 2'd0 : inverted_tap != 2'd0;
  end

  // Bound the fetch after an arm, then the work of both engines once the fetch is done and the row closed
  localparam int FETCH_BOUND = 124;
  logic [12:0] engine_row_position;
  logic        inverted_busy;
  logic        original_busy;
  logic [6:0]  inverted_left;
  logic [6:0]  original_left;
  logic        settled;
  logic [8:0]  unblocked;

  always_comb begin
    inverted_busy = {inverted_column, inverted_tap} < {window_columns, 2'd0};
    original_busy = {engine_column, engine_tap} < {window_columns, 2'd0};
    inverted_left = 7'({window_columns, 2'd0}) - 7'({inverted_column, inverted_tap});
    original_left = 7'({window_columns, 2'd0}) - 7'({engine_column, engine_tap});
    settled = quiet >= 9'd3 && since_arm >= 9'(FETCH_BOUND);
    unblocked = (quiet - 9'd3 < since_arm - 9'(FETCH_BOUND)) ? quiet - 9'd3 : since_arm - 9'(FETCH_BOUND);
  end

  // Hold the invariants in reset cycles too, since the reset edge marks the stale columns
  always @(posedge clk) begin
    // arm only on the first high value of a row
    if (row_open) assert (13'(row_held) << 2 != engine_row_position);
    if (stage0_valid && (stage0_coefficient[5:4] == 2'd1 || stage0_coefficient[5:4] == 2'd2)) begin
      assert (stage0_row == row_held);
      if (row_open_late) assert (13'(stage0_row) << 2 != engine_row_position);
    end
    if (start_pending) assert (fetch_state == 3'd0 && !response_valid && !engine_active && !engine_grid_valid && !engine_product_valid && !engine_term_valid
                               && !inverted_grid_valid && !inverted_product_valid && !inverted_term_valid);
    if (!started) assert (since_arm == 9'd0);
    if (started) assert (quiet <= since_arm + 9'd1 || since_arm == 9'h1ff);
    if (started && !start_pending && fetch_left != 9'd0) assert (10'(since_arm) + 10'(fetch_left) <= 10'(FETCH_BOUND));

    // nothing loaded before the first stripe, and nothing beyond the window
    if (!started) assert (window_loaded == 12'd0 && {inverted_column, inverted_tap} == 6'd0);
    if (start_pending) assert (inverted_tap == 2'd0 && (inverted_column >= 4'd12 || !window_loaded[inverted_column]));
    for (int column = 0; column < 12; column++) begin
      if (started && !start_pending && window_loaded[column]) assert (4'(column) < window_columns);
    end

    // stripe constants of the descriptor, and columns counted by the taps in flight
    if (started && !start_pending && !rst && !stripe_start) assert (stripe_phase == expected_phase && window_columns == expected_columns);
    assert (engine_column == original_written + 4'(engine_grid_valid && engine_grid_tap == 2'd3)
            + 4'(engine_product_valid && engine_product_tap == 2'd3) + 4'(engine_term_valid && engine_term_tap == 2'd3));
    assert (inverted_column == inverted_written + 4'(inverted_grid_valid && inverted_grid_tap == 2'd3)
            + 4'(inverted_product_valid && inverted_product_tap == 2'd3) + 4'(inverted_term_valid && inverted_term_tap == 2'd3));

    // rows and reads come only after the mutant has finished the fill
    if (started && !start_pending && !inverted_busy) assert (filled);
    if (start_pending || !started) assert (!filled);
    if (row_open) assert (filled && started && !start_pending);
    if (stage0_valid && !(stage0_coefficient[5:4] != 2'd3 && stage0_coefficient[5] != stage0_coefficient[4] && row_open_late))
      assert (settled && unblocked >= 9'd101);
    if (stage0_valid && (stage0_coefficient[5:4] == 2'd1 || stage0_coefficient[5:4] == 2'd2)) assert (stage0_col == row_column);
    if (!pass_done) assert (original_written <= pass_column && engine_column <= pass_column);
    if (row_armed) assert (!pass_done);
    if (row_open && !row_armed) assert (!inverted_busy && !original_busy && inverted_written == window_columns
                                        && original_written == window_columns);
    if (stage0_valid && (stage0_coefficient[5:4] == 2'd1 || stage0_coefficient[5:4] == 2'd2) && row_open_late)
      assert (stage0_col >= row_column_late && (pass_done || window_index >= pass_column));
    for (int column = 0; column < 12; column++) begin
      if (stale[column]) assert (4'(column) >= window_columns || !filled);
    end

    // the mutant trails the lane within the same pass
    assert ({inverted_column, inverted_tap} <= {engine_column, engine_tap});
    assert (inverted_written <= original_written);
    if (started && !start_pending) begin
      assert (!inverted_busy || inverted_column < window_columns);
      assert (inverted_column <= window_columns && engine_column <= window_columns);
      if (!engine_active) assert (!original_busy);
      if (engine_active) assert (original_busy);
    end
    if (settled && inverted_busy) assert (10'(inverted_left) * 10'd2 + 10'(!inverted_active) + 10'(unblocked) <= 10'd97);
    if (settled && original_busy) assert (10'(original_left) + 10'(unblocked) <= 10'd48);
    if (settled && unblocked >= 9'd98) assert (!inverted_busy && !original_busy);
    if (settled && unblocked >= 9'd99) assert (!inverted_grid_valid && !engine_grid_valid);
    if (settled && unblocked >= 9'd100) assert (!inverted_product_valid && !engine_product_valid);
    if (settled && unblocked >= 9'd101) assert (!inverted_term_valid && !engine_term_valid);
    if (settled && unblocked >= 9'd101) assert (inverted_written == original_written);

    // written columns, counted and still loaded
    assert (original_written <= window_columns && inverted_written <= window_columns);
    for (int column = 0; column < 12; column++) begin
      if (4'(column) < original_written) assert (window_loaded[column]);
      if (stale[column]) assert (4'(column) >= inverted_written);
    end
    if (response_valid) assert (!window_loaded[response_column]);
    if (response_valid) assert (response_final ? response_column + 4'd1 == fetch_column
                                               : response_column == fetch_column && fetch_state == 3'd5);
    for (int column = 0; column < 12; column++) begin
      if ((fetch_state != 3'd0 || response_valid) && window_loaded[column])
        assert (4'(column) + 4'(response_valid && response_final) < fetch_column);
    end

    // each stage holds the terms of the window and weights as they are now
    if (engine_grid_valid) assert (window_loaded[engine_grid_column] && engine_grid_column < 4'd12
                                   && engine_grid == window_word(window, engine_grid_column, engine_grid_tap)
                                   && engine_grid_weight == weight_word(engine_weight, engine_grid_tap));
    if (inverted_grid_valid) assert (window_loaded[inverted_grid_column] && inverted_grid_column < 4'd12
                                     && inverted_grid == window_word(window, inverted_grid_column, inverted_grid_tap)
                                     && inverted_grid_weight == weight_word(engine_weight, inverted_grid_tap));
    if (engine_product_valid) assert (window_loaded[engine_product_column] && engine_product_column < 4'd12
                                      && term_of(engine_product_high, engine_product_low, engine_product_tap)
                                         == window_term(window, engine_weight, engine_product_column, engine_product_tap));
    if (inverted_product_valid) assert (window_loaded[inverted_product_column] && inverted_product_column < 4'd12
                                        && term_of(inverted_product_high, inverted_product_low, inverted_product_tap)
                                           == window_term(window, engine_weight, inverted_product_column, inverted_product_tap));
    if (engine_term_valid) assert (window_loaded[engine_term_column] && engine_term_column < 4'd12
                                   && engine_term == window_term(window, engine_weight, engine_term_column, engine_term_tap));
    if (inverted_term_valid) assert (window_loaded[inverted_term_column] && inverted_term_column < 4'd12
                                     && inverted_term == window_term(window, engine_weight, inverted_term_column, inverted_term_tap));
    if (engine_tap != 2'd0) assert (window_loaded[engine_column] && engine_column < 4'd12);
    if (inverted_tap != 2'd0) assert (window_loaded[inverted_column] && inverted_column < 4'd12);
    if (original_open) assert (original_summed[1:0] != 2'd3 && window_loaded[original_summed[5:2]] && original_summed[5:2] < 4'd12);
    if (inverted_open) assert (inverted_summed[1:0] != 2'd3 && window_loaded[inverted_summed[5:2]] && inverted_summed[5:2] < 4'd12);
    if (original_open)
      assert (engine_sum == window_sum(window, engine_weight, original_summed[5:2], 3'(original_summed[1:0]) + 3'd1));
    if (inverted_open)
      assert (inverted_sum == window_sum(window, engine_weight, inverted_summed[5:2], 3'(inverted_summed[1:0]) + 3'd1));

    // taps of a column follow each other through the stages
    if (engine_term_valid && engine_term_tap != 2'd0) assert ({engine_term_column, engine_term_tap} == original_summed + 6'd1);
    if (inverted_term_valid && inverted_term_tap != 2'd0) assert ({inverted_term_column, inverted_term_tap} == inverted_summed + 6'd1);
    if (engine_product_valid && engine_product_tap != 2'd0)
      assert ({engine_product_column, engine_product_tap} == (engine_term_valid ? {engine_term_column, engine_term_tap} : original_summed) + 6'd1);
    if (inverted_product_valid && inverted_product_tap != 2'd0)
      assert ({inverted_product_column, inverted_product_tap} == (inverted_term_valid ? {inverted_term_column, inverted_term_tap} : inverted_summed) + 6'd1);

    if (engine_grid_valid && engine_grid_tap != 2'd0)
      assert ({engine_grid_column, engine_grid_tap} == (engine_product_valid ? {engine_product_column, engine_product_tap}
              : engine_term_valid ? {engine_term_column, engine_term_tap} : original_summed) + 6'd1);
    if (inverted_grid_valid && inverted_grid_tap != 2'd0)
      assert ({inverted_grid_column, inverted_grid_tap} == (inverted_product_valid ? {inverted_product_column, inverted_product_tap}
              : inverted_term_valid ? {inverted_term_column, inverted_term_tap} : inverted_summed) + 6'd1);
    if (engine_tap != 2'd0)
      assert ({engine_column, engine_tap} == (engine_grid_valid ? {engine_grid_column, engine_grid_tap}
              : engine_product_valid ? {engine_product_column, engine_product_tap}
              : engine_term_valid ? {engine_term_column, engine_term_tap} : original_summed) + 6'd1);
    if (inverted_tap != 2'd0)
      assert ({inverted_column, inverted_tap} == (inverted_grid_valid ? {inverted_grid_column, inverted_grid_tap}
              : inverted_product_valid ? {inverted_product_column, inverted_product_tap}
              : inverted_term_valid ? {inverted_term_column, inverted_term_tap} : inverted_summed) + 6'd1);

    // the last tap of a column writes the next column of the count
    if (engine_term_valid && engine_term_tap == 2'd3) assert (engine_term_column == original_written);
    if (engine_product_valid && engine_product_tap == 2'd3)
      assert (engine_product_column == original_written + 4'(engine_term_valid && engine_term_tap == 2'd3));
    if (engine_grid_valid && engine_grid_tap == 2'd3)
      assert (engine_grid_column == original_written + 4'(engine_term_valid && engine_term_tap == 2'd3)
              + 4'(engine_product_valid && engine_product_tap == 2'd3));
    if (inverted_term_valid && inverted_term_tap == 2'd3) assert (inverted_term_column == inverted_written);
    if (inverted_product_valid && inverted_product_tap == 2'd3)
      assert (inverted_product_column == inverted_written + 4'(inverted_term_valid && inverted_term_tap == 2'd3));
    if (inverted_grid_valid && inverted_grid_tap == 2'd3)
      assert (inverted_grid_column == inverted_written + 4'(inverted_term_valid && inverted_term_tap == 2'd3)
              + 4'(inverted_product_valid && inverted_product_tap == 2'd3));

    // column values of the current pass
    for (int column = 0; column < 12; column++) begin
      if (4'(column) < original_written)
        assert (value_word(column_value, 4'(column)) == saturated(window_sum(window, engine_weight, 4'(column), 3'd4)));
      if (4'(column) < inverted_written)
        assert (value_word(inverted_value, 4'(column)) == saturated(window_sum(window, engine_weight, 4'(column), 3'd4)));
      if (4'(column) >= original_written && !stale[column])
        assert (value_word(inverted_value, 4'(column)) == value_word(column_value, 4'(column)));
    end
  end

  // Every value that reads the column values finds the same four in the lane and in the mutant
  always @(posedge clk) if (!rst && reading) begin
    for (int tap = 0; tap < 4; tap++) begin
      assert (value_word(inverted_value, window_index + 4'(tap)) == value_word(column_value, window_index + 4'(tap)));
    end
  end
`endif
`endif

endmodule
