// Threshold lane

module knr_thresh_lane
  import knr_tables_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic               clk,
  input  logic               rst,

  // stripe timing and descriptor
  input  logic               stripe_start,
  input  logic [11:0]        desc_x_offset,
  input  logic [9:0]         desc_width,
  input  logic [11:0]        desc_frame_width,
  input  logic [11:0]        desc_frame_height,

  // coefficients in
  input  logic               in_valid,
  input  logic signed [15:0] in_data,
  input  logic [1:0]         in_band,
  input  logic [10:0]        in_row,
  input  logic [8:0]         in_col,
  input  logic               in_real,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_first_row,

  // threshold registers
  input  logic               grid_valid,
  input  logic [15:0]        default_sigma,
  input  logic [15:0]        band_hl,
  input  logic [15:0]        band_lh,
  input  logic [15:0]        band_hh,
  input  logic [11:0]        class_gain [16],

  // class look-up, answered in the next cycle
  output logic [7:0]         class_row,
  output logic [4:0]         class_col,
  input  logic [3:0]         class_value,

  // grid fetch from the active buffer
  output logic               fetch_req,
  output logic [7:0]         fetch_addr,
  input  logic               fetch_grant,
  input  logic [127:0]       fetch_data,

  // shrunk coefficients out
  output logic               out_valid,
  output logic signed [15:0] out_data,
  output logic [1:0]         out_band,
  output logic               out_real,
  output logic               out_first,
  output logic               out_last,
  output logic               out_first_row
);

  localparam int STEP_SHIFT = (LEVEL == 1) ? 1 : 2;
  localparam int STEP = 1 << STEP_SHIFT;
  localparam int LATENCY = 9;
  localparam int WINDOW_COLUMNS = 12;
  localparam int START_DELAY = 16;

  localparam logic [1:0] BAND_HL = 2'd0;
  localparam logic [1:0] BAND_LH = 2'd1;
  localparam logic [1:0] BAND_HH = 2'd2;
  localparam logic [1:0] BAND_LL = 2'd3;

  typedef struct packed {
    logic signed [15:0] data;
    logic [1:0]         band;
    logic               real_row;
    logic               first;
    logic               last;
    logic               first_row;
  } coefficient_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_PLAN,
    FETCH_SCALE,
    FETCH_INDEX,
    FETCH_FIRST,
    FETCH_SECOND
  } fetch_state_t;

  // Derive the stripe constants
  (* keep *) logic [5:0]        stripe_phase;
  (* keep *) logic signed [7:0] stripe_column;
  logic [5:0]                   last_grid_column;
  logic [5:0]                   last_grid_row;
  logic [3:0]                   window_columns;

  logic signed [12:0] window_origin;
  logic [10:0]        window_extent;
  logic [10:0]        window_reach;
  logic [6:0]         grid_rows;

  always_comb begin
    window_origin = $signed({1'b0, desc_x_offset}) - 13'sd32;
    window_extent = 11'(stripe_phase) + 11'(desc_width);
    window_reach = (window_extent < 11'(STEP)) ? 11'd0 : window_extent - 11'(STEP);
    grid_rows = 7'((13'(desc_frame_height) + 13'd63) >> 6);
  end

  always_ff @(posedge clk) begin
    stripe_phase <= window_origin[5:0];
    stripe_column <= 8'(window_origin >>> 6) - 8'sd1;
    last_grid_column <= (desc_frame_width[11:6] == 6'd0) ? 6'd0 : desc_frame_width[11:6] - 6'd1;
    last_grid_row <= (grid_rows == 7'd0) ? 6'd0 : 6'(grid_rows - 7'd1);
    window_columns <= (window_reach[10:6] > 5'd8) ? 4'(WINDOW_COLUMNS) : window_reach[9:6] + 4'd4;
  end

  // Copy the threshold registers
  (* keep *) logic [15:0] local_default_sigma;
  (* keep *) logic [15:0] local_band_hl;
  (* keep *) logic [15:0] local_band_lh;
  (* keep *) logic [15:0] local_band_hh;
  (* keep *) logic        local_grid_valid;

  always_ff @(posedge clk) begin
    local_default_sigma <= default_sigma;
    local_band_hl <= band_hl;
    local_band_lh <= band_lh;
    local_band_hh <= band_hh;
    local_grid_valid <= grid_valid;
  end

  // Look up the horizontal weights
  // The weights are looked up before the input register, because the column chain fills stage 1 and
  // the input stage would otherwise hold no logic.
  logic [5:0] input_position;
  logic [4:0] input_phase;

  always_comb begin
    input_position = stripe_phase + 6'(12'(in_col) << STEP_SHIFT);
    input_phase = input_position[5:1];
  end

  // Register the coordinates and weights
  logic         stage0_valid;
  coefficient_t stage0_coefficient;
  logic [10:0]  stage0_row;
  logic [8:0]   stage0_col;
  logic [6:0]   stage0_weight0;
  logic [10:0]  stage0_weight1;
  logic [10:0]  stage0_weight2;
  logic [6:0]   stage0_weight3;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage0_coefficient.data <= in_data;
    stage0_coefficient.band <= in_band;
    stage0_coefficient.real_row <= in_real;
    stage0_coefficient.first <= in_first;
    stage0_coefficient.last <= in_last;
    stage0_coefficient.first_row <= in_first_row;
    stage0_row <= in_row;
    stage0_col <= in_col;
    stage0_weight0 <= 7'(-catmull_rom_weight(input_phase, 2'd0));
    stage0_weight1 <= 11'(catmull_rom_weight(input_phase, 2'd1));
    stage0_weight2 <= 11'(catmull_rom_weight(input_phase, 2'd2));
    stage0_weight3 <= 7'(-catmull_rom_weight(input_phase, 2'd3));
  end

  // Locate the coefficient in the window
  logic [11:0] column_offset;
  logic [11:0] column_position;
  logic [3:0]  window_index;
  logic [12:0] row_position;
  logic        high_band;

  always_comb begin
    column_offset = 12'(stage0_col) << STEP_SHIFT;
    column_position = 12'(stripe_phase) + column_offset;
    window_index = (column_position[11:6] > 6'd8) ? 4'd8 : column_position[9:6];
    row_position = 13'(stage0_row) << STEP_SHIFT;
    high_band = stage0_coefficient.band == BAND_LH || stage0_coefficient.band == BAND_HH;
  end

  // Ask for the block's class
  assign class_row = row_position[11:4];
  assign class_col = column_offset[8:4];

  // Refill the window only after the grid unit has swapped its buffers at the frame start
  logic       start_pending;
  logic [4:0] start_count;
  logic       arm_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      start_count <= 5'd0;
    end else if (stripe_start) begin
      start_pending <= 1'b1;
      start_count <= 5'(START_DELAY - 1);
    end else if (start_pending) begin
      start_pending <= start_count != 5'd0;
      start_count <= start_count - 5'd1;
    end
  end

  assign arm_fill = start_pending && start_count == 5'd0;

  // The window holds four grid rows for every grid column the stripe reaches. The
  // engine interpolates each window column vertically once per row into column_value,
  // so a coefficient only weights four column values. The generation bit of a column
  // flips with every rewrite and lets the checks below tell old values from new ones.
  logic signed [15:0]        column_value [WINDOW_COLUMNS];
  logic [WINDOW_COLUMNS-1:0] column_generation;
  logic [15:0]               window [WINDOW_COLUMNS][4];
  logic [WINDOW_COLUMNS-1:0] window_loaded;
  logic [7:0]                window_key;

  logic        engine_active;
  logic [3:0]  engine_column;
  logic [1:0]  engine_tap;
  logic        engine_generation;
  logic [12:0] engine_row_position;
  logic [12:0] previous_row_position;
  logic        previous_valid;
  logic [10:0] engine_weight [4];
  logic        pass_done;
  logic [3:0]  pass_column;

  logic        arm_pass;
  logic [12:0] target_row_position;
  logic [13:0] target_offset;
  logic [7:0]  target_key;
  logic [4:0]  target_phase;
  logic        engine_free;
  logic        engine_issue;

  // Prepare row y + STEP when the high row of y starts, or row 0 at a stripe start
  always_comb begin
    arm_pass = !start_pending && stage0_valid && high_band && row_position == engine_row_position;
    target_row_position = arm_fill ? 13'd0 : row_position + 13'(STEP);
    target_offset = 14'(target_row_position) + 14'd32;
    target_key = target_offset[13:6];
    target_phase = target_offset[5:1];
  end

  // Rewrite a column only once the high row has moved past it or ended
  always_comb begin
    engine_free = pass_done || pass_column > engine_column;
    engine_issue = engine_active && window_loaded[engine_column] && engine_free;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_active <= 1'b0;
      engine_column <= 4'd0;
      engine_tap <= 2'd0;
      engine_generation <= 1'b0;
      engine_row_position <= 13'd0;
      previous_valid <= 1'b0;
      pass_done <= 1'b1;
      pass_column <= 4'd0;
    end else if (stripe_start) begin
      engine_active <= 1'b0;
    end else if (arm_fill || arm_pass) begin
      engine_active <= 1'b1;
      engine_column <= 4'd0;
      engine_tap <= 2'd0;
      engine_generation <= arm_fill ? 1'b1 : !engine_generation;
      engine_row_position <= target_row_position;
      previous_valid <= arm_pass;
      pass_done <= arm_fill || stage0_coefficient.last;
      pass_column <= window_index;
    end else begin
      if (engine_issue) begin
        engine_tap <= engine_tap + 2'd1;
        if (engine_tap == 2'd3) begin
          engine_active <= engine_column != window_columns - 4'd1;
          engine_column <= engine_column + 4'd1;
        end
      end
      if (stage0_valid && high_band && !pass_done) begin
        pass_done <= stage0_coefficient.last;
        pass_column <= window_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arm_fill || arm_pass) begin
      previous_row_position <= engine_row_position;
      engine_weight[0] <= 11'(-catmull_rom_weight(target_phase, 2'd0));
      engine_weight[1] <= 11'(catmull_rom_weight(target_phase, 2'd1));
      engine_weight[2] <= 11'(catmull_rom_weight(target_phase, 2'd2));
      engine_weight[3] <= 11'(-catmull_rom_weight(target_phase, 2'd3));
    end
  end

  logic refill;

  assign refill = arm_fill || (arm_pass && target_key != window_key);

  // Weight one grid value a cycle and sum the four rows of a column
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
  logic               engine_term_valid;
  logic [3:0]         engine_term_column;
  logic [1:0]         engine_term_tap;
  logic signed [17:0] engine_term;
  logic signed [19:0] engine_sum;
  logic signed [19:0] engine_total;
  logic [27:0]        engine_rounded;
  logic signed [27:0] engine_negated;

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      engine_grid_valid <= 1'b0;
      engine_product_valid <= 1'b0;
      engine_term_valid <= 1'b0;
    end else begin
      engine_grid_valid <= engine_issue;
      engine_product_valid <= engine_grid_valid;
      engine_term_valid <= engine_product_valid;
    end
  end

  always_ff @(posedge clk) begin
    engine_grid_column <= engine_column;
    engine_grid_tap <= engine_tap;
    engine_grid <= window[engine_column][engine_tap];
    engine_grid_weight <= engine_weight[engine_tap];
  end

  always_ff @(posedge clk) begin
    engine_product_column <= engine_grid_column;
    engine_product_tap <= engine_grid_tap;
    engine_product_high <= engine_grid * engine_grid_weight[10:5];
    engine_product_low <= engine_grid * engine_grid_weight[4:0];
  end

  // Subtract the outer taps, whose weights are held as magnitudes
  always_comb begin
    engine_rounded = (28'(engine_product_high) << 5) + 28'(engine_product_low) + 28'd512;
    engine_negated = 28'sd512 - $signed(28'(engine_product_high) << 5) - $signed(28'(engine_product_low));
  end

  always_ff @(posedge clk) begin
    engine_term_column <= engine_product_column;
    engine_term_tap <= engine_product_tap;
    if (engine_product_tap == 2'd0 || engine_product_tap == 2'd3) begin
      engine_term <= 18'(engine_negated >>> 10);
    end else begin
      engine_term <= 18'(engine_rounded >> 10);
    end
  end

  assign engine_total = (engine_term_tap == 2'd0) ? 20'(engine_term) : engine_sum + 20'(engine_term);

  always_ff @(posedge clk) begin
    if (engine_term_valid) begin
      engine_sum <= engine_total;
    end
  end

  // Store the saturated column value after its fourth row
  always_ff @(posedge clk) begin
    if (rst) begin
      column_generation <= '0;
    end else if (arm_fill) begin
      column_generation <= '0;
    end else if (engine_term_valid && engine_term_tap == 2'd3) begin
      column_generation[engine_term_column] <= !column_generation[engine_term_column];
    end
  end

  always_ff @(posedge clk) begin
    if (engine_term_valid && engine_term_tap == 2'd3) begin
      if (engine_total > 20'sd32767) begin
        column_value[engine_term_column] <= 16'sd32767;
      end else if (engine_total < -20'sd32768) begin
        column_value[engine_term_column] <= -16'sd32768;
      end else begin
        column_value[engine_term_column] <= 16'(engine_total);
      end
    end
  end

  // Fetch one or two words for each window column
  fetch_state_t fetch_state;
  logic [3:0]   fetch_column;
  logic [5:0]   fetch_grid_column;
  logic [5:0]   fetch_grid_row [4];
  logic [11:0]  fetch_base;
  logic [7:0]   fetch_word_last;
  logic [2:0]   fetch_offset [4];
  logic [3:0]   fetch_second_word;
  logic         fetch_next;

  logic signed [8:0]  plan_column;
  logic signed [9:0]  plan_row [4];
  logic [11:0]        plan_index [4];

  always_comb begin
    plan_column = 9'(stripe_column) + $signed({5'b0, fetch_column});
    for (int row = 0; row < 4; row++) begin
      plan_row[row] = $signed({2'b0, window_key}) - 10'sd2 + 10'(row);
      plan_index[row] = fetch_base + 12'(fetch_grid_row[row]);
    end
  end

  always_comb begin
    fetch_next = (fetch_state == FETCH_FIRST && fetch_grant && fetch_second_word == 4'd0)
              || (fetch_state == FETCH_SECOND && fetch_grant);
  end

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      fetch_state <= FETCH_IDLE;
      // Clear the column although the refill loads it before use. The synthesized next-state logic still
      // reads the old value, and a four-state netlist run would keep the power-up unknown through the refill.
      fetch_column <= 4'd0;
      fetch_req <= 1'b0;
    end else if (refill) begin
      fetch_state <= FETCH_PLAN;
      fetch_column <= 4'd0;
      fetch_req <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_PLAN: begin
          fetch_state <= FETCH_SCALE;
        end
        FETCH_SCALE: begin
          fetch_state <= FETCH_INDEX;
        end
        FETCH_INDEX: begin
          fetch_state <= FETCH_FIRST;
          fetch_req <= 1'b1;
        end
        FETCH_FIRST: begin
          if (fetch_grant && fetch_second_word != 4'd0) begin
            fetch_state <= FETCH_SECOND;
          end
        end
        default: begin
        end
      endcase
      if (fetch_next) begin
        fetch_req <= 1'b0;
        fetch_column <= fetch_column + 4'd1;
        fetch_state <= (fetch_column == window_columns - 4'd1) ? FETCH_IDLE : FETCH_PLAN;
      end
    end
  end

  // Clamp the grid column and rows, then form the word addresses
  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_PLAN) begin
      if (plan_column < 9'sd0) begin
        fetch_grid_column <= 6'd0;
      end else if (plan_column > $signed({3'b0, last_grid_column})) begin
        fetch_grid_column <= last_grid_column;
      end else begin
        fetch_grid_column <= plan_column[5:0];
      end
      for (int row = 0; row < 4; row++) begin
        if (plan_row[row] < 10'sd0) begin
          fetch_grid_row[row] <= 6'd0;
        end else if (plan_row[row] > $signed({4'b0, last_grid_row})) begin
          fetch_grid_row[row] <= last_grid_row;
        end else begin
          fetch_grid_row[row] <= plan_row[row][5:0];
        end
      end
    end
    if (fetch_state == FETCH_SCALE) begin
      fetch_base <= (12'(fetch_grid_column) << 5) + (12'(fetch_grid_column) << 1);
    end
    if (fetch_state == FETCH_INDEX) begin
      fetch_addr <= plan_index[0][10:3];
      fetch_word_last <= plan_index[3][10:3];
      for (int row = 0; row < 4; row++) begin
        fetch_offset[row] <= plan_index[row][2:0];
        fetch_second_word[row] <= plan_index[row][10:3] != plan_index[0][10:3];
      end
    end
    if (fetch_state == FETCH_FIRST && fetch_grant) begin
      fetch_addr <= fetch_word_last;
    end
  end

  // Write the granted word into the window
  logic       response_valid;
  logic       response_final;
  logic [3:0] response_column;
  logic [3:0] response_mask;
  logic [2:0] response_offset [4];

  always_ff @(posedge clk) begin
    if (rst || stripe_start || refill) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= fetch_req && fetch_grant;
    end
  end

  always_ff @(posedge clk) begin
    response_column <= fetch_column;
    response_mask <= (fetch_state == FETCH_SECOND) ? fetch_second_word : ~fetch_second_word;
    response_final <= fetch_state == FETCH_SECOND || fetch_second_word == 4'd0;
    response_offset <= fetch_offset;
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      for (int row = 0; row < 4; row++) begin
        if (response_mask[row]) begin
          window[response_column][row] <= fetch_data[16 * response_offset[row] +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_loaded <= '0;
      window_key <= 8'd0;
    end else if (refill) begin
      window_loaded <= '0;
      window_key <= target_key;
    end else if (response_valid && response_final) begin
      window_loaded[response_column] <= 1'b1;
    end
  end

  // Select the four column values
  logic               stage1_valid;
  coefficient_t       stage1_coefficient;
  logic signed [15:0] stage1_vertical [4];
  logic [6:0]         stage1_weight0;
  logic [10:0]        stage1_weight1;
  logic [10:0]        stage1_weight2;
  logic [6:0]         stage1_weight3;

  always_ff @(posedge clk) begin
    stage1_coefficient <= stage0_coefficient;
    for (int tap = 0; tap < 4; tap++) begin
      stage1_vertical[tap] <= column_value[window_index + 4'(tap)];
    end
    stage1_weight0 <= stage0_weight0;
    stage1_weight1 <= stage0_weight1;
    stage1_weight2 <= stage0_weight2;
    stage1_weight3 <= stage0_weight3;
  end

  // Multiply in halves to keep each carry chain short, and look up the class gain
  logic               stage2_valid;
  coefficient_t       stage2_coefficient;
  logic signed [22:0] stage2_product0;
  logic signed [21:0] stage2_product1_high;
  logic signed [20:0] stage2_product1_low;
  logic signed [21:0] stage2_product2_high;
  logic signed [20:0] stage2_product2_low;
  logic signed [22:0] stage2_product3;
  logic [11:0]        stage2_gain;

  always_ff @(posedge clk) begin
    stage2_coefficient <= stage1_coefficient;
    stage2_product0 <= stage1_vertical[0] * $signed({1'b0, stage1_weight0});
    stage2_product1_high <= stage1_vertical[1] * $signed({1'b0, stage1_weight1[10:5]});
    stage2_product1_low <= stage1_vertical[1] * $signed({1'b0, stage1_weight1[4:0]});
    stage2_product2_high <= stage1_vertical[2] * $signed({1'b0, stage1_weight2[10:5]});
    stage2_product2_low <= stage1_vertical[2] * $signed({1'b0, stage1_weight2[4:0]});
    stage2_product3 <= stage1_vertical[3] * $signed({1'b0, stage1_weight3});
    stage2_gain <= class_gain[class_value];
  end

  // Join the halves and round each product
  logic               stage3_valid;
  coefficient_t       stage3_coefficient;
  logic signed [17:0] stage3_term [4];
  logic [11:0]        stage3_gain;

  always_ff @(posedge clk) begin
    stage3_coefficient <= stage2_coefficient;
    stage3_term[0] <= 18'((24'sd512 - 24'(stage2_product0)) >>> 10);
    stage3_term[1] <= 18'(((28'(stage2_product1_high) <<< 5) + 28'(stage2_product1_low) + 28'sd512) >>> 10);
    stage3_term[2] <= 18'(((28'(stage2_product2_high) <<< 5) + 28'(stage2_product2_low) + 28'sd512) >>> 10);
    stage3_term[3] <= 18'((24'sd512 - 24'(stage2_product3)) >>> 10);
    stage3_gain <= stage2_gain;
  end

  // Sum, clamp at zero, or take the default sigma
  logic               stage4_valid;
  coefficient_t       stage4_coefficient;
  logic [15:0]        stage4_sigma;
  logic [11:0]        stage4_gain;
  logic signed [19:0] horizontal_sum;

  assign horizontal_sum = 20'(stage3_term[0]) + 20'(stage3_term[1]) + 20'(stage3_term[2]) + 20'(stage3_term[3]);

  always_ff @(posedge clk) begin
    stage4_coefficient <= stage3_coefficient;
    stage4_gain <= stage3_gain;
    if (!local_grid_valid) begin
      stage4_sigma <= local_default_sigma;
    end else if (horizontal_sum < 20'sd0) begin
      stage4_sigma <= 16'd0;
    end else if (horizontal_sum > 20'sd32767) begin
      stage4_sigma <= 16'd32767;
    end else begin
      stage4_sigma <= 16'(horizontal_sum);
    end
  end

  // Multiply by the class gain
  logic         stage5_valid;
  coefficient_t stage5_coefficient;
  logic [21:0]  stage5_scaled_high;
  logic [21:0]  stage5_scaled_low;

  always_ff @(posedge clk) begin
    stage5_coefficient <= stage4_coefficient;
    stage5_scaled_high <= stage4_sigma * stage4_gain[11:6];
    stage5_scaled_low <= stage4_sigma * stage4_gain[5:0];
  end

  // Round and saturate the scaled sigma, pick the band constant
  logic         stage6_valid;
  coefficient_t stage6_coefficient;
  logic [14:0]  stage6_scaled;
  logic [15:0]  stage6_band;
  logic [17:0]  scaled_sum;

  assign scaled_sum = 18'(((28'(stage5_scaled_high) << 6) + 28'(stage5_scaled_low) + 28'd512) >> 10);

  always_ff @(posedge clk) begin
    stage6_coefficient <= stage5_coefficient;
    stage6_scaled <= (scaled_sum > 18'd32767) ? 15'h7fff : scaled_sum[14:0];
    case (stage5_coefficient.band)
      BAND_HL: stage6_band <= local_band_hl;
      BAND_LH: stage6_band <= local_band_lh;
      BAND_HH: stage6_band <= local_band_hh;
      default: stage6_band <= 16'd0;
    endcase
  end

  // Multiply by the band constant
  logic         stage7_valid;
  coefficient_t stage7_coefficient;
  logic [22:0]  stage7_threshold_high;
  logic [22:0]  stage7_threshold_low;

  always_ff @(posedge clk) begin
    stage7_coefficient <= stage6_coefficient;
    stage7_threshold_high <= stage6_scaled * stage6_band[15:8];
    stage7_threshold_low <= stage6_scaled * stage6_band[7:0];
  end

  // Round and saturate the threshold
  logic         stage8_valid;
  coefficient_t stage8_coefficient;
  logic [14:0]  stage8_threshold;
  logic [20:0]  threshold_sum;

  assign threshold_sum = 21'(((31'(stage7_threshold_high) << 8) + 31'(stage7_threshold_low) + 31'd512) >> 10);

  always_ff @(posedge clk) begin
    stage8_coefficient <= stage7_coefficient;
    stage8_threshold <= (threshold_sum > 21'd32767) ? 15'h7fff : threshold_sum[14:0];
  end

  // Take the magnitude and shrink all but LL
  logic               stage9_valid;
  coefficient_t       stage9_coefficient;
  logic               negative;
  logic [15:0]        magnitude;
  logic [14:0]        saturated_magnitude;
  logic signed [15:0] shrunk;

  always_comb begin
    negative = stage8_coefficient.data[15];
    magnitude = negative ? 16'(-stage8_coefficient.data) : 16'(stage8_coefficient.data);
    saturated_magnitude = magnitude[15] ? 15'h7fff : magnitude[14:0];
  end

  knr_shrink u_shrink (
    .magnitude (saturated_magnitude),
    .negative  (negative),
    .threshold (stage8_threshold),
    .value     (shrunk)
  );

  always_ff @(posedge clk) begin
    stage9_coefficient <= stage8_coefficient;
    if (stage8_coefficient.band != BAND_LL) begin
      stage9_coefficient.data <= shrunk;
    end
  end

  // Carry the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
    end
  end

  assign out_valid = stage9_valid;
  assign out_data = stage9_coefficient.data;
  assign out_band = stage9_coefficient.band;
  assign out_real = stage9_coefficient.real_row;
  assign out_first = stage9_coefficient.first;
  assign out_last = stage9_coefficient.last;
  assign out_first_row = stage9_coefficient.first_row;

  // Check the spacing and the column values read
  logic       row_is_target;
  logic       row_is_previous;
  logic       expected_generation;
  logic       window_ready;
  logic [3:0] read_generation;

  always_comb begin
    row_is_target = row_position == engine_row_position;
    row_is_previous = previous_valid && row_position == previous_row_position;
    expected_generation = row_is_target ? engine_generation : !engine_generation;
    read_generation = column_generation[window_index +: 4];
    window_ready = (row_is_target || row_is_previous) && read_generation == {4{expected_generation}};
  end

  // The level-one lane takes one coefficient a cycle at most, the level-two lane one every other cycle
  assert property (@(posedge clk) disable iff (rst) !(LEVEL == 2 && in_valid && stage0_valid));

  // A coefficient reads only column values computed for its own row
  assert property (@(posedge clk) disable iff (rst) !(stage0_valid && stage0_coefficient.band != BAND_LL) || window_ready);

  // A row is prepared only after the previous one is finished
  assert property (@(posedge clk) disable iff (rst) !(arm_pass && (engine_active || engine_term_valid || fetch_state != FETCH_IDLE)));

endmodule
