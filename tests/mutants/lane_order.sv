// Lane two input order

module lane_order (
  input  logic       clk,
  input  logic       rst,
  input  logic       valid,
  input  logic [1:0] band,
  input  logic [8:0] col,
  input  logic       last,
  output logic       high,
  output logic       high_late,
  output logic       open,
  output logic [8:0] column
);

  assign high = valid && (band == 2'd1 || band == 2'd2);

  // Hold the column of the last LH or HH value while its row is open
  always_ff @(posedge clk) begin
    if (rst) begin
      high_late <= 1'b0;
      open <= 1'b0;
      column <= 9'd0;
    end else begin
      high_late <= high;
      if (high) begin
        open <= !last;
        column <= col;
      end
    end
  end

endmodule
