// Horizontal analysis delay proof harness

module lift_delay_proof (
  input logic               clk,
  input logic               rst,
  input logic               in_valid,
  input logic signed [15:0] in_data,
  input logic               in_first,
  input logic               in_last,
  input logic               in_first_row
);

`ifdef HALF_RATE
  localparam int SPACING = 2;
  localparam int STAGES = 23;
`else
  localparam int SPACING = 1;
  localparam int STAGES = 12;
`endif
`ifdef WRONG_LATENCY
  localparam int LATENCY = STAGES - 1;
`else
  localparam int LATENCY = STAGES;
`endif
`ifdef SHORT_GAP
  localparam int GAP = 8;
`else
  localparam int GAP = 24;
`endif

  logic out_valid;
  logic out_first;
  logic out_last;
  logic out_first_row;

  knr_lift_h u_lift (.*, .out_data ());

  initial assume (rst);

  // Take rows apart by the gap, with the flags only on values
  logic input_open;
  logic input_legal;

  row_stream #(.SPACING (SPACING), .GAP (GAP), .LENGTH (512 / SPACING)) u_input (
    .clk (clk), .rst (rst), .valid (in_valid), .first (in_first), .last (in_last), .first_row (in_first_row),
    .open (input_open), .legal (input_legal)
  );

  always @(posedge clk) if (!rst) assume (input_legal && (in_valid || !(in_first || in_last || in_first_row)));

  // Count the cycles since a reset
  logic [5:0] settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= 6'd0;
    end else if (settled != 6'h3f) begin
      settled <= settled + 6'd1;
    end
  end

  // Every value leaves with its flags a fixed number of cycles later
  always @(posedge clk) if (!rst) begin
    if (settled < 6'(LATENCY)) assert (!out_valid);
    if (settled >= 6'(LATENCY)) begin
      assert (out_valid == $past(in_valid, LATENCY));
      if (out_valid) assert (out_first == $past(in_first, LATENCY) && out_last == $past(in_last, LATENCY)
                             && out_first_row == $past(in_first_row, LATENCY));
    end
  end

endmodule
