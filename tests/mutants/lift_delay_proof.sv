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

`ifdef GAPS
  // Take the stream exactly as the link before proves it: stripe_control.sby task line_gaps at level one,
  // lift_rows.sby task level_one_gaps at level two. Check the same rules one delay later.
`ifdef HALF_RATE
  localparam int ROW_SPACING = 2;
  localparam int ROW_GAP = 192;
  localparam int ROW_PERIOD = 320;
  localparam int ROW_LENGTH = 256;
  localparam int INPUT_DELAY = 661;
  localparam int INPUT_QUIET = 299;
  localparam bit STRIPE_ROWS = 0;
`else
  localparam int ROW_SPACING = 1;
  localparam int ROW_GAP = 32;
  localparam int ROW_PERIOD = 160;
  localparam int ROW_LENGTH = 512;
  localparam int INPUT_DELAY = 0;
  localparam int INPUT_QUIET = 320;
  localparam bit STRIPE_ROWS = 1;
`endif
`ifdef FREE_PERIOD
  localparam int INPUT_PERIOD = 0;
`else
  localparam int INPUT_PERIOD = ROW_PERIOD;
`endif
`ifdef EARLY_ROWS
  localparam int EARLIEST_ROW = 1;
`else
  localparam int EARLIEST_ROW = INPUT_DELAY;
`endif

  (* anyseq *) logic       stripe_start;
  (* anyseq *) logic [9:0] width;
  logic                    stream_legal;
  logic                    stream_open;
  logic                    stream_started;
  logic [9:0]              stream_since_beat;
  logic [9:0]              stream_since_open;
  logic [9:0]              stream_since_close;
  logic [9:0]              stream_since_start;

  stripe_stream #(
    .SPACING (ROW_SPACING), .GAP (ROW_GAP), .PERIOD (INPUT_PERIOD), .LENGTH (ROW_LENGTH), .DELAY (EARLIEST_ROW),
    .QUIET (INPUT_QUIET), .SEPARATION (320), .MARKED (STRIPE_ROWS), .WIDTH_ROWS (1)
  ) u_stream (
    .clk (clk), .rst (rst), .tick (1'b1), .stripe_start (stripe_start), .width (width),
    .valid (in_valid), .first (in_first), .last (in_last), .first_row (in_first_row),
    .open (stream_open), .started (stream_started), .since_beat (stream_since_beat),
    .since_open (stream_since_open), .since_close (stream_since_close), .since_start (stream_since_start),
    .legal (stream_legal)
  );

  always @(posedge clk) if (!rst) assume (stream_legal);

  // Check the output with the delay added to the stripe timing
  logic       delayed_legal;
  logic       delayed_open;
  logic       delayed_started;
  logic [9:0] delayed_since_beat;
  logic [9:0] delayed_since_open;
  logic [9:0] delayed_since_close;
  logic [9:0] delayed_since_start;

  stripe_stream #(
    .SPACING (ROW_SPACING), .GAP (ROW_GAP), .PERIOD (ROW_PERIOD), .LENGTH (ROW_LENGTH),
    .DELAY (INPUT_DELAY + STAGES), .QUIET (INPUT_QUIET - STAGES), .SEPARATION (320),
    .MARKED (STRIPE_ROWS), .WIDTH_ROWS (1)
  ) u_delayed (
    .clk (clk), .rst (rst), .tick (1'b1), .stripe_start (stripe_start), .width (width),
    .valid (out_valid), .first (out_first), .last (out_last), .first_row (out_first_row),
    .open (delayed_open), .started (delayed_started), .since_beat (delayed_since_beat),
    .since_open (delayed_since_open), .since_close (delayed_since_close), .since_start (delayed_since_start),
    .legal (delayed_legal)
  );
`else
  always @(posedge clk) if (!rst) assume (input_legal && (in_valid || !(in_first || in_last || in_first_row)));
`endif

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

`ifdef GAPS
  // The delayed stream keeps the rules, and its counters are those of the input one delay earlier
  always @(posedge clk) if (!rst) begin
    assert (delayed_legal);
    assert (delayed_started == stream_started && delayed_since_start == stream_since_start);
    if (settled < 6'(STAGES)) begin
      assert (!delayed_open && delayed_since_beat == 10'h3ff && delayed_since_open == 10'h3ff
              && delayed_since_close == 10'h3ff);
    end else begin
      assert (delayed_open == $past(stream_open, STAGES) && delayed_since_beat == $past(stream_since_beat, STAGES)
              && delayed_since_open == $past(stream_since_open, STAGES)
              && delayed_since_close == $past(stream_since_close, STAGES));
    end
  end
`endif

endmodule
