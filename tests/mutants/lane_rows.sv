// Band and row number of lane-two rows

module lane_rows (
  input  logic        clk,
  input  logic        valid,
  input  logic        first,
  input  logic [1:0]  band,
  input  logic [10:0] row,
  output logic        row_high,
  output logic [10:0] row_number,
  output logic        legal
);

  logic high;

  assign high = band == 2'd1 || band == 2'd2;

  // Hold the band kind and row number of the first value
  always_ff @(posedge clk) begin
    if (valid && first) begin
      row_high <= high;
      row_number <= row;
    end
  end

  // Keep every later value of the row in the same kind of band and the same row
  assign legal = !(valid && !first && (high != row_high || row != row_number));

endmodule
