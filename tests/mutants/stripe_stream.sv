// Row and stripe timing rules

module stripe_stream #(
  parameter int SPACING = 2,
  parameter int GAP = 16,
  parameter int PERIOD = 0,
  parameter int LENGTH = 256,
  parameter int DELAY = 0,
  parameter int QUIET = 0,
  parameter int SEPARATION = 0,
  parameter bit MARKED = 0,
  parameter bit WIDTH_ROWS = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       tick,
  input  logic       stripe_start,
  input  logic [9:0] width,
  input  logic       valid,
  input  logic       first,
  input  logic       last,
  input  logic       first_row,
  output logic       open,
  output logic       started,
  output logic [9:0] since_beat,
  output logic [9:0] since_open,
  output logic [9:0] since_close,
  output logic [9:0] since_start,
  output logic       legal
);

  // Count ticks of the unit clock since the last value, row start, row end and stripe start
  logic [9:0] width_held;
  logic       reset_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      started <= 1'b0;
      since_beat <= 10'h3ff;
      since_open <= 10'h3ff;
      since_close <= 10'h3ff;
      since_start <= 10'h3ff;
    end else if (tick) begin
      if (valid) begin
        open <= !last;
        since_beat <= 10'd0;
      end else if (since_beat != 10'h3ff) begin
        since_beat <= since_beat + 10'd1;
      end
      if (valid && first) begin
        since_open <= 10'd0;
      end else if (since_open != 10'h3ff) begin
        since_open <= since_open + 10'd1;
      end
      if (valid && last) begin
        since_close <= 10'd0;
      end else if (since_close != 10'h3ff) begin
        since_close <= since_close + 10'd1;
      end
      if (stripe_start) begin
        started <= 1'b1;
        since_start <= 10'd0;
      end else if (since_start != 10'h3ff) begin
        since_start <= since_start + 10'd1;
      end
    end
    width_held <= width;
    reset_held <= rst;
  end

  // Check the rows, the stripe starts and the ticks
  always_comb begin
    legal = 1'b1;

    // rows open after the gap, open and close a period after the row before, and take a value every SPACING
    // ticks, two to LENGTH values
    if (valid && first && (last || open || since_close < 10'(GAP - 1))) legal = 1'b0;
    if (PERIOD > 0 && valid && first && since_open < 10'(PERIOD - 1)) legal = 1'b0;
    if (PERIOD > 0 && valid && last && since_close < 10'(PERIOD - 1)) legal = 1'b0;
    if (valid && !first && (first_row || !open || since_beat != 10'(SPACING - 1))) legal = 1'b0;
    if (!valid && open && since_beat >= 10'(SPACING - 1)) legal = 1'b0;
    if (valid && !first && !last && since_open >= 10'(SPACING * (LENGTH - 1) - 1)) legal = 1'b0;
    if (!valid && (first || last || first_row)) legal = 1'b0;

    // values only after a stripe start, rows only DELAY ticks after it
    if (valid && !started && !stripe_start) legal = 1'b0;
    if (DELAY > 0 && valid && first && (stripe_start || since_start < 10'(DELAY - 1))) legal = 1'b0;

    // a marked stripe opens its first row exactly DELAY ticks after the start, the only row with first_row
    if (MARKED && DELAY == 0 && (stripe_start != (valid && first_row) || (first_row && !first))) legal = 1'b0;
    if (MARKED && DELAY > 0 && !stripe_start && started && since_start == 10'(DELAY - 1) && !(valid && first))
      legal = 1'b0;
    if (MARKED && DELAY > 0 && valid && first
        && first_row != (!stripe_start && started && since_start == 10'(DELAY - 1)))
      legal = 1'b0;

    // a stripe starts with no row open, after QUIET ticks without a value and SEPARATION ticks after the last start
    if (stripe_start && (open || since_beat < 10'(QUIET) || since_close < 10'(QUIET))) legal = 1'b0;
    if (stripe_start && started && since_start < 10'(SEPARATION)) legal = 1'b0;

    // rows of the stripe width at one value a pixel or every other pixel, the width changed by stripe starts
    if (WIDTH_ROWS) begin
      if (width[3:0] != 4'd0 || width < 10'd64 || width > 10'd512) legal = 1'b0;
      if (valid && !first && last != (since_open == width - 10'(SPACING) - 10'd1)) legal = 1'b0;
      if (!rst && !reset_held && !stripe_start && width != width_held) legal = 1'b0;
    end

    // nothing happens between ticks
    if (!tick && (valid || stripe_start)) legal = 1'b0;
  end

endmodule
