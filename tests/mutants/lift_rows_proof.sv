// Vertical analysis row proof harness

module lift_rows_proof (
  input logic               clk,
  input logic               rst,
  input logic [11:0]        rows,
  input logic [9:0]         width,
  input logic               in_valid,
  input logic signed [15:0] in_data,
  input logic               in_first,
  input logic               in_last,
  input logic               in_first_row,
  input logic [127:0]       mem_rdata
);

  logic       out_valid;
  logic [1:0] out_band;
  logic [8:0] out_col;
  logic       out_first;
  logic       out_last;
  logic       out_first_row;

`ifdef GAPS
  logic [10:0] out_row;

  knr_lift_v u_lift (.*, .mem_req (), .mem_we (), .mem_addr (), .mem_wdata (), .out_data (), .out_real ());
`else
  knr_lift_v u_lift (.*, .mem_req (), .mem_we (), .mem_addr (), .mem_wdata (), .out_data (), .out_row (), .out_real ());
`endif

  initial assume (rst);

  // Probe the unit, connected by name after flattening
  logic [9:0] input_since_open;
  logic [9:0] input_since_close;
  logic [8:0] column_count;
  logic       row_odd;
  logic       row_emit;

  // Take rows of exactly the stripe width at level one, apart by the blanking, and of one value every other
  // cycle at level two
`ifdef LEVEL_ONE
  localparam int INPUT_SPACING = 1;
  localparam int INPUT_GAP = 32;
`else
  localparam int INPUT_SPACING = 2;
  localparam int INPUT_GAP = 16;
`endif
`ifdef SHORT_GAP
  localparam int GAP = 4;
`elsif FREE_WIDTH
  localparam int GAP = 8;
`else
  localparam int GAP = INPUT_GAP;
`endif

  logic input_open;
  logic input_legal;

`ifdef GAPS
  // Take the stream exactly as the link before proves it at its output: lift_delay.sby task full_gaps at level
  // one, half_gaps at level two
  (* anyseq *) logic stripe_start;
  logic              input_started;
  logic [9:0]        input_since_beat;
  logic [9:0]        input_since_start;

`ifdef LEVEL_ONE
`ifdef SHORT_ROWS
  stripe_stream #(
    .SPACING (1), .GAP (8), .PERIOD (0), .LENGTH (512), .DELAY (12), .QUIET (308), .SEPARATION (320),
    .MARKED (1), .WIDTH_ROWS (0)
  ) u_input (
`else
  stripe_stream #(
    .SPACING (1), .GAP (32), .PERIOD (160), .LENGTH (512), .DELAY (12), .QUIET (308), .SEPARATION (320),
    .MARKED (1), .WIDTH_ROWS (1)
  ) u_input (
`endif
`elsif SHORT_ROWS
  stripe_stream #(
    .SPACING (2), .GAP (8), .PERIOD (0), .LENGTH (256), .DELAY (1), .QUIET (276), .SEPARATION (320)
  ) u_input (
`else
  stripe_stream #(
    .SPACING (2), .GAP (192), .PERIOD (320), .LENGTH (256), .DELAY (684), .QUIET (276), .SEPARATION (320),
    .WIDTH_ROWS (1)
  ) u_input (
`endif
    .clk (clk), .rst (rst), .tick (1'b1), .stripe_start (stripe_start), .width (width),
    .valid (in_valid), .first (in_first), .last (in_last), .first_row (in_first_row),
    .open (input_open), .started (input_started), .since_beat (input_since_beat), .since_open (), .since_close (),
    .since_start (input_since_start), .legal (input_legal)
  );
`else
  row_stream #(.SPACING (INPUT_SPACING), .GAP (GAP), .LENGTH (512 / INPUT_SPACING)) u_input (
    .clk (clk), .rst (rst), .valid (in_valid), .first (in_first), .last (in_last), .first_row (in_first_row),
    .open (input_open), .legal (input_legal)
  );
`endif

  always @(posedge clk) if (!rst) assume (input_legal);

`ifdef LEVEL_ONE
  // Keep the flags on values and the rows to the stripe width, which changes only between rows
`ifndef GAPS
  always @(posedge clk) if (!rst) begin
    assume (in_valid || !(in_first || in_last || in_first_row));
`ifndef FREE_WIDTH
    assume (width[3:0] == 4'd0 && width >= 10'd64 && width <= 10'd512);
    if (in_valid && !in_first) assume (in_last == (input_since_open == width - 10'd2));
    if (width != $past(width)) assume (!in_valid && !input_open && input_since_close >= 10'd16);
`endif
  end
`elsif SHORT_ROWS
  // Keep the width to its rules, though the rows do not match it
  always @(posedge clk) if (!rst) begin
    assume (width[3:0] == 4'd0 && width >= 10'd64 && width <= 10'd512);
    if (!stripe_start && !$past(rst)) assume (width == $past(width));
  end
`endif

  // Split LL1 to level two as the top level does
  logic ll1_valid;
  logic ll1_first;
  logic ll1_last;
  logic ll1_first_row;

  assign ll1_valid = out_valid & (out_band == 2'd3);
  assign ll1_first = out_first & ll1_valid;
  assign ll1_last = ll1_valid & (out_col == width[9:1] - 9'd1);
  assign ll1_first_row = out_first_row & ll1_valid;

  // Give level two rows of one value every other cycle, apart by the gap
  logic       output_open;
  logic       output_legal;
  logic [9:0] output_since_open;
  logic [9:0] output_since_close;

`ifdef GAPS
  // Check LL1 as lift_delay.sby task half_gaps takes it. The first LL1 row of a stripe comes from its fifth
  // row, 12 + 4 * 160 + 9 ticks after the stripe start at least.
  logic       output_started;
  logic [9:0] output_since_beat;
  logic [9:0] output_since_start;

  stripe_stream #(
    .SPACING (2), .GAP (192), .PERIOD (320), .LENGTH (256), .DELAY (661), .QUIET (299), .SEPARATION (320),
    .WIDTH_ROWS (1)
  ) u_output (
    .clk (clk), .rst (rst), .tick (1'b1), .stripe_start (stripe_start), .width (width),
    .valid (ll1_valid), .first (ll1_first), .last (ll1_last), .first_row (ll1_first_row),
    .open (output_open), .started (output_started), .since_beat (output_since_beat), .since_open (),
    .since_close (), .since_start (output_since_start), .legal (output_legal)
  );
`else
  row_stream #(.SPACING (2), .GAP (24), .LENGTH (256)) u_output (
    .clk (clk), .rst (rst), .valid (ll1_valid), .first (ll1_first), .last (ll1_last), .first_row (ll1_first_row),
    .open (output_open), .legal (output_legal)
  );
`endif

  always @(posedge clk) if (!rst) begin
    assert (output_legal);
    if (ll1_valid) assert ($past(in_valid, 9));
  end

`ifndef FREE_WIDTH
`ifndef SHORT_ROWS
  // Tie the open LL1 row to the input row and to the unit's column count
  always @(posedge clk) if (!rst && !output_open) assert (11'(output_since_close) + 11'd9 >= 11'(input_since_close));

  always @(posedge clk) if (!rst && output_open) begin
    assert (input_since_open >= 10'd8 && (input_open || input_since_close < 10'd10));
    assert (!row_odd && row_emit);
    assert (output_since_open + 10'd9 == input_since_open);
    assert (10'(column_count) == (input_since_open - 10'd8) >> 1);
  end
`endif
`endif

`ifdef GAPS
  // Probe the slot counter, connected by name after flattening
  logic [11:0] slot_count;
  logic        stripe_seen;

`ifndef SHORT_ROWS
  // Count the rows of the stripe up to the fifth, the first one that leaves LL1
  logic [2:0] stripe_rows;

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      stripe_rows <= 3'd0;
    end else if (in_valid && in_first && stripe_rows != 3'd5) begin
      stripe_rows <= stripe_rows + 3'd1;
    end
  end

  function automatic logic at_least(input [9:0] count, input int bound);
    at_least = count == 10'h3ff || 32'(count) >= bound;
  endfunction

  // Tie the LL1 row before to the rows since, with an odd row between any two LL1 rows
  always @(posedge clk) if (!rst) begin
    assert (output_started == input_started && output_since_start == input_since_start);
    if (!output_open) assert (output_since_beat == output_since_close);
    assert (row_odd == slot_count[0] && row_emit == (stripe_seen && slot_count >= 12'd4));
    if (!input_started) assert (!input_open && input_since_open == 10'h3ff && input_since_close == 10'h3ff
                                && output_since_open == 10'h3ff && output_since_close == 10'h3ff
                                && !row_emit && stripe_rows == 3'd0);
    if (input_started && input_since_start >= 10'd12) assert (stripe_rows != 3'd0);
    if (stripe_rows != 3'd0) assert (stripe_seen && stripe_rows <= 3'd5);
    if (stripe_rows == 3'd0 && input_started) assert (input_since_start < 10'd12);
    if (stripe_rows != 3'd0 && stripe_rows != 3'd5) begin
      assert (stripe_seen && slot_count == 12'(stripe_rows) - 12'd1);
      assert (at_least(input_since_start, 32'(input_since_open) + 160 * 32'(stripe_rows) - 148));
    end
    if (stripe_rows == 3'd5) assert (at_least(input_since_start, 32'(input_since_open) + 652));
    if (input_started && stripe_rows != 3'd5)
      assert (!output_open && at_least(output_since_open, 32'(input_since_start) + 300)
              && at_least(output_since_close, 32'(input_since_start) + 300));
    if (input_open) assert (input_since_open < 10'd512 && input_since_close > input_since_open);
    if (!input_open) assert (input_since_open >= input_since_close);
    if (output_open) assert (output_since_open < 10'd512 && output_since_close > output_since_open);
    if (!output_open) assert (output_since_open >= output_since_close);
    if (!row_odd && row_emit && input_since_open >= 10'd9)
      assert (output_since_open + 10'd9 == input_since_open
              || (input_since_open == 10'h3ff && output_since_open >= 10'd1014));
    if (!row_odd && row_emit && !input_open && input_since_close >= 10'd8)
      assert (output_since_close + 10'd8 == input_since_close
              || (input_since_close == 10'h3ff && output_since_close >= 10'd1015));
    if ((row_odd || !row_emit) && input_open) begin
      assert (at_least(output_since_close, 32'(input_since_open) + 24));
      assert (at_least(output_since_close, 32'(input_since_close) - 8));
    end
    if ((row_odd || !row_emit) && !input_open)
      assert (at_least(output_since_close, 32'(input_since_close) + 152));
    if (row_odd || !row_emit) assert (at_least(output_since_open, 32'(input_since_open) + 151));
    if (!row_odd && row_emit && input_open && input_since_open < 10'd9) begin
      assert (at_least(output_since_close, 32'(input_since_open) + 184));
      assert (at_least(output_since_open, 32'(input_since_open) + 311));
    end
    if (output_open && input_open) assert (at_least(output_since_close, 32'(input_since_close) + 152));
    if (output_open && !input_open) assert (at_least(output_since_close, 32'(input_since_close) + 312));
  end
`endif
`endif
`else
  // Track the open high row at the lane's input, as the lane proof does
  logic       high_input;
  logic       row_open;
  logic [8:0] row_column;

  lane_order u_order (
    .clk (clk), .rst (rst), .valid (out_valid), .band (out_band), .col (out_col), .last (out_last),
    .high (high_input), .high_late (), .open (row_open), .column (row_column)
  );

  // Keep the high columns of a row in order, and close the row within nine cycles of its input
  always @(posedge clk) if (!rst) begin
    if (high_input && row_open) assert (out_col >= row_column);
    if (out_valid) assert ($past(in_valid, 9));
    if (row_open) assert (input_open || input_since_close < 10'd9);
  end

`ifdef GAPS
  // Check the lane's input as lane_gaps.sby takes it. The lane reads first, last and first_row only with a
  // value, and the unit raises first and last without one in rows it does not emit, so count them on values.
  logic        lane_first;
  logic        lane_last;
  logic        lane_first_row;
  logic        lane_legal;
  logic        lane_open;
  logic        lane_started;
  logic [9:0]  lane_since_beat;
  logic [9:0]  lane_since_open;
  logic [9:0]  lane_since_close;
  logic [9:0]  lane_since_start;
  logic        kind_legal;
  logic        kind_high;
  logic [10:0] kind_row;
  logic [10:0] row_index;

  assign lane_first = out_valid && out_first;
  assign lane_last = out_valid && out_last;
  assign lane_first_row = out_valid && out_first_row;

  stripe_stream #(
    .SPACING (2), .GAP (192), .PERIOD (320), .LENGTH (256), .DELAY (693), .QUIET (267), .SEPARATION (320)
  ) u_lane_input (
    .clk (clk), .rst (rst), .tick (1'b1), .stripe_start (stripe_start), .width (width),
    .valid (out_valid), .first (lane_first), .last (lane_last), .first_row (lane_first_row),
    .open (lane_open), .started (lane_started), .since_beat (lane_since_beat), .since_open (lane_since_open),
    .since_close (lane_since_close), .since_start (lane_since_start), .legal (lane_legal)
  );

  lane_rows u_kind (
    .clk (clk), .valid (out_valid), .first (lane_first), .band (out_band), .row (out_row),
    .row_high (kind_high), .row_number (kind_row), .legal (kind_legal)
  );

  function automatic logic at_least(input [9:0] count, input int bound);
    at_least = count == 10'h3ff || 32'(count) >= bound;
  endfunction

  // Check the rows, and the width and columns as the inverted_* tasks of lane_engine.sby take them
  always @(posedge clk) if (!rst) begin
    assert (lane_legal && kind_legal);
    if (out_valid) assert (width[3:0] == 4'd0 && 12'(out_col) * 12'd4 < 12'(width));
  end

`ifndef SHORT_ROWS
  // Tie each lane row to the input row of an emitted slot, nine ticks earlier
  always @(posedge clk) if (!rst) begin
    assert (lane_started == input_started && lane_since_start == input_since_start);
    if (!lane_open) assert (lane_since_beat == lane_since_close && lane_since_open >= lane_since_close);
    if (lane_open) assert (lane_since_open < 10'd512 && lane_since_close > lane_since_open);
    if (input_open) assert (input_since_open < 10'd512 && input_since_close > input_since_open);
    if (!input_open) assert (input_since_open >= input_since_close);
    if (lane_open) assert ((input_open || input_since_close < 10'd9) && row_emit && input_since_open >= 10'd9
                           && kind_high == row_odd && kind_row == row_index);
    if (!input_started) assert (!input_open && input_since_open == 10'h3ff && input_since_close == 10'h3ff
                                && lane_since_open == 10'h3ff && lane_since_close == 10'h3ff);
    if (input_since_open < 10'd9) begin
      assert (!lane_open && at_least(lane_since_open, 32'(input_since_open) + 311)
              && at_least(lane_since_close, 32'(input_since_open) + 183)
              && at_least(input_since_start, 32'(input_since_open) + 684));
    end else if (row_emit) begin
      assert (lane_since_open + 10'd9 == input_since_open
              || (input_since_open == 10'h3ff && lane_since_open >= 10'd1014));
    end else begin
      assert (at_least(lane_since_open, 32'(input_since_open) + 311));
    end
    if (input_open && input_since_open >= 10'd9) assert (at_least(lane_since_close, 32'(input_since_close) - 9));
    if (!input_open && input_since_close < 10'd9 && row_emit)
      assert (at_least(lane_since_close, 32'(input_since_close) + 311));
    if (!input_open && input_since_close >= 10'd9 && row_emit)
      assert (lane_since_close + 10'd9 == input_since_close
              || (input_since_close == 10'h3ff && lane_since_close >= 10'd1014));
    if (!input_open && !row_emit) assert (at_least(lane_since_close, 32'(input_since_close) + 311));

    // and its columns stay inside the stripe width
    if (input_open) assert (12'(input_since_open) + 12'd3 <= 12'(width) && input_since_beat <= 10'd1
                            && input_since_open[0] == input_since_beat[0]);
    if (lane_open) assert (12'(lane_since_open) + 12'd3 <= 12'(width) && lane_since_open[0] == lane_since_beat[0]
                           && 12'(column_count) * 12'd4 <= 12'(lane_since_open) + 12'd1);
  end
`endif
`endif

`ifndef SHORT_GAP
`ifndef SHORT_ROWS
  // Tie the open row to the input row and to the unit's column tags
  logic [7:0] tag_valid;
  logic [7:0] tag_first;

  always @(posedge clk) if (!rst && row_open) begin
    assert (input_since_open >= 10'd8);
    assert (row_odd && row_emit);
    assert (row_column <= column_count && 12'(column_count) * 12'd4 <= 12'(input_since_open));
    assert ((tag_valid & tag_first) == 8'd0);
  end
`endif
`endif
`endif

endmodule
