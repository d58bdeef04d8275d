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

  knr_lift_v u_lift (.*, .mem_req (), .mem_we (), .mem_addr (), .mem_wdata (), .out_data (), .out_row (), .out_real ());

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

  row_stream #(.SPACING (INPUT_SPACING), .GAP (GAP), .LENGTH (512 / INPUT_SPACING)) u_input (
    .clk (clk), .rst (rst), .valid (in_valid), .first (in_first), .last (in_last), .first_row (in_first_row),
    .open (input_open), .legal (input_legal)
  );

  always @(posedge clk) if (!rst) assume (input_legal);

`ifdef LEVEL_ONE
  // Keep the flags on values and the rows to the stripe width, which changes only between rows
  always @(posedge clk) if (!rst) begin
    assume (in_valid || !(in_first || in_last || in_first_row));
`ifndef FREE_WIDTH
    assume (width[3:0] == 4'd0 && width >= 10'd64 && width <= 10'd512);
    if (in_valid && !in_first) assume (in_last == (input_since_open == width - 10'd2));
    if (width != $past(width)) assume (!in_valid && !input_open && input_since_close >= 10'd16);
`endif
  end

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

  row_stream #(.SPACING (2), .GAP (24), .LENGTH (256)) u_output (
    .clk (clk), .rst (rst), .valid (ll1_valid), .first (ll1_first), .last (ll1_last), .first_row (ll1_first_row),
    .open (output_open), .legal (output_legal)
  );

  always @(posedge clk) if (!rst) begin
    assert (output_legal);
    if (ll1_valid) assert ($past(in_valid, 9));
  end

`ifndef FREE_WIDTH
  // Tie the open LL1 row to the input row and to the unit's column count
  always @(posedge clk) if (!rst && !output_open) assert (11'(output_since_close) + 11'd9 >= 11'(input_since_close));

  always @(posedge clk) if (!rst && output_open) begin
    assert (input_since_open >= 10'd8 && (input_open || input_since_close < 10'd10));
    assert (!row_odd && row_emit);
    assert (output_since_open + 10'd9 == input_since_open);
    assert (10'(column_count) == (input_since_open - 10'd8) >> 1);
  end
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

`ifndef SHORT_GAP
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

endmodule
