// Row stream rules

module row_stream #(
  parameter int SPACING = 2,
  parameter int GAP = 16,
  parameter int LENGTH = 256
) (
  input  logic clk,
  input  logic rst,
  input  logic valid,
  input  logic first,
  input  logic last,
  input  logic first_row,
  output logic open,
  output logic legal
);

  logic [9:0] since_beat;
  logic [9:0] since_open;
  logic [9:0] since_close;

  // Count the cycles since the last value, row start and row end
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      since_beat <= 10'h3ff;
      since_open <= 10'h3ff;
      since_close <= 10'h3ff;
    end else begin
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
    end
  end

  // Open a row only after the gap, then take a value every SPACING cycles up to the last, two to LENGTH values
  always_comb begin
    legal = 1'b1;
    if (valid && first && (last || open || since_close < 10'(GAP - 1))) legal = 1'b0;
    if (valid && !first && (first_row || !open || since_beat != 10'(SPACING - 1))) legal = 1'b0;
    if (!valid && open && since_beat >= 10'(SPACING - 1)) legal = 1'b0;
    if (valid && !first && !last && since_open >= 10'(SPACING * (LENGTH - 1) - 1)) legal = 1'b0;
  end

endmodule
