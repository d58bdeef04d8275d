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
  // Rebuild the column sum of mutant 111, which loads on every cycle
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

  // Rebuild the term valid and column sum of mutant 107, whose product valid ignores the grid valid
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

  // Assert or assume each group of invariants, as the task needs
`ifdef CONTROL_PROVED
`define CONTROL(check) assume (check)
`else
`define CONTROL(check) assert (check)
`endif
`ifdef LANE_VALUES
`define LANE_DATA(check) assert (check)
`define MUTANT_DATA(check) begin end
`define MATCH(check) begin end
`elsif MUTANT_VALUES
`define LANE_DATA(check) begin end
`define MUTANT_DATA(check) assert (check)
`define MATCH(check) begin end
`elsif VALUES_PROVED
`define LANE_DATA(check) begin end
`define MUTANT_DATA(check) begin end
`define MATCH(check) assert (check)
`else
`define LANE_DATA(check) assert (check)
`define MUTANT_DATA(check) assert (check)
`define MATCH(check) assert (check)
`endif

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

  // Rebuild the engine of mutant 94. Every reader of its engine_active register, the hold path included,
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
    inverted_product_high <= 22'(inverted_grid) * 22'(inverted_grid_weight[10:5]);
    inverted_product_low <= 21'(inverted_grid) * 21'(inverted_grid_weight[4:0]);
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
  logic [4:0]  start_count;
  logic signed [19:0] engine_total;
  logic [8:0]  stage0_col;
  logic [10:0] stage0_row;
  logic        reading;

  assign reading = stage0_valid && stage0_coefficient[5:4] != 2'd3;

  // Follow one window column, chosen freely, so that the solver carries the values of one column and not twelve
  (* anyconst *) logic [3:0] watched;

  always @(posedge clk) assume (watched < 4'd12);

  // Open a lane-two row, or pass a low value, only 128 cycles after the last high value and 256 cycles
  // after the last pass was armed. A stripe start also finds no value in the lane's input or input register.
  // Task lane_input of lane_gaps.sby proves these from the stripe control on, with 191 and 318 cycles, and
  // task level_two_gaps of lift_rows.sby the width and columns of the input.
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
    if (stripe_start) assume ((!started || quiet >= 9'd256) && !in_valid && !stage0_valid);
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

  // Select the watched column once, so that the checks below share one multiplexer
  logic [63:0] watched_rows;
  logic [15:0] watched_value;
  logic [15:0] watched_mutant_value;

  always_comb begin
    watched_rows = 64'd0;
    watched_value = 16'd0;
    watched_mutant_value = 16'd0;
    for (int column = 0; column < 12; column++) begin
      if (watched == 4'(column)) begin
        watched_rows = window[64 * (11 - column) +: 64];
        watched_value = column_value[16 * (11 - column) +: 16];
        watched_mutant_value = inverted_value[16 * (11 - column) +: 16];
      end
    end
  end

  // Check the data only while the watched column holds the frozen rows and weights, free constants that can
  // equal any state of the lane. Their products are free constants too, tied by the assumption below to every
  // product an engine forms from the same factors. Each check then names one fixed sum in every cycle, and the
  // solver never has to show that two multipliers agree on equal inputs. The proof holds for every choice of
  // the constants, so it holds for the true products.
  (* anyconst *) logic [63:0] frozen_rows;
  (* anyconst *) logic [43:0] frozen_weights;
  (* anyconst *) logic [87:0] frozen_highs;
  (* anyconst *) logic [83:0] frozen_lows;
  logic                       frozen;
  logic [15:0]                frozen_grid [4];
  logic [10:0]                frozen_weight [4];
  logic [21:0]                frozen_high [4];
  logic [20:0]                frozen_low [4];
  logic signed [17:0]         frozen_term [4];
  logic signed [19:0]         frozen_sum [5];

  assign frozen = watched_rows == frozen_rows && engine_weight == frozen_weights;

  always_comb begin
    frozen_sum[0] = 20'sd0;
    for (int tap = 0; tap < 4; tap++) begin
      frozen_grid[tap] = 16'(frozen_rows >> (16 * (3 - tap)));
      frozen_weight[tap] = weight_word(frozen_weights, 2'(tap));
      frozen_high[tap] = 22'(frozen_highs >> (22 * (3 - tap)));
      frozen_low[tap] = 21'(frozen_lows >> (21 * (3 - tap)));
      frozen_term[tap] = term_of(frozen_high[tap], frozen_low[tap], 2'(tap));
      frozen_sum[tap + 1] = frozen_sum[tap] + 20'(frozen_term[tap]);
    end
`ifdef WRONG_SUM
    frozen_sum[4] = frozen_sum[3];
`endif
  end

`ifdef WRONG_SUM
  // Feed one fixed grid word, so that the bounded check of the control stays quick
  always @(posedge clk) assume (fetch_data == {8{16'h4000}});
`endif

  // Give every product of the frozen factors the frozen product
  always @(posedge clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      if (engine_grid == frozen_grid[tap] && engine_grid_weight == frozen_weight[tap])
        assume (22'(engine_grid) * 22'(engine_grid_weight[10:5]) == frozen_high[tap]
                && 21'(engine_grid) * 21'(engine_grid_weight[4:0]) == frozen_low[tap]);
      if (inverted_grid == frozen_grid[tap] && inverted_grid_weight == frozen_weight[tap])
        assume (22'(inverted_grid) * 22'(inverted_grid_weight[10:5]) == frozen_high[tap]
                && 21'(inverted_grid) * 21'(inverted_grid_weight[4:0]) == frozen_low[tap]);
    end
  end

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
    settled = since_arm >= 9'(FETCH_BOUND);
    unblocked = (released < since_arm - 9'(FETCH_BOUND)) ? released : since_arm - 9'(FETCH_BOUND);
  end

  // Count the cycles since the open pass last held the engines back
  logic [8:0] released;

  always_ff @(posedge clk) begin
    if (rst || !started || stripe_start || start_pending || arm_fill || arm_pass || !pass_done) begin
      released <= 9'd0;
    end else if (released != 9'h1ff) begin
      released <= released + 9'd1;
    end
  end

`ifndef SHORT_GAP
  // Hold the invariants in reset cycles too, since the reset edge marks the stale columns
  always @(posedge clk) begin
    // arm only on the first high value of a row
    if (row_open && !arm_pass) `CONTROL (13'(row_held) << 2 != engine_row_position);
    if (stage0_valid && (stage0_coefficient[5:4] == 2'd1 || stage0_coefficient[5:4] == 2'd2)) begin
      `CONTROL (stage0_row == row_held);
      if (row_open_late) `CONTROL (13'(stage0_row) << 2 != engine_row_position);
    end
    if (start_pending) `CONTROL (fetch_state == 3'd0 && !response_valid && !engine_active && !engine_grid_valid && !engine_product_valid && !engine_term_valid
                               && !inverted_grid_valid && !inverted_product_valid && !inverted_term_valid);
    if (!started) `CONTROL (since_arm == 9'd0 && released == 9'd0 && !row_open && !row_open_late && !stage0_valid);
    if (!started && !rst) `CONTROL (pass_done);
    `CONTROL (released <= since_arm);
    if (started && !start_pending)
      `CONTROL (fetch_column <= window_columns && (!response_valid || response_column < window_columns));
    if (start_pending) `CONTROL (since_arm == 9'd0 && released == 9'd0 && quiet == 9'd0 && pass_done && !row_open && !row_open_late
                               && !stage0_valid && !high_input_late);
    if (row_open_late || high_input_late) `CONTROL (quiet == 9'd0);
    `CONTROL (high_input_late == (stage0_valid && (stage0_coefficient[5:4] == 2'd1 || stage0_coefficient[5:4] == 2'd2)));
    if (high_input_late) `CONTROL (row_open == !stage0_coefficient[1]);
    if (!high_input_late) `CONTROL (row_column_late == row_column && row_open_late == row_open);
    if (started && !start_pending) `CONTROL (10'(released) + 10'd1 >= 10'((quiet < since_arm) ? quiet : since_arm));
    if (started) `CONTROL (quiet <= since_arm + 9'd1 || since_arm == 9'h1ff);
    if (started && !start_pending && fetch_left != 9'd0)
      `CONTROL (10'(since_arm) + 10'(fetch_left) <= 10'(FETCH_BOUND));

    // nothing loaded before the first stripe, and nothing beyond the window
    if (!started) `CONTROL (window_loaded == 12'd0 && {inverted_column, inverted_tap} == 6'd0 && !response_valid);
    if (start_pending) `CONTROL (inverted_tap == 2'd0 && (inverted_column >= 4'd12 || !window_loaded[inverted_column]));
    for (int column = 0; column < 12; column++) begin
      if (started && !start_pending && window_loaded[column]) `CONTROL (4'(column) < window_columns);
    end

    // stripe constants of the descriptor, and columns counted by the taps in flight
    if (started && !start_pending && !rst && !stripe_start)
      `CONTROL (stripe_phase == expected_phase && window_columns == expected_columns);
    if (start_pending) `CONTROL (start_count <= 5'd15);
    if (started && start_pending && !rst && !stripe_start)
      `CONTROL (stripe_phase == expected_phase && (start_count == 5'd15 || window_columns == expected_columns));
    `CONTROL (engine_column == original_written + 4'(engine_grid_valid && engine_grid_tap == 2'd3)
            + 4'(engine_product_valid && engine_product_tap == 2'd3) + 4'(engine_term_valid && engine_term_tap == 2'd3));
    `CONTROL (inverted_column == inverted_written + 4'(inverted_grid_valid && inverted_grid_tap == 2'd3)
            + 4'(inverted_product_valid && inverted_product_tap == 2'd3) + 4'(inverted_term_valid && inverted_term_tap == 2'd3));

    // rows and reads come only after the mutant has finished the fill
    if (started && !start_pending && !inverted_busy && !inverted_grid_valid && !inverted_product_valid && !inverted_term_valid)
      `CONTROL (filled);
    if (start_pending || !started) `CONTROL (!filled);
    if (row_open) `CONTROL (filled && started && !start_pending);
    if (stage0_valid && !(stage0_coefficient[5:4] != 2'd3 && stage0_coefficient[5] != stage0_coefficient[4] && row_open_late))
      `CONTROL (settled && unblocked >= 9'd101);
    if (stage0_valid && (stage0_coefficient[5:4] == 2'd1 || stage0_coefficient[5:4] == 2'd2))
      `CONTROL (stage0_col == row_column);
    if (!pass_done) `CONTROL (original_written <= pass_column && engine_column <= pass_column);
    if (row_armed && row_open) `CONTROL (!pass_done);
    if (row_open && !row_armed) `CONTROL (!inverted_busy && !original_busy && inverted_written == window_columns
                                        && original_written == window_columns);
    if (stage0_valid && (stage0_coefficient[5:4] == 2'd1 || stage0_coefficient[5:4] == 2'd2) && row_open_late)
      `CONTROL (stage0_col >= row_column_late && (pass_done || window_index >= pass_column));
    for (int column = 0; column < 12; column++) begin
      if (stale[column]) `CONTROL (4'(column) >= window_columns || !filled);
    end

    // the mutant trails the lane within the same pass
    `CONTROL ({inverted_column, inverted_tap} <= {engine_column, engine_tap});
    `CONTROL (7'({inverted_column, inverted_tap}) - 7'(inverted_grid_valid) <= 7'({engine_column, engine_tap}) - 7'(engine_grid_valid));
    `CONTROL (7'({inverted_column, inverted_tap}) - 7'(inverted_grid_valid) - 7'(inverted_product_valid)
            <= 7'({engine_column, engine_tap}) - 7'(engine_grid_valid) - 7'(engine_product_valid));
    `CONTROL (7'({inverted_column, inverted_tap}) - 7'(inverted_grid_valid) - 7'(inverted_product_valid) - 7'(inverted_term_valid)
            <= 7'({engine_column, engine_tap}) - 7'(engine_grid_valid) - 7'(engine_product_valid) - 7'(engine_term_valid));
    `CONTROL (inverted_written <= original_written);
    if (started && !start_pending) begin
      `CONTROL (!inverted_busy || inverted_column < window_columns);
      `CONTROL (inverted_column <= window_columns && engine_column <= window_columns);
      if (!engine_active) `CONTROL (!original_busy);
      if (engine_active) `CONTROL (original_busy);
    end
    if (settled && inverted_busy)
      `CONTROL (10'(inverted_left) * 10'd2 + 10'(!inverted_active) + 10'(unblocked) <= 10'd97);
    if (settled && original_busy) `CONTROL (10'(original_left) + 10'(unblocked) <= 10'd48);
    if (settled && unblocked >= 9'd98) `CONTROL (!inverted_busy && !original_busy);
    if (settled && unblocked >= 9'd99) `CONTROL (!inverted_grid_valid && !engine_grid_valid);
    if (settled && unblocked >= 9'd100) `CONTROL (!inverted_product_valid && !engine_product_valid);
    if (settled && unblocked >= 9'd101) `CONTROL (!inverted_term_valid && !engine_term_valid);
    if (settled && unblocked >= 9'd101) `CONTROL (inverted_written == original_written);

    // written columns, counted and still loaded
    if (!start_pending) `CONTROL (original_written <= window_columns && inverted_written <= window_columns);
    for (int column = 0; column < 12; column++) begin
      if (4'(column) < original_written) `CONTROL (window_loaded[column]);
      if (stale[column]) `CONTROL (4'(column) >= inverted_written);
    end
    if (response_valid) `CONTROL (!window_loaded[response_column]);
    if (response_valid) `CONTROL (response_final ? response_column + 4'd1 == fetch_column
                                               : response_column == fetch_column && fetch_state == 3'd5);
    for (int column = 0; column < 12; column++) begin
      if ((fetch_state != 3'd0 || response_valid) && window_loaded[column])
        `CONTROL (4'(column) + 4'(response_valid && response_final) < fetch_column);
    end

    // each stage holds the terms of the window and weights as they are now
    if (engine_grid_valid) `CONTROL (window_loaded[engine_grid_column] && engine_grid_column < 4'd12);
    if (inverted_grid_valid) `CONTROL (window_loaded[inverted_grid_column] && inverted_grid_column < 4'd12);
    if (engine_product_valid) `CONTROL (window_loaded[engine_product_column] && engine_product_column < 4'd12);
    if (inverted_product_valid) `CONTROL (window_loaded[inverted_product_column] && inverted_product_column < 4'd12);
    if (engine_term_valid) `CONTROL (window_loaded[engine_term_column] && engine_term_column < 4'd12);
    if (inverted_term_valid) `CONTROL (window_loaded[inverted_term_column] && inverted_term_column < 4'd12);
`ifndef CONTROL_ONLY
    if (frozen && engine_grid_valid && engine_grid_column == watched)
      `LANE_DATA (engine_grid == frozen_grid[engine_grid_tap] && engine_grid_weight == frozen_weight[engine_grid_tap]);
    if (frozen && inverted_grid_valid && inverted_grid_column == watched)
      `MUTANT_DATA (inverted_grid == frozen_grid[inverted_grid_tap]
              && inverted_grid_weight == frozen_weight[inverted_grid_tap]);
    if (frozen && engine_product_valid && engine_product_column == watched)
      `LANE_DATA (term_of(engine_product_high, engine_product_low, engine_product_tap)
              == frozen_term[engine_product_tap]);
    if (frozen && inverted_product_valid && inverted_product_column == watched)
      `MUTANT_DATA (term_of(inverted_product_high, inverted_product_low, inverted_product_tap)
              == frozen_term[inverted_product_tap]);
    if (frozen && engine_term_valid && engine_term_column == watched)
      `LANE_DATA (engine_term == frozen_term[engine_term_tap]);
    if (frozen && inverted_term_valid && inverted_term_column == watched)
      `MUTANT_DATA (inverted_term == frozen_term[inverted_term_tap]);
`endif
    if (engine_tap != 2'd0) `CONTROL (window_loaded[engine_column] && engine_column < 4'd12);
    if (inverted_tap != 2'd0) `CONTROL (window_loaded[inverted_column] && inverted_column < 4'd12);
    if (original_open)
      `CONTROL (original_summed[1:0] != 2'd3 && window_loaded[original_summed[5:2]] && original_summed[5:2] < 4'd12);
    if (inverted_open)
      `CONTROL (inverted_summed[1:0] != 2'd3 && window_loaded[inverted_summed[5:2]] && inverted_summed[5:2] < 4'd12);
`ifndef CONTROL_ONLY
    if (frozen && original_open && original_summed[5:2] == watched)
      `LANE_DATA (engine_sum == frozen_sum[3'(original_summed[1:0]) + 3'd1]);
    if (frozen && inverted_open && inverted_summed[5:2] == watched)
      `MUTANT_DATA (inverted_sum == frozen_sum[3'(inverted_summed[1:0]) + 3'd1]);
`endif

    // taps of a column follow each other through the stages
    if (engine_term_valid && engine_term_tap != 2'd0)
      `CONTROL ({engine_term_column, engine_term_tap} == original_summed + 6'd1);
    if (inverted_term_valid && inverted_term_tap != 2'd0)
      `CONTROL ({inverted_term_column, inverted_term_tap} == inverted_summed + 6'd1);
    if (engine_product_valid && engine_product_tap != 2'd0)
      `CONTROL ({engine_product_column, engine_product_tap} == (engine_term_valid ? {engine_term_column, engine_term_tap} : original_summed) + 6'd1);
    if (inverted_product_valid && inverted_product_tap != 2'd0)
      `CONTROL ({inverted_product_column, inverted_product_tap} == (inverted_term_valid ? {inverted_term_column, inverted_term_tap} : inverted_summed) + 6'd1);

    if (engine_grid_valid && engine_grid_tap != 2'd0)
      `CONTROL ({engine_grid_column, engine_grid_tap} == (engine_product_valid ? {engine_product_column, engine_product_tap}
              : engine_term_valid ? {engine_term_column, engine_term_tap} : original_summed) + 6'd1);
    if (inverted_grid_valid && inverted_grid_tap != 2'd0)
      `CONTROL ({inverted_grid_column, inverted_grid_tap} == (inverted_product_valid ? {inverted_product_column, inverted_product_tap}
              : inverted_term_valid ? {inverted_term_column, inverted_term_tap} : inverted_summed) + 6'd1);
    if (engine_tap != 2'd0)
      `CONTROL ({engine_column, engine_tap} == (engine_grid_valid ? {engine_grid_column, engine_grid_tap}
              : engine_product_valid ? {engine_product_column, engine_product_tap}
              : engine_term_valid ? {engine_term_column, engine_term_tap} : original_summed) + 6'd1);
    if (inverted_tap != 2'd0)
      `CONTROL ({inverted_column, inverted_tap} == (inverted_grid_valid ? {inverted_grid_column, inverted_grid_tap}
              : inverted_product_valid ? {inverted_product_column, inverted_product_tap}
              : inverted_term_valid ? {inverted_term_column, inverted_term_tap} : inverted_summed) + 6'd1);

    // the earliest valid stage holds the tap issued last
    if (engine_grid_valid || engine_product_valid || engine_term_valid)
      `CONTROL ({engine_column, engine_tap} == (engine_grid_valid ? {engine_grid_column, engine_grid_tap}
              : engine_product_valid ? {engine_product_column, engine_product_tap} : {engine_term_column, engine_term_tap}) + 6'd1);
    if (engine_grid_valid && (engine_product_valid || engine_term_valid))
      `CONTROL ({engine_grid_column, engine_grid_tap} == (engine_product_valid ? {engine_product_column, engine_product_tap}
              : {engine_term_column, engine_term_tap}) + 6'd1);
    if (engine_product_valid && engine_term_valid)
      `CONTROL ({engine_product_column, engine_product_tap} == {engine_term_column, engine_term_tap} + 6'd1);
    if (inverted_grid_valid || inverted_product_valid || inverted_term_valid)
      `CONTROL ({inverted_column, inverted_tap} == (inverted_grid_valid ? {inverted_grid_column, inverted_grid_tap}
              : inverted_product_valid ? {inverted_product_column, inverted_product_tap} : {inverted_term_column, inverted_term_tap}) + 6'd1);
    if (inverted_grid_valid && inverted_term_valid)
      `CONTROL ({inverted_grid_column, inverted_grid_tap} == {inverted_term_column, inverted_term_tap} + 6'd1);
    `CONTROL (!(inverted_grid_valid && inverted_product_valid) && !(inverted_product_valid && inverted_term_valid));
    if (inverted_grid_valid) `CONTROL (!inverted_active || inverted_column == window_columns);

    // the last tap of a column writes the next column of the count
    if (engine_term_valid && engine_term_tap == 2'd3) `CONTROL (engine_term_column == original_written);
    if (engine_product_valid && engine_product_tap == 2'd3)
      `CONTROL (engine_product_column == original_written + 4'(engine_term_valid && engine_term_tap == 2'd3));
    if (engine_grid_valid && engine_grid_tap == 2'd3)
      `CONTROL (engine_grid_column == original_written + 4'(engine_term_valid && engine_term_tap == 2'd3)
              + 4'(engine_product_valid && engine_product_tap == 2'd3));
    if (inverted_term_valid && inverted_term_tap == 2'd3) `CONTROL (inverted_term_column == inverted_written);
    if (inverted_product_valid && inverted_product_tap == 2'd3)
      `CONTROL (inverted_product_column == inverted_written + 4'(inverted_term_valid && inverted_term_tap == 2'd3));
    if (inverted_grid_valid && inverted_grid_tap == 2'd3)
      `CONTROL (inverted_grid_column == inverted_written + 4'(inverted_term_valid && inverted_term_tap == 2'd3)
              + 4'(inverted_product_valid && inverted_product_tap == 2'd3));

`ifndef CONTROL_ONLY
    // values of the watched column
    if (frozen && watched < original_written)
      `LANE_DATA (watched_value == saturated(frozen_sum[4]));
    if (frozen && watched < inverted_written)
      `MUTANT_DATA (watched_mutant_value == saturated(frozen_sum[4]));
    if (frozen && engine_term_valid && engine_term_tap == 2'd3 && engine_term_column == watched)
      `LANE_DATA (saturated(engine_total) == saturated(frozen_sum[4]));
    if (frozen && inverted_term_valid && inverted_term_tap == 2'd3 && inverted_term_column == watched)
      `MUTANT_DATA (saturated(inverted_total) == saturated(frozen_sum[4]));
    if (watched >= original_written && !stale[watched])
      `MATCH (watched_mutant_value == watched_value);
`endif
  end

`endif

`ifdef CONTROL_ONLY
  always @(posedge clk) if (!rst && reading) begin
    for (int tap = 0; tap < 4; tap++) begin
      assert (!stale[window_index + 4'(tap)] && (window_index + 4'(tap) >= original_written || window_index + 4'(tap) < inverted_written));
    end
  end
`else
`ifdef VALUES_PROVED
  // Take the values of the watched column as one free value a cycle. Tasks inverted_lane_values and
  // inverted_mutant_values prove that every stored and every written value of the column equals one saturated
  // sum of the current rows and weights, which this free value stands for.
  (* anyseq *) logic [15:0] expected;

  always @(posedge clk) begin
    if (watched < original_written) assume (watched_value == expected);
    if (watched < inverted_written) assume (watched_mutant_value == expected);
    if (engine_term_valid && engine_term_tap == 2'd3 && engine_term_column == watched)
      assume (saturated(engine_total) == expected);
    if (inverted_term_valid && inverted_term_tap == 2'd3 && inverted_term_column == watched)
      assume (saturated(inverted_total) == expected);
  end

`endif
  // Every value that reads the watched column finds the same value in the lane and in the mutant
  always @(posedge clk) if (!rst && reading) begin
    for (int tap = 0; tap < 4; tap++) begin
      if (window_index + 4'(tap) == watched) `MATCH (watched_mutant_value == watched_value);
    end
  end
`endif
`endif
`endif

endmodule
